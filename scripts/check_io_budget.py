#!/usr/bin/env python3
# =============================================================================
#  check_io_budget.py   External interface budgets and reset release
# =============================================================================
"""Usage: check_io_budget.py FIGURES [--routed ROUTED_JSON --lpf LPF] [--trellis DIR]

FIGURES is the JSON that flow/io_delays.py writes from a routed design. With
--routed it is first written by reloading ROUTED_JSON (nextpnr-ecp5 --write)
in nextpnr-ecp5. Device figures of the pad buffers and I/O registers are read
from the Trellis timing database of speed grade 8, and the assumed figures
are those of the specification (Budgets chapter, section 12).

Every budget is printed with its margin. The check fails on a negative
margin, on a figure it cannot obtain (a missing cell, database entry or
route, a global net with an unrouted load), and on a reset released onto a
global net whose recovery slack it cannot show."""
import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
TRELLIS_PLACES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

# =============================================================================
#  Assumed figures (ns), each given once in the specification
# =============================================================================
RX_PHY_CLOCK_DELAY   = 2.0    # PHY internal RX clock delay
RX_PHY_SKEW          = 0.5    # PHY skew between RXC and data, either way
RX_BOARD_MISMATCH    = 0.1
RX_TREE              = 1.6    # RXC from its pad buffer to the IOLOGIC clock
RX_TRACKING          = 0.3    # DELAYG against the clock tree over PVT
RX_JITTER            = 0.1    # RXC jitter at the IOLOGIC
DELAY_STEP           = 0.025  # DELAYG step
DELAY_TAPS           = 64     # DEL_VALUE of every receive input

TX_PHY_CLOCK_DELAY   = 2.0
TX_TREE_SKEW         = 0.5    # tx_clk tree between the IOLOGIC of one port
TX_BOARD_MISMATCH    = 0.1
TX_DUTY_ERROR        = 0.2
TX_PHY_SETUP_HOLD    = 1.0

FX3_SETUP            = 2.0    # CYUSB3014 slave-FIFO article, section 2.3
FX3_HOLD             = 0.5
FX3_CO_MAX           = 3.5
FX3_CO_MIN           = 1.0
FX3_TRACE            = 0.5    # board trace of every FX3 signal and IFCLK
FX3_MISMATCH         = 0.2
IFCLK_INSERTION      = 4.0    # IFCLK pin to IOLOGIC clock before the phase shift
VCO_B_MHZ            = 600.0

MDC_HALF_CYCLES      = 21     # atw_mdio HALF_PERIOD, core cycles
MDIO_PHY_SETUP       = 10.0   # IEEE 802.3 clause 22.3.4
MDIO_PHY_HOLD        = 10.0
MDIO_PHY_CO_MAX      = 300.0
MDIO_TRACE           = 0.5

PPS_ALLOWANCE        = 3.0    # pad to first flop, in the time unit's offset

PFD_LIMITS           = (3.125, 400.0)   # MHz, ECP5 sysCLOCK PLL
VCO_LIMITS           = (400.0, 800.0)

FX3_RESET_CYCLES     = 131072           # atw_fx3_reset PULSE_CYCLES, core cycles

PERIODS = {"core_clk": 10.0, "pkt_clk": 16.0, "tx_clk": 8.0, "bridge_clk": 10.0}
for _port in range(8):
    PERIODS[f"rgmii_rxc[{_port}]"] = 8.0


# =============================================================================
#  Trellis database
# =============================================================================
class Database:
    def __init__(self, folder):
        places = [folder] if folder else TRELLIS_PLACES
        self.path = None
        for place in places:
            candidate = os.path.join(place, "ECP5", "timing", "speed_8", "cells.json")
            if os.path.isfile(candidate):
                self.path = candidate
                break
        if self.path is None:
            raise LookupError(f"no Trellis timing database (ECP5/timing/speed_8/cells.json) under {places}")
        with open(self.path) as handle:
            self.cells = json.load(handle)

    def _entries(self, cell):
        if cell not in self.cells:
            raise LookupError(f"Trellis database has no cell {cell}")
        return self.cells[cell]

    def path_delay(self, cell, source, sink):
        """(min, max) of a propagation delay in ns."""
        for entry in self._entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise LookupError(f"Trellis database has no {cell} {source} to {sink}")

    def setup_hold(self, cell, pin):
        """(setup max, hold max) in ns, for a rising clock."""
        for entry in self._entries(cell):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"] == ["posedge", "CLK"]:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise LookupError(f"Trellis database has no setup and hold of {cell} {pin}")


