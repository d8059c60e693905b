# =============================================================================
#  io_delays.py   Routed I/O, clock and reset figures of a design
# =============================================================================
# Run by nextpnr-ecp5 with --run on a routed JSON written by --write. nextpnr
# restores placement and routing from the JSON and runs no flow step, so the
# figures are those of the run that wrote it. They are written as JSON to the
# path in ATW_IO_DELAYS and judged by scripts/check_io_budget.py.
#
# A route delay is the sum of nextpnr's pip delays from the sink pin back to
# the net's source. The pips of the global network fall in the Trellis
# import's default class, which carries no measured delay, so they are
# counted apart and their delays are not used as device figures.

import json
import os
import re

GLOBAL_WIRE = re.compile(r"(^|[/_])G_|HPBX|VPTX|HPRX|PCLK|DCC|BRANCH|SPINE")
REGISTER_TYPES = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD")


def fail(text):
    raise RuntimeError(f"io_delays: {text}")


def pairs(mapping):
    found = {}
    for key, value in mapping:
        found[key] = value
    return found


cells = pairs(ctx.cells)
nets = pairs(ctx.nets)


def port_net(cell, port):
    ports = pairs(cell.ports)
    return ports[port].net if port in ports else None


def params(cell):
    return pairs(cell.params)


def pip_text(pip):
    try:
        text = str(pip)
    except Exception:
        return ""
    return "" if text in ("", "None") else text


# -----------------------------------------------------------------------------
#  Route of one arc
# -----------------------------------------------------------------------------
uphill_of = {}


def route(net, cell, port):
    """Route of net to one sink pin: routed, delay in ps, global and fabric pips."""
    sink = ctx.getBelPinWire(cell.bel, port)
    if net.name not in uphill_of:
        uphill_of[net.name] = {}
        for wire, pipmap in net.wires:
            uphill_of[net.name][str(wire)] = pipmap.pip
    uphill = uphill_of[net.name]
    result = {"routed": False, "ps": 0, "global_pips": 0, "fabric_pips": 0, "global_ps": 0}
    if str(sink) not in uphill:
        return result

    wire, steps = sink, 0
    while True:
        pip = uphill.get(str(wire))
        if pip is None or not pip_text(pip):
            break
        delay = ctx.getPipDelay(pip).maxDelay()
        source = ctx.getPipSrcWire(pip)
        if GLOBAL_WIRE.search(str(source)) or GLOBAL_WIRE.search(str(wire)):
            result["global_pips"] += 1
            result["global_ps"] += delay
        else:
            result["fabric_pips"] += 1
        result["ps"] += delay
        wire = source
        steps += 1
        if steps > 2000:
            fail(f"route of {net.name} to {cell.name}.{port} does not end")
    result["routed"] = True
    return result


def clock_of(cell):
    for port in ("CLK", "CLKA", "CLKB", "SCLK"):
        net = port_net(cell, port)
        if net is not None:
            return net.name
    return None


# -----------------------------------------------------------------------------
#  Path from an input pad to its first registers
# -----------------------------------------------------------------------------
def first_registers(net, depth=0):
    """Arcs from an input net through LUTs to registers, as lists of hops."""
    found = []
    for user in net.users:
        hop = {"cell": user.cell.name, "type": user.cell.type, "port": user.port,
               "route": route(net, user.cell, user.port)}
        if user.cell.type in REGISTER_TYPES or depth >= 4:
            found.append([hop])
            continue
        for out in ("F", "OFX"):
            downstream = port_net(user.cell, out)
            if downstream is not None:
                for tail in first_registers(downstream, depth + 1):
                    found.append([hop] + tail)
    return found


# -----------------------------------------------------------------------------
#  I/O cells
# -----------------------------------------------------------------------------
io_records = []
for name, cell in sorted(cells.items()):
    if cell.type != "TRELLIS_IO":
        continue
    # the pad net carries the name of the top-level port, whatever the cell's
    pad = port_net(cell, "B")
    record = {"cell": name, "port": pad.name if pad is not None else name.replace("$tr_io", ""), "bel": str(cell.bel),
              "dir": params(cell).get("DIR", ""), "attrs": {}}
    attributes = pairs(cell.attrs)
    record["io_type"] = str(attributes.get("IO_TYPE", ""))

    # the IOLOGIC of the pin, if a register or DDR cell was packed into it
    logic = cells.get(name + "$IOL")
    if logic is not None:
        settings = params(logic)
        record["logic"] = {"cell": logic.name, "type": logic.type, "bel": str(logic.bel),
                           "mode": str(settings.get("MODE", "")),
                           "inreg": str(settings.get("FF.INREGMODE", "")),
                           "del_value": str(settings.get("DELAY.DEL_VALUE", "")),
                           "clock": clock_of(logic), "ports": sorted(pairs(logic.ports))}
        clock_net = port_net(logic, "CLK")
        if clock_net is not None:
            record["logic"]["clock_route"] = route(clock_net, logic, "CLK")
        used = []
        constants = {}
        for port, value in sorted(pairs(logic.ports).items()):
            if value.net is not None and not value.net.name.startswith("$PACKER"):
                used.append(port)
            elif value.net is not None:
                constants[port] = "1" if "VCC" in value.net.name else "0"
        record["logic"]["used_ports"] = used
        record["logic"]["constant_ports"] = constants

    # pad to fabric or IOLOGIC, IOLOGIC or fabric to pad
    pad_out = port_net(cell, "O")
    if pad_out is not None:
        record["in_paths"] = first_registers(pad_out)
    for port in ("I", "IOLDO", "T", "IOLTO"):
        net = port_net(cell, port)
        if net is not None and net.driver.cell is not None:
            record.setdefault("out_arcs", []).append({
                "port": port, "driver": net.driver.cell.name, "driver_type": net.driver.cell.type,
                "driver_clock": clock_of(net.driver.cell), "route": route(net, cell, port)})
    io_records.append(record)