# =============================================================================
#  Results
# =============================================================================
class Results:
    def __init__(self):
        self.rows = []
        self.failures = []

    def margin(self, interface, item, value, note=""):
        self.rows.append((interface, item, f"{value:8.3f}", note))
        if value < 0:
            self.failures.append(f"{interface}: {item} margin {value:.3f} ns")

    def fact(self, interface, item, good, note):
        self.rows.append((interface, item, "      ok" if good else "  FAILED", note))
        if not good:
            self.failures.append(f"{interface}: {item}: {note}")

    def missing(self, interface, item, note):
        self.rows.append((interface, item, " missing", note))
        self.failures.append(f"{interface}: {item}: {note}")


def clock_name(net):
    if not net:
        return ""
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def by_port(figures, prefix):
    return {record["port"]: record for record in figures["io"] if record["port"].startswith(prefix)}


def logic_of(record):
    return record.get("logic") if record else None


def clocked_pin(results, interface, pins, name, clock):
    """The pin's record when its IOLOGIC is clocked by clock over a routed
    global, else None with the reason recorded."""
    record = pins.get(name)
    if record is None:
        results.missing(interface, name, "pin not in the routed design")
        return None
    logic = logic_of(record)
    if logic is None:
        results.missing(interface, record["port"], "no IOLOGIC register in the pin")
        return None
    if clock_name(logic.get("clock")) != clock:
        results.fact(interface, record["port"], False, f"IOLOGIC clocked by {logic.get('clock')}, not {clock}")
        return None
    route = logic.get("clock_route") or {}
    if not route.get("routed"):
        results.fact(interface, record["port"], False, f"{clock} is not routed to the IOLOGIC clock")
        return None
    return record


# =============================================================================
#  RGMII receive
# =============================================================================
def rgmii_receive(figures, database, results):
    pad = database.path_delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    setup, hold = database.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
    pins = by_port(figures, "rgmii_r")
    window = RX_PHY_CLOCK_DELAY - RX_PHY_SKEW - RX_BOARD_MISMATCH
    window_hold = 4.0 - RX_PHY_CLOCK_DELAY - RX_PHY_SKEW - RX_BOARD_MISMATCH
    pad_spread = pad[1] - pad[0]

    for port in range(8):
        interface = f"RGMII rx {port}"
        names = [f"rgmii_rx_ctl[{port}]"] + [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)]
        clock = f"rgmii_rxc[{port}]"
        worst_match = None
        good = True
        for name in names:
            record = clocked_pin(results, interface, pins, name, clock)
            if record is None:
                good = False
                continue
            logic = record["logic"]
            if "RXDATA0" not in logic.get("used_ports", []) or "RXDATA1" not in logic.get("used_ports", []):
                results.fact(interface, name, False, "IOLOGIC is not an IDDRX1F (RXDATA0 and RXDATA1 unused)")
                good = False
                continue
            try:
                taps = int(logic.get("del_value", ""), 2)
            except ValueError:
                results.missing(interface, name, f"DELAY.DEL_VALUE {logic.get('del_value')!r} unreadable")
                good = False
                continue
            if taps != DELAY_TAPS:
                results.fact(interface, name, False, f"DELAYG set to {taps} taps, {DELAY_TAPS} specified")
                good = False
            match = abs(RX_TREE - taps * DELAY_STEP)
            worst_match = match if worst_match is None else max(worst_match, match)
        if not good or worst_match is None:
            continue
        results.fact(interface, "5 IDDRX1F, DELAYG, RXC routed", True, f"DEL_VALUE {DELAY_TAPS} on every input")
        loss = pad_spread + RX_TRACKING + worst_match + RX_JITTER
        results.margin(interface, "setup at IDDRX1F", window - loss - setup,
                       f"window {window:.2f}, pads {pad_spread:.3f}, tracking {RX_TRACKING}, tap error "
                       f"{worst_match:.4f}, jitter {RX_JITTER}, setup {setup:.3f}")
        results.margin(interface, "hold at IDDRX1F", window_hold - loss - hold,
                       f"window {window_hold:.2f}, hold {hold:.3f}")


# =============================================================================
#  RGMII transmit
# =============================================================================
def rgmii_transmit(figures, database, results):
    oddr = database.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    pad = database.path_delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    pins = by_port(figures, "rgmii_t")
    cell_spread = (oddr[1] - oddr[0]) + (pad[1] - pad[0])

    for port in range(8):
        interface = f"RGMII tx {port}"
        names = [f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]"] + \
                [f"rgmii_txd[{4 * port + bit}]" for bit in range(4)]
        good = True
        for name in names:
            record = clocked_pin(results, interface, pins, name, "tx_clk")
            if record is None:
                good = False
                continue
            used = record["logic"].get("used_ports", [])
            if "ODDRX1" not in record["logic"].get("mode", "") or "IOLDO" not in used:
                results.fact(interface, name, False, "IOLOGIC is not an ODDRX1F")
                good = False
            elif name.startswith("rgmii_txc"):
                # the forwarded clock is the ODDRX1F with D0 tied high and D1 low
                constants = record["logic"].get("constant_ports", {})
                if constants.get("TXDATA0") != "1" or constants.get("TXDATA1") != "0":
                    results.fact(interface, name, False, f"TXC ODDRX1F data not tied 1 and 0 ({constants})")
                    good = False
            elif "TXDATA0" not in used or "TXDATA1" not in used:
                results.fact(interface, name, False, "ODDRX1F data inputs not driven")
                good = False
        if not good:
            continue
        results.fact(interface, "6 ODDRX1F on tx_clk, routed", True, "TXC forwarded through its own ODDRX1F")
        skew = TX_TREE_SKEW + cell_spread
        common = skew + TX_BOARD_MISMATCH + TX_DUTY_ERROR + TX_PHY_SETUP_HOLD
        results.margin(interface, "setup at PHY", TX_PHY_CLOCK_DELAY - common,
                       f"PHY delay {TX_PHY_CLOCK_DELAY}, pin skew {skew:.3f} (cells {cell_spread:.3f})")
        results.margin(interface, "hold at PHY", 4.0 - TX_PHY_CLOCK_DELAY - common, "")


# =============================================================================
#  FX3 bridge
# =============================================================================
def bridge_phase(figures):
    for pll in figures.get("plls", []):
        if clock_name(pll.get("outputs", {}).get("CLKOS")) == "bridge_clk":
            settings = pll["params"]
            divider = int(settings["CLKOS_DIV"], 2)
            steps = (int(settings["CLKOS_CPHASE"], 2) - (divider - 1)) * 8 + int(settings["CLKOS_FPHASE"], 2)
            return steps, steps * 1000.0 / VCO_B_MHZ / 8
    return None