# -----------------------------------------------------------------------------
#  Global nets, the resets released onto them and their fabric copies
# -----------------------------------------------------------------------------
global_records = []
for name, cell in sorted(cells.items()):
    if cell.type != "DCCA":
        continue
    net = port_net(cell, "CLKO")
    if net is None:
        fail(f"DCCA {name} drives nothing")
    uphill = set()
    for wire, _ in net.wires:
        uphill.add(str(wire))
    unrouted, kinds, users = 0, {}, 0
    for user in net.users:
        users += 1
        if str(ctx.getBelPinWire(user.cell.bel, user.port)) not in uphill:
            unrouted += 1
        key = f"{user.cell.type}.{user.port}"
        kinds[key] = kinds.get(key, 0) + 1
    record = {"dcca": name, "bel": str(cell.bel), "net": net.name, "wires": len(uphill),
              "users": users, "unrouted_users": unrouted, "user_ports": kinds}

    # a release register feeding the DCCA makes this a reset net
    source = port_net(cell, "CLKI")
    driver = source.driver.cell if source is not None else None
    if driver is not None and driver.type == "TRELLIS_FF":
        destinations = {}
        for user in net.users:
            key = f"{user.cell.type}.{user.port}@{clock_of(user.cell)}"
            destinations[key] = destinations.get(key, 0) + 1
        record["release"] = {"cell": driver.name, "clock": clock_of(driver),
                             "route_to_dcca": route(source, cell, "CLKI"),
                             "destinations": destinations}

        # copies that flow/reset_split.py gave the loads of a region
        copies = []
        while f"{driver.name}$region{len(copies)}" in cells:
            copy = cells[f"{driver.name}$region{len(copies)}"]
            output = port_net(copy, "Q")
            entry = {"cell": copy.name, "bel": str(copy.bel), "clock": clock_of(copy),
                     "net": output.name if output is not None else None, "users": 0, "unrouted_users": 0,
                     "lsr_worst_ps": 0, "lsr_worst_sink": None, "destinations": {}}
            data = port_net(copy, "DI") or port_net(copy, "M")
            entry["data_route"] = route(data, copy, "DI" if port_net(copy, "DI") is not None else "M") \
                if data is not None else None
            for user in (output.users if output is not None else ()):
                entry["users"] += 1
                arc = route(output, user.cell, user.port)
                if not arc["routed"]:
                    entry["unrouted_users"] += 1
                key = f"{user.cell.type}.{user.port}@{clock_of(user.cell)}"
                entry["destinations"][key] = entry["destinations"].get(key, 0) + 1
                if str(user.port) == "LSR" and arc["ps"] >= entry["lsr_worst_ps"]:
                    entry["lsr_worst_ps"] = arc["ps"]
                    entry["lsr_worst_sink"] = f"{user.cell.name} at {user.cell.bel}"
            copies.append(entry)
        record["release"]["copies"] = copies
    global_records.append(record)


# -----------------------------------------------------------------------------
#  PLLs
# -----------------------------------------------------------------------------
pll_records = []
for name, cell in sorted(cells.items()):
    if cell.type != "EHXPLLL":
        continue
    settings = {}
    for key, value in params(cell).items():
        settings[key] = str(value)
    outputs = {}
    for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        net = port_net(cell, port)
        if net is not None:
            outputs[port] = net.name
    reference = port_net(cell, "CLKI")
    pll_records.append({"cell": name, "bel": str(cell.bel), "params": settings, "outputs": outputs,
                        "reference": reference.name if reference is not None else None,
                        "reference_route": route(reference, cell, "CLKI") if reference is not None else None})

output = os.environ.get("ATW_IO_DELAYS")
if not output:
    fail("ATW_IO_DELAYS names no output file")
with open(output, "w") as handle:
    json.dump({"io": io_records, "globals": global_records, "plls": pll_records}, handle, indent=1,
              sort_keys=True)
print(f"io_delays: {len(io_records)} pins, {len(global_records)} global nets, {len(pll_records)} PLLs")