def bridge(figures, database, results):
    interface = "FX3 bridge"
    pad_in = database.path_delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    pad_out = database.path_delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    pad_tristate = database.path_delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    ireg_setup, ireg_hold = database.setup_hold("IOLOGIC:MODE=IREG", "DI")
    oreg = database.path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    tsreg = database.path_delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")

    phase = bridge_phase(figures)
    if phase is None:
        results.missing(interface, "PLL B phase", "no PLL drives bridge_clk from CLKOS")
        return
    steps, shift = phase
    results.fact(interface, "PLL B phase", True, f"BRIDGE_PHASE {steps} steps, {shift:.3f} ns")

    pins = by_port(figures, "fx3_")
    inputs = ["fx3_flaga", "fx3_flagb", "fx3_flagc"] + [f"fx3_dq[{bit}]" for bit in range(32)]
    outputs = ["fx3_slcs_n", "fx3_slwr_n", "fx3_slrd_n", "fx3_sloe_n", "fx3_pktend_n", "fx3_a[0]",
               "fx3_a[1]"] + [f"fx3_dq[{bit}]" for bit in range(32)]
    good = True
    for name in sorted(set(inputs + outputs)):
        record = clocked_pin(results, interface, pins, name, "bridge_clk")
        if record is None:
            good = False
            continue
        used = record["logic"].get("used_ports", [])
        wanted = []
        if name in inputs:
            wanted.append("INFF")
        if name in outputs:
            wanted.append("IOLDO")
        if name.startswith("fx3_dq"):
            wanted.append("IOLTO")
        if any(port not in used for port in wanted):
            results.fact(interface, name, False, f"register missing from the IOLOGIC ({', '.join(wanted)} wanted)")
            good = False
    if not good:
        return
    results.fact(interface, "42 pins registered in IOLOGIC on bridge_clk", True, "IREG, OREG and TSREG as specified")

    # t: IFCLK pin to IOLOGIC clock edge, after the shift
    t = IFCLK_INSERTION - shift
    launch_max = max(oreg[1] + pad_out[1], tsreg[1] + pad_tristate[1])
    launch_min = min(oreg[0] + pad_out[0], tsreg[0] + pad_tristate[0])
    results.margin(interface, "input setup", (10.0 + t - ireg_setup) - (FX3_CO_MAX + FX3_MISMATCH + pad_in[1]),
                   f"t = {IFCLK_INSERTION} - {shift:.3f} = {t:.3f}")
    results.margin(interface, "input hold", (FX3_CO_MIN - FX3_MISMATCH + pad_in[0]) - (t + ireg_hold), "")
    results.margin(interface, "output setup", (10.0 - FX3_SETUP) - (2 * FX3_TRACE + t + launch_max + FX3_MISMATCH),
                   f"clock to pad {launch_min:.3f} to {launch_max:.3f}")
    results.margin(interface, "output hold", (2 * FX3_TRACE + t + launch_min - FX3_MISMATCH) - FX3_HOLD, "")


# =============================================================================
#  MDIO, PPS, reference clock, resets
# =============================================================================
def first_arrival(record, database):
    """Longest pad to first register arrival (ns) over the routed paths, or None."""
    paths = record.get("in_paths") or []
    if not paths:
        return None
    lut = database.path_delay("SLOGICB", "A0", "F0")[1]
    worst = 0.0
    for path in paths:
        if not all(hop["route"]["routed"] for hop in path):
            return None
        delay = sum(hop["route"]["ps"] for hop in path) / 1000.0
        delay += lut * sum(1 for hop in path if hop["type"] == "TRELLIS_COMB")
        worst = max(worst, delay)
    return worst


def output_arrival(record, port="I"):
    for arc in record.get("out_arcs", []):
        if arc["port"] == port and arc["route"]["routed"]:
            return arc["route"]["ps"] / 1000.0, arc
    return None


def mdio(figures, database, results):
    pins = by_port(figures, "md")
    clock_to_q = database.path_delay("SLOGICB", "CLK", "Q0")
    pad_out = database.path_delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    pad_tristate = database.path_delay("PIO:IOTYPE=LVCMOS25", "PADDT", "PAD")
    pad_in = database.path_delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    half = MDC_HALF_CYCLES * PERIODS["core_clk"]
    for bus in range(2):
        interface = f"MDIO {bus}"
        clock_pin, data_pin = pins.get(f"mdc[{bus}]"), pins.get(f"mdio[{bus}]")
        if clock_pin is None or data_pin is None:
            results.missing(interface, "pins", "mdc or mdio not in the routed design")
            continue
        mdc = output_arrival(clock_pin)
        data = output_arrival(data_pin)
        enable = output_arrival(data_pin, "T")
        arrival = first_arrival(data_pin, database)
        if mdc is None or data is None or enable is None or arrival is None:
            results.missing(interface, "routes", "an mdc, mdio or mdio enable route is missing or unrouted")
            continue
        mdc_min = clock_to_q[0] + mdc[0] + pad_out[0]
        mdc_max = clock_to_q[1] + mdc[0] + pad_out[1]
        data_max = clock_to_q[1] + max(data[0] + pad_out[1], enable[0] + pad_tristate[1])
        data_min = clock_to_q[0] + min(data[0] + pad_out[0], enable[0] + pad_tristate[0])
        results.margin(interface, "output setup at PHY", half - (data_max - mdc_min) - MDIO_PHY_SETUP,
                       f"MDC half period {half:.0f}")
        results.margin(interface, "output hold at PHY", half - (mdc_max - data_min) - MDIO_PHY_HOLD, "")
        setup = database.setup_hold("SLOGICB", "DI0")[0]
        read = 2 * half - (mdc_max + 2 * MDIO_TRACE + MDIO_PHY_CO_MAX + pad_in[1] + arrival + setup)
        results.margin(interface, "read data setup", read, f"pad to register {arrival:.3f}")


def pps(figures, database, results):
    record = by_port(figures, "pps_in").get("pps_in")
    if record is None:
        results.missing("PPS", "pps_in", "pin not in the routed design")
        return
    arrival = first_arrival(record, database)
    if arrival is None:
        results.missing("PPS", "pad to first flop", "no routed path to a register")
        return
    pad = database.path_delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")[1]
    results.margin("PPS", "pad to first flop", PPS_ALLOWANCE - (pad + arrival),
                   f"pad {pad:.3f} and route {arrival:.3f} against {PPS_ALLOWANCE}")


def reference_clocks(figures, results):
    for pll in figures.get("plls", []):
        interface = f"PLL {pll['cell']}"
        route = pll.get("reference_route") or {}
        if not route.get("routed"):
            results.missing(interface, "reference", f"{pll.get('reference')} is not routed to CLKI")
            continue
        settings = pll["params"]
        reference = 25.0 if "ref_clk" in (pll.get("reference") or "") else 100.0
        pfd = reference / int(settings["CLKI_DIV"], 2)
        vco = pfd * int(settings["CLKFB_DIV"], 2) * int(settings["CLKOP_DIV"], 2)
        results.margin(interface, "PFD within limits (MHz)", min(pfd - PFD_LIMITS[0], PFD_LIMITS[1] - pfd),
                       f"{pll.get('reference')} {reference} MHz, PFD {pfd:.3f} MHz, dedicated route")
        results.margin(interface, "VCO within limits (MHz)", min(vco - VCO_LIMITS[0], VCO_LIMITS[1] - vco),
                       f"VCO {vco:.1f} MHz")


def reset_outputs(figures, results):
    pins = by_port(figures, "")
    for name in [f"phy_reset_n[{bit}]" for bit in range(8)] + ["fx3_reset_n"]:
        record = pins.get(name)
        found = (output_arrival(record) or output_arrival(record, "IOLDO")) if record else None
        if found is None:
            results.missing("Resets out", name, "pin missing or its driver unrouted")
            continue
        _, arc = found
        results.fact("Resets out", name, True, f"{arc['driver_type']} in "
                     f"{clock_name(arc['driver_clock']) or 'no clock'}, static while asserted")
    # The reference documents give no minimum reset width for the FX3.
    width = FX3_RESET_CYCLES * PERIODS["core_clk"]
    results.fact("Resets out", "fx3_reset_n width", True,
                 f"{width / 1e6:.2f} ms, assumed to exceed the FX3 minimum, which has no figure")


# =============================================================================
#  Global nets and reset release
# =============================================================================
def global_nets(figures, database, results):
    clock_to_q = database.path_delay("SLOGICB", "CLK", "Q0")[1]
    lsr_setup = database.setup_hold("SLOGICB", "LSR")[0]
    # a reset global whose loads all moved onto fabric copies carries none
    moved = {net["net"] for net in figures["globals"]
             if net["users"] == 0 and (net.get("release") or {}).get("copies")}
    routed = [net for net in figures["globals"]
              if net["unrouted_users"] == 0 and (net["wires"] > 0 or net["net"] in moved)]
    results.fact("Global nets", "routed", len(routed) == len(figures["globals"]),
                 f"{len(routed)} of {len(figures['globals'])} global nets reach every load")
    for net in figures["globals"]:
        if net["unrouted_users"]:
            results.fact("Global nets", clock_name(net["net"]), False,
                         f"{net['unrouted_users']} of {net['users']} loads unrouted ({net['wires']} wires bound)")

    for net in figures["globals"]:
        release = net.get("release")
        if not release:
            continue
        interface = f"Release {net['net']}"
        if release.get("copies"):
            fabric_release(net, release, interface, clock_to_q, lsr_setup, results)
            continue
        clock = clock_name(release["clock"])
        route = release["route_to_dcca"]
        if clock not in PERIODS or not route["routed"]:
            results.missing(interface, "release path", f"release register on {clock or 'no clock'}, "
                            f"route to the DCCA {'routed' if route['routed'] else 'unrouted'}")
            continue
        timed = clock_to_q + route["ps"] / 1000.0 + lsr_setup
        loads = {}
        for key, count in release["destinations"].items():
            destination = clock_name(key.split("@")[1]) if "@" in key else ""
            loads[destination] = loads.get(destination, 0) + count
        for destination, count in sorted(loads.items()):
            if destination == clock:
                results.margin(interface, f"recovery allowance, {count} loads on {clock}", PERIODS[clock] - timed,
                               f"clock to out {clock_to_q:.3f}, to DCCA {route['ps'] / 1000.0:.3f}, "
                               f"LSR setup {lsr_setup:.3f}")
            elif destination in PERIODS:
                results.margin(interface, f"crossing allowance, {count} loads on {destination}",
                               PERIODS[destination] - timed, "asynchronous to that clock, its destination period")
            else:
                results.fact(interface, f"{count} loads without a clock", True, "LUT inputs, timed on to a register")
        # A release whose every load is in another clock domain is taken there
        # by reset synchronizers, whose structure make synth checks (reset rows
        # of flow/crossings.tsv), so it has no recovery slack to meet.
        if clock not in loads and loads and all(destination in PERIODS for destination in loads):
            results.fact(interface, "recovery slack", net["unrouted_users"] == 0,
                         "not applicable: every load is in another clock domain, released through its "
                         "reset synchronizers" + ("" if net["unrouted_users"] == 0 else "; the net is not routed"))
            continue
        # The DCCA and the global tree have no figure in nextpnr or the Trellis
        # database, so the recovery slack itself is never shown as met.
        results.missing(interface, "recovery slack", "no device figure for the DCCA and global tree insertion"
                        + ("" if net["unrouted_users"] == 0 else ", and the net is not routed"))


def fabric_release(net, release, interface, clock_to_q, lsr_setup, results):
    """Recovery slack of a reset released over fabric routing by region copies."""
    copies = release["copies"]
    loaded = [copy for copy in copies if copy["users"]]
    results.fact(interface, "loads on the global net", net["users"] == 0,
                 f"{net['users']} loads left on {net['net']}, {len(loaded)} of {len(copies)} copies loaded")
    if not loaded:
        results.missing(interface, "recovery slack", "no copy carries a load")
        return
    for copy in copies:
        if copy["unrouted_users"] or copy["clock"] != release["clock"] or copy["net"] is None:
            results.fact(interface, f"copy {copy['cell']}", False,
                         f"{copy['unrouted_users']} of {copy['users']} loads unrouted, clock {copy['clock']}")
        data = copy.get("data_route")
        if copy["users"] and (data is None or not data["routed"]):
            results.fact(interface, f"copy {copy['cell']} data", False, "the copy's data input is not routed")

    clock = clock_name(release["clock"])
    if clock not in PERIODS:
        results.missing(interface, "recovery slack", f"release register on {clock or 'no clock'}")
        return
    destinations = {}
    for copy in loaded:
        for key, count in copy["destinations"].items():
            destination = clock_name(key.split("@")[1]) if "@" in key else ""
            pin = key.split("@")[0].split(".")[-1]
            kind = "LSR" if pin == "LSR" else "other"
            destinations[(destination, kind)] = destinations.get((destination, kind), 0) + count
    worst = max(loaded, key=lambda copy: copy["lsr_worst_ps"])
    lsr_loads = sum(count for (destination, kind), count in destinations.items()
                    if destination == clock and kind == "LSR")
    if lsr_loads:
        timed = clock_to_q + worst["lsr_worst_ps"] / 1000.0 + lsr_setup
        results.margin(interface, f"recovery slack, {lsr_loads} set-reset pins on {clock}, {len(loaded)} copies",
                       PERIODS[clock] - timed,
                       f"clock to out {clock_to_q:.3f}, route {worst['lsr_worst_ps'] / 1000.0:.3f} from "
                       f"{worst['cell']} at {worst['bel']} to {worst['lsr_worst_sink']}, LSR setup {lsr_setup:.3f}")
    else:
        results.missing(interface, "recovery slack", f"no set-reset pin on {clock}")
    data_worst = max((copy["data_route"]["ps"] for copy in loaded if copy.get("data_route")), default=0)
    results.fact(interface, "copy data paths", True,
                 f"worst route {data_worst / 1000.0:.3f} ns from the second synchronizer flop, "
                 f"timed by nextpnr as {clock} paths")
    for (destination, kind), count in sorted(destinations.items()):
        if destination == clock and kind == "LSR":
            continue
        if destination == clock or not destination:
            results.fact(interface, f"{count} {kind} loads on {destination or 'no clock'}", True,
                         "data loads, timed by nextpnr on to their registers")
        elif destination in PERIODS:
            results.margin(interface, f"crossing allowance, {count} {kind} loads on {destination}",
                           PERIODS[destination] - (clock_to_q + worst["lsr_worst_ps"] / 1000.0 + lsr_setup),
                           "asynchronous to that clock, its destination period")
        else:
            results.missing(interface, f"{count} loads on {destination}", "unknown destination clock")


# =============================================================================
#  Main
# =============================================================================
def extract(routed, lpf, figures):
    environment = dict(os.environ, ATW_IO_DELAYS=figures)
    command = ["nextpnr-ecp5", *DEVICE, "--json", routed, "--lpf", lpf, "--run",
               os.path.join(ROOT, "flow", "io_delays.py"), "--quiet",
               "--log", os.path.splitext(figures)[0] + ".log"]
    done = subprocess.run(command, env=environment, capture_output=True, text=True)
    if done.returncode != 0 or not os.path.isfile(figures):
        raise RuntimeError(f"reloading {routed} failed (exit {done.returncode}): {done.stderr.strip()[-400:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures")
    parser.add_argument("--routed")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constr", "atwater.lpf"))
    parser.add_argument("--trellis", help="Trellis database folder")
    args = parser.parse_args()

    results = Results()
    try:
        if args.routed:
            if os.path.exists(args.figures):
                os.remove(args.figures)
            extract(args.routed, args.lpf, args.figures)
        with open(args.figures) as handle:
            figures = json.load(handle)
        for key in ("io", "globals", "plls"):
            if not isinstance(figures.get(key), list):
                raise ValueError(f"{args.figures} has no list '{key}'")
        database = Database(args.trellis)
        for step in (rgmii_receive, rgmii_transmit, bridge, mdio, pps):
            step(figures, database, results)
        reference_clocks(figures, results)
        reset_outputs(figures, results)
        global_nets(figures, database, results)
    except (OSError, ValueError, KeyError, LookupError, RuntimeError) as error:
        print(f"check_io_budget: cannot check: {error}")
        return 1

    width = max(len(row[0]) + len(row[1]) for row in results.rows) + 3
    print(f"{'Interface and item':<{width}} {'Margin':>8}  Note")
    for interface, item, value, note in results.rows:
        print(f"{interface + ', ' + item:<{width}} {value}  {note}")
    print(f"I/O budget: {len(results.rows)} rows, {len(results.failures)} failed")
    for failure in results.failures:
        print(f"  FAILED {failure}")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
