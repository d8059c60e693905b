#!/usr/bin/env python3
# =============================================================================
#  check_cdc.py   Clock crossings of the netlist against their list
# =============================================================================
"""Usage: check_cdc.py NETLIST_JSON CROSSING_LIST [--plan RST]
       check_cdc.py NETLIST_JSON CROSSING_LIST --unit PREFIX ROWS INPUTS

Reads the yosys JSON netlist of synth_ecp5, flattens the modules that were
kept, and gives every flip-flop, IOLOGIC register and RAM port the clock
domain of the source its clock pin is traced to (a PLL output or a clock
input, through DCCA buffers and pads). Every input of a register or RAM port
whose combinational fan-in reaches a register, a RAM read port or an input of
another domain is a crossing, and so is every block RAM written in one domain
and read in another. Each crossing must match a row of the crossing list,
and the structure that the row's kind names is checked in the netlist:

  sync     the sink is the first flop of a two-flop chain, fed by the
           source register with no logic between them
  gray     a Gray-coded count or pointer, each bit built as sync
  reset    an asynchronous set/reset pin (LSR with SRMODE ASYNC)
  ram      a dual-clock RAM, read under the rule that the plan gives
  held     a value held stable in its own domain while the sink reads it,
           logic allowed (quasi-static configuration, data held for an event)
  io       an input pin sampled in an I/O register

With --plan the signal column of every row must name a row of the crossing
table of that document, and every row of that table must have a row here.

With --unit the netlist is that of one unit, whose instance name PREFIX is
put in front of every name. Only the rows under the list's unit title ROWS
are used, the input named INPUTS is that domain's clock, every other input
without a source line is taken to come from the domain INPUTS, and a
crossing from such an input matches a row by its sink.

Fails on an unlisted crossing, a row that matches nothing, a structure that
is not the row's kind, a clock traced to an unknown source, a cell type or
list line that cannot be read, or a missing file."""
import argparse
import collections
import json
import re
import sys

# -----------------------------------------------------------------------------
#  Cell library
# -----------------------------------------------------------------------------
# Combinational cells: output pin -> input pins it depends on
COMBINATIONAL = {
    "LUT4":    {"Z": ["A", "B", "C", "D"]},
    "LUT2":    {"Z": ["A", "B"]},
    "INV":     {"Z": ["A"]},
    "PFUMX":   {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C":   {"S0": ["A0", "B0", "C0", "D0", "CIN"],
                "S1": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
                "COUT": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]},
    "DCCA":    {"CLKO": ["CLKI", "CE"]},
    "DELAYG":  {"Z": ["A"]},
    "DELAYF":  {"Z": ["A"]},
    "TRELLIS_IO": {"O": ["B"]},
    "VLO":     {"Z": []},
    "VHI":     {"Z": []},
}

# Cells a clock is traced through: cell type -> (input, output)
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_IO": ("B", "O")}

IGNORED = {"$scopeinfo"}

# Sequential cells: groups of (clock pin, input pin pattern, output pin pattern)
SEQUENTIAL = {
    "TRELLIS_FF": [("CLK", r"DI|M|CE|LSR", r"Q")],
    "IDDRX1F":    [("SCLK", r"D|RST", r"Q[01]")],
    "ODDRX1F":    [("SCLK", r"D[01]|RST", r"")],
    "DP16KD":     [("CLKA", r"(DIA|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", r"DOA\d+"),
                   ("CLKB", r"(DIB|ADB|CSB)\d+|CEB|OCEB|WEB|RSTB", r"DOB\d+")],
    "PDPW16KD":   [("CLKW", r"(DI|ADW|BE|CSW)\d+|CEW", r""),
                   ("CLKR", r"(ADR|CSR)\d+|CER|OCER|RST", r"DO\d+")],
    # the read of a distributed RAM is combinational from RAD
    "TRELLIS_DPR16X4": [("WCK", r"DI|WAD|WRE", r"")],
}


def dp16kd_groups(params):
    """In 36-bit mode port A writes and port B reads the whole word, so DIB
    belongs to the write clock and DOA to the read clock."""
    def wide(name):
        value = str(params.get(name, "")).strip()
        return value != "" and set(value) <= {"0", "1"} and int(value, 2) == 36

    write_wide, read_wide = wide("DATA_WIDTH_A"), wide("DATA_WIDTH_B")
    inputs_a, outputs_a = r"(DIA|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", r"DOA\d+"
    inputs_b, outputs_b = r"(DIB|ADB|CSB)\d+|CEB|OCEB|WEB|RSTB", r"DOB\d+"
    if write_wide:
        inputs_a, inputs_b = r"(DIA|DIB|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", r"(ADB|CSB)\d+|CEB|OCEB|WEB|RSTB"
    if read_wide:
        outputs_a, outputs_b = r"", r"DO[AB]\d+"
    return [("CLKA", inputs_a, outputs_a), ("CLKB", inputs_b, outputs_b)]


# A PLL's outputs are clocks or, like LOCK, sources of their own
PLL_TYPES = {"EHXPLLL"}


def pin_class(cell_type, pin, params):
    if cell_type == "TRELLIS_FF":
        if pin == "LSR":
            return "async reset" if params.get("SRMODE", "").strip() == "ASYNC" else "sync reset"
        return {"CE": "enable"}.get(pin, "data")
    if pin.startswith("RST"):
        return "reset"
    return "data"


# -----------------------------------------------------------------------------
#  Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, prefix=""):
        modules = design.get("modules", {})
        if not modules:
            raise ValueError("no modules")
        tops = [name for name, module in modules.items()
                if set(str(module.get("attributes", {}).get("top", "0"))) - {"0", " "}]
        if len(tops) != 1:
            tops = [max(modules, key=lambda name: len(modules[name].get("cells", {})))]
        self.modules = modules
        self.top = modules[tops[0]]
        self.cells = {}
        self.names = collections.defaultdict(list)
        self.ports = {}
        self.next_bit = 1 + max([bit for module in modules.values()
                                 for net in module.get("netnames", {}).values()
                                 for bit in net["bits"] if isinstance(bit, int)] or [0])
        for name, net in self.top.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(prefix + name)
        for name, port in self.top.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.ports[bit] = (name, index, port["direction"])
        self.flatten(self.top, prefix, None)

    def flatten(self, module, prefix, bit_map):
        def bit(value):
            if not isinstance(value, int):
                return value
            if bit_map is None:
                return value
            if value not in bit_map:
                bit_map[value] = self.next_bit
                self.next_bit += 1
            return bit_map[value]

        if bit_map is not None:
            for name, net in module.get("netnames", {}).items():
                for value in net["bits"]:
                    if isinstance(value, int):
                        self.names[bit(value)].append(prefix + name)
        for name, cell in module.get("cells", {}).items():
            full = prefix + name
            child = self.modules.get(cell["type"])
            if child is not None and child.get("cells"):
                child_map = {}
                for port, values in cell["connections"].items():
                    inner = child["ports"].get(port)
                    if inner is None:
                        raise ValueError(f"{full}: port {port} not in {cell['type']}")
                    for inner_bit, outer_bit in zip(inner["bits"], values):
                        if isinstance(inner_bit, int):
                            child_map[inner_bit] = bit(outer_bit)
                # inner bits tied to a port that the parent leaves open
                self.flatten(child, full + ".", child_map)
                continue
            connections = {port: [bit(value) for value in values]
                           for port, values in cell["connections"].items()}
            self.cells[full] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                                "directions": cell.get("port_directions", {}),
                                "connections": connections}


def expand_pins(cell):
    """(pin, bit) per bit, bus pins numbered like DI0 when wider than one."""
    for pin, bits in cell["connections"].items():
        if len(bits) == 1:
            yield pin, pin, bits[0]
        else:
            for index, value in enumerate(bits):
                yield pin, f"{pin}{index}", value


# -----------------------------------------------------------------------------
#  Crossing list
# -----------------------------------------------------------------------------
KINDS = ("sync", "gray", "reset", "ram", "held", "io")


def load_list(path):
    clocks, sources, rows, notes = [], [], [], []
    unit = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("\t") if field.strip()]
            where = f"{path}:{number}"
            if fields[0] in ("clock", "source") and len(fields) == 4:
                kind, domain, place, pin = fields
                if not place.startswith(("cell:", "port:")):
                    raise ValueError(f"{where}: place must be cell:REGEX or port:REGEX")
                pattern = re.compile("(?:" + place.split(":", 1)[1] + ")$")
                entry = (domain, place.split(":", 1)[0], pattern, pin)
                (clocks if kind == "clock" else sources).append(entry)
            elif fields[0] == "unit" and len(fields) == 2:
                unit = fields[1]
            elif fields[0] == "row" and len(fields) in (7, 8):
                _, signal, kind, start, end, sink, source = fields[:7]
                if kind not in KINDS:
                    raise ValueError(f"{where}: unknown kind {kind}")
                rows.append({"signal": signal, "unit": unit, "kind": kind, "from": start, "to": end,
                             "sink": re.compile(sink), "source": re.compile(source),
                             "reason": fields[7] if len(fields) == 8 else "",
                             "line": number, "sinks": set(), "sources": set(), "bad": []})
            elif fields[0] == "see" and len(fields) == 3:
                notes.append({"kind": "see", "unit": unit, "signal": fields[1], "target": fields[2],
                              "line": number})
            elif fields[0] == "absent" and len(fields) == 4:
                notes.append({"kind": "absent", "unit": unit, "signal": fields[1],
                              "source": re.compile(fields[2]), "reason": fields[3], "line": number})
            else:
                raise ValueError(f"{where}: cannot read line: {text.strip()[:80]}")
    if not clocks or not rows:
        raise ValueError(f"{path}: no clock or no row")
    return clocks, sources, rows, notes


def domain_matches(pattern, domain):
    if pattern == domain:
        return True
    return pattern.endswith("[*]") and re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", domain)


def domain_index(domain):
    found = re.search(r"\[(\d+)\]$", domain)
    return found.group(1) if found else None


def row_matches_domains(row, start, end):
    """A row from one indexed domain to another (PHY[*] to rx_clk[*]) joins
    the two of one port only."""
    if not domain_matches(row["from"], start) or not domain_matches(row["to"], end):
        return False
    if row["from"].endswith("[*]") and row["to"].endswith("[*]"):
        return domain_index(start) == domain_index(end)
    return True


def plan_signals(path):
    """(group, signal) of every row of the crossing table in the Clock
    Crossings section. A group is a row with only a bold first cell."""
    import docutils.core
    import docutils.nodes
    with open(path) as handle:
        source = handle.read()
    settings = {"report_level": 5, "halt_level": 5}
    tree = docutils.core.publish_doctree(source, source_path=path, settings_overrides=settings)
    for section in tree.traverse(docutils.nodes.section):
        title = section.next_node(docutils.nodes.title)
        if title is None or not title.astext().endswith("Clock Crossings"):
            continue
        table = section.next_node(docutils.nodes.table)
        if table is None:
            break
        signals = []
        group = ""
        for row in table.traverse(docutils.nodes.row):
            if row.parent.tagname != "tbody":
                continue
            entries = list(row.traverse(docutils.nodes.entry))
            first = " ".join(entries[0].astext().split()) if entries else ""
            rest = [entry.astext().strip() for entry in entries[1:]]
            if first and not any(rest) and entries[0].next_node(docutils.nodes.strong):
                group = first
            elif first and all(rest):
                signals.append((group, first))
            else:
                raise ValueError(f"{path}: crossing table row with empty cells: {first or rest}")
        return signals
    raise ValueError(f"{path}: no crossing table under a Clock Crossings title")


# -----------------------------------------------------------------------------
#  Domains and cones
# -----------------------------------------------------------------------------
class Analysis:
    def __init__(self, netlist, clocks, sources, inputs=None):
        self.netlist = netlist
        self.problems = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in netlist.cells.items():
            cell_type = cell["type"]
            if cell_type in IGNORED:
                continue
            if cell_type not in COMBINATIONAL and cell_type not in SEQUENTIAL \
                    and cell_type not in PLL_TYPES:
                self.problems.append(f"cell type {cell_type} not known: {name}")
                continue
            for pin, pin_bit, value in expand_pins(cell):
                if not isinstance(value, int):
                    continue
                if cell["directions"].get(pin) == "output":
                    self.driver[value] = (name, pin_bit)
                else:
                    self.loads[value].append((name, pin_bit))
        for value, (port, index, direction) in netlist.ports.items():
            if direction in ("input", "inout") and value not in self.driver:
                self.driver[value] = ("", f"{port}[{index}]")

        self.inputs = inputs
        self.clock_entries = clocks
        self.source_entries = sources
        self.clock_of = {}
        self.unknown_clocks = collections.Counter()

    def pin_bit(self, name, pin_bit):
        cell = self.netlist.cells[name]
        match = re.fullmatch(r"(\D+?)(\d*)", pin_bit)
        if pin_bit in cell["connections"]:
            return cell["connections"][pin_bit][0]
        base, index = match.group(1), match.group(2)
        return cell["connections"][base][int(index)]

    def lookup(self, entries, cell_name, pin_bit):
        for domain, place, pattern, pin in entries:
            if place == "cell" and pattern.match(cell_name) and pin == pin_bit:
                return domain
            if place == "port" and not cell_name:
                port, index = pin_bit.rsplit("[", 1)
                if pattern.match(port):
                    index = int(index.rstrip("]"))
                    return re.sub(r"\{i(?:/(\d+))?\}",
                                  lambda found: str(index // int(found.group(1) or 1)), domain)
        return None

    def clock_domain(self, value):
        """Domain of the source a clock net is traced to, or None."""
        seen = set()
        while isinstance(value, int) and value not in seen:
            seen.add(value)
            if value in self.clock_of:
                return self.clock_of[value]
            driver = self.driver.get(value)
            if driver is None:
                return None
            name, pin = driver
            domain = self.lookup(self.clock_entries, name, pin)
            if domain is None and not name and self.inputs and pin == f"{self.inputs}[0]":
                domain = self.inputs
            if domain is not None:
                self.clock_of[value] = domain
                return domain
            if name and self.netlist.cells[name]["type"] in CLOCK_BUFFERS:
                buffer_in, _ = CLOCK_BUFFERS[self.netlist.cells[name]["type"]]
                value = self.netlist.cells[name]["connections"][buffer_in][0]
                continue
            return None
        return None

    def net_name(self, value):
        names = self.netlist.names.get(value)
        return min(names, key=len) if names else str(value)

    def build(self):
        """Registers, RAM ports and sources with their domains."""
        self.sinks = []          # (cell, pin, domain, class)
        self.source_of = {}      # output bit -> (domain, source cell, pin, direct register)
        self.ram_content = {}    # DPR16X4 cell -> write domain
        self.ram_ports = collections.defaultdict(dict)
        cells = self.netlist.cells
        for name, cell in cells.items():
            cell_type = cell["type"]
            if cell_type in SEQUENTIAL:
                pins = list(expand_pins(cell))
                groups = SEQUENTIAL[cell_type]
                if cell_type == "DP16KD":
                    groups = dp16kd_groups(cell["parameters"])
                for clock_pin, inputs, outputs in groups:
                    clock = cell["connections"].get(clock_pin, ["0"])[0]
                    if not isinstance(clock, int):
                        continue
                    domain = self.clock_domain(clock)
                    if domain is None:
                        self.unknown_clocks[self.net_name(clock)] += 1
                        continue
                    used = False
                    for pin, pin_bit, value in pins:
                        if outputs and re.fullmatch(outputs, pin_bit) and isinstance(value, int):
                            self.source_of[value] = (domain, name, pin_bit)
                            used = used or bool(self.loads.get(value))
                        elif re.fullmatch(inputs, pin_bit) and isinstance(value, int):
                            self.sinks.append((name, pin_bit, domain,
                                               pin_class(cell_type, pin, cell["parameters"])))
                    self.ram_ports[name][clock_pin] = (domain, used, cell["connections"])
                if cell_type == "TRELLIS_DPR16X4" and "WCK" in self.ram_ports[name]:
                    self.ram_content[name] = self.ram_ports[name]["WCK"][0]
            elif cell_type in PLL_TYPES:
                for pin, pin_bit, value in expand_pins(cell):
                    if cell["directions"].get(pin) != "output" or not self.loads.get(value):
                        continue
                    domain = self.lookup(self.clock_entries, name, pin_bit) \
                        or self.lookup(self.source_entries, name, pin_bit)
                    if domain is None:
                        self.source_of[value] = (None, name, pin_bit)
                    else:
                        self.source_of[value] = (domain, name, pin_bit)
        for value, (port, index, direction) in self.netlist.ports.items():
            if direction in ("input", "inout") and value not in self.source_of:
                pin_bit = f"{port}[{index}]"
                domain = self.lookup(self.clock_entries, "", pin_bit) \
                    or self.lookup(self.source_entries, "", pin_bit) or self.inputs
                self.source_of[value] = (domain, "", pin_bit)
        # a clock net that reaches logic is a source of its own domain
        for value, domain in self.clock_of.items():
            if value not in self.source_of:
                driver = self.driver[value]
                self.source_of[value] = (domain, driver[0], driver[1])

        domains = sorted({domain for domain, _, _ in self.source_of.values() if domain}
                         | {sink[2] for sink in self.sinks})
        self.domains = domains
        self.domain_bit = {domain: 1 << index for index, domain in enumerate(domains)}

    def fan_in(self, value):
        """Inputs a combinational driver of the bit depends on, or None for a source."""
        driver = self.driver.get(value)
        if driver is None or value in self.source_of:
            return None
        name, pin_bit = driver
        cell = self.netlist.cells[name]
        cell_type = cell["type"]
        if cell_type == "TRELLIS_DPR16X4" and pin_bit.startswith("DO"):
            return [bit for bit in cell["connections"]["RAD"]] + [("ram", name)]
        table = COMBINATIONAL.get(cell_type, {})
        pins = table.get(re.sub(r"\d+$", "", pin_bit) if pin_bit not in table else pin_bit)
        if pins is None:
            return []
        return [cell["connections"][pin][0] for pin in pins if pin in cell["connections"]]

    def masks(self):
        """Domain mask of every net that some sink reads, by iterative search."""
        self.mask = {}
        unknown = self.domain_bit.setdefault("?", 1 << len(self.domain_bit))
        for name, pin_bit, _, _ in self.sinks:
            start = self.pin_bit(name, pin_bit)
            if not isinstance(start, int) or start in self.mask:
                continue
            stack = [(start, False)]
            while stack:
                value, done = stack.pop()
                if done:
                    total = 0
                    for item in self.fan_in(value) or []:
                        if isinstance(item, tuple):
                            total |= self.domain_bit[self.ram_content[item[1]]]
                        elif isinstance(item, int):
                            total |= self.mask.get(item, 0)
                    self.mask[value] = total
                    continue
                if value in self.mask:
                    continue
                source = self.source_of.get(value)
                if source is not None:
                    self.mask[value] = self.domain_bit[source[0]] if source[0] else unknown
                    continue
                inputs = self.fan_in(value)
                if inputs is None:
                    # undriven net
                    self.mask[value] = 0
                    continue
                self.mask[value] = 0  # breaks a combinational loop
                stack.append((value, True))
                for item in inputs:
                    if isinstance(item, int) and item not in self.mask:
                        stack.append((item, False))

    def foreign(self, start, domain):
        """Sources of other domains in the cone of a bit, each with a flag that
        is true when the source drives the bit with no logic between."""
        own = self.domain_bit[domain]
        found = {}
        seen = set()
        stack = [(start, True)]
        while stack:
            value, direct = stack.pop()
            if value in seen or not (self.mask.get(value, 0) & ~own):
                continue
            seen.add(value)
            source = self.source_of.get(value)
            if source is not None:
                key = (source[0] or "?", source[1], source[2])
                found[key] = found.get(key, False) or direct
                continue
            # a pad, delay line or global buffer in front of a register is no logic
            driver = self.driver.get(value)
            through = direct and driver is not None and driver[0] \
                and self.netlist.cells[driver[0]]["type"] in ("TRELLIS_IO", "DELAYG", "DELAYF", "DCCA")
            for item in self.fan_in(value) or []:
                if isinstance(item, tuple):
                    write = self.ram_content[item[1]]
                    if write != domain:
                        found[(write, item[1], "RAM")] = found.get((write, item[1], "RAM"), False)
                elif isinstance(item, int):
                    stack.append((item, through))
        return found


# -----------------------------------------------------------------------------
#  Check
# -----------------------------------------------------------------------------
GENERATED = re.compile(r"\$|_(TRELLIS_FF|LUT4|CCU2C)_")


def register_names(netlist, name):
    """Names a register is known by: its cell and the nets at its output.
    Yosys names some flip-flops after other logic and leaves their output
    net no name of its own, and those are also known by their input net."""
    names = [name]
    cell = netlist.cells.get(name)
    if cell is not None and cell["type"] == "TRELLIS_FF":
        output = netlist.names.get(cell["connections"]["Q"][0], [])
        names += output
        if all(GENERATED.search(text) for text in output):
            names += netlist.names.get(cell["connections"]["DI"][0], [])
    return names


def group_name(name):
    name = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|_D[IO][AB]?\d|\.\d+\.\d+_).*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def structure(analysis, row, sink, pin_bit, pin_class, source, direct):
    """Reason the crossing breaks the row's kind, or None."""
    netlist = analysis.netlist
    cell = netlist.cells[sink]
    kind = row["kind"]
    if kind in ("sync", "gray"):
        if cell["type"] != "TRELLIS_FF" or pin_class != "data":
            return f"{kind} crossing into {pin_class} pin {pin_bit}"
        if not direct and not row["reason"]:
            return "logic between the source register and the first stage"
        if source[1] and netlist.cells[source[1]]["type"] not in ("TRELLIS_FF", "EHXPLLL"):
            return "source is not a register"
        loads = analysis.loads.get(cell["connections"]["Q"][0], [])
        second = [load for load in loads if netlist.cells[load[0]]["type"] == "TRELLIS_FF"
                  and load[1] == "DI"
                  and netlist.cells[load[0]]["connections"]["CLK"] == cell["connections"]["CLK"]]
        if not second or len(second) != len(loads):
            return "first stage does not feed a second flop alone"
        return None
    if kind == "reset":
        if pin_class not in ("async reset", "reset"):
            return f"reset crossing into {pin_class} pin {pin_bit}"
        return None
    if kind == "ram":
        source_type = netlist.cells[source[1]]["type"] if source[1] else ""
        if source_type not in ("DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
            return "source is not a RAM"
        return None
    if kind == "io":
        if source[1] != "":
            return "source is not an input pin"
        return None
    return None


def check(netlist_path, list_path, plan_path, unit=None):
    problems = []
    try:
        clocks, sources, rows, notes = load_list(list_path)
        if unit:
            rows = [row for row in rows if row["unit"] == unit["rows"]]
            notes = [note for note in notes if note["unit"] == unit["rows"]]
            if not rows:
                raise ValueError(f"{list_path}: no rows of {unit['rows']}")
        with open(netlist_path) as handle:
            design = json.load(handle)
        netlist = Netlist(design, unit["prefix"] + "." if unit else "")
    except (OSError, ValueError, KeyError, re.error) as error:
        print(f"cdc: {error}")
        print("cdc: FAILED")
        return 1

    analysis = Analysis(netlist, clocks, sources, unit["inputs"] if unit else None)
    analysis.build()
    problems += analysis.problems
    for net, count in analysis.unknown_clocks.most_common():
        problems.append(f"{count} clock pins on a net of unknown source: {net}")
    if not analysis.sinks:
        problems.append("no registers in the netlist")

    counts = collections.Counter(domain for _, _, domain, _ in analysis.sinks)
    for domain in analysis.domains:
        if counts[domain]:
            print(f"cdc: {counts[domain]:7d} register and RAM inputs in {domain}")
    analysis.masks()

    # crossings into register and RAM inputs
    crossings = []
    for name, pin_bit, domain, kind in analysis.sinks:
        value = analysis.pin_bit(name, pin_bit)
        if not isinstance(value, int) or not (analysis.mask.get(value, 0) & ~analysis.domain_bit[domain]):
            continue
        for source, direct in analysis.foreign(value, domain).items():
            crossings.append((name, pin_bit, domain, kind, source, direct))

    # block RAMs written in one domain and read in another
    for name, ports in analysis.ram_ports.items():
        cell = netlist.cells[name]
        if cell["type"] == "DP16KD":
            writes = [ports[pin] for pin, enable in (("CLKA", "WEA"), ("CLKB", "WEB"))
                      if pin in ports and ports[pin][2][enable][0] != "0"]
            reads = [ports[pin] for pin in ("CLKA", "CLKB") if pin in ports and ports[pin][1]]
        elif cell["type"] == "PDPW16KD":
            writes = [ports[pin] for pin in ("CLKW",) if pin in ports]
            reads = [ports[pin] for pin in ("CLKR",) if pin in ports and ports[pin][1]]
        else:
            continue
        for write in writes:
            for read in reads:
                if write[0] != read[0]:
                    crossings.append((name, "read port", read[0], "data",
                                      (write[0], name, "write port"), True))

    unlisted = collections.defaultdict(list)
    for name, pin_bit, domain, kind, source, direct in crossings:
        sink_names = register_names(netlist, name)
        source_names = register_names(netlist, source[1]) if source[1] else [source[2]]
        for row in rows:
            if not row_matches_domains(row, source[0], domain):
                continue
            if not any(row["sink"].search(text) for text in sink_names):
                continue
            # an input of a unit netlist stands for a register outside it
            outside = unit and not source[1] and source[0] == unit["inputs"]
            if not outside and not any(row["source"].search(text) for text in source_names):
                continue
            row["sinks"].add((name, pin_bit))
            row["sources"].add(source[1] or source[2])
            reason = structure(analysis, row, name, pin_bit, kind, source, direct)
            if reason:
                row["bad"].append(f"{name} {pin_bit} from {source[1] or source[2]}: {reason}")
            break
        else:
            key = (re.sub(r"\[\d+\]", "[*]", source[0]), re.sub(r"\[\d+\]", "[*]", domain),
                   group_name(source[1] or source[2]), group_name(name), kind)
            unlisted[key].append((name, pin_bit, source[1] or source[2], source[0], domain))

    # rows that stand for a plan entry without a crossing of their own
    keys = {(row["unit"], row["signal"]) for row in rows}
    for note in notes:
        if note["kind"] == "see" and note["target"] not in {signal for _, signal in keys}:
            problems.append(f"line {note['line']}: {note['signal']} refers to no row {note['target']}")
        if note["kind"] == "absent":
            hits = [source for *_, source, _ in crossings
                    if note["source"].search(source[1] or source[2])]
            if hits:
                problems.append(f"line {note['line']}: {note['signal']} is listed as absent "
                                f"but crosses from {hits[0][1] or hits[0][2]}")

    print(f"cdc: {len(crossings)} crossing inputs, {len(rows)} list rows")
    print(f"cdc: {'line':>5s} {'kind':6s} {'inputs':>6s} {'sources':>7s}  signal")
    for row in rows:
        print(f"cdc: {row['line']:5d} {row['kind']:6s} {len(row['sinks']):6d} "
              f"{len(row['sources']):7d}  {row['signal']} ({row['from']} -> {row['to']})"
              + (f", logic allowed: {row['reason']}" if row["reason"] else ""))
        if not row["sinks"]:
            problems.append(f"stale row, line {row['line']}: {row['signal']} matches no crossing")
        for text in row["bad"][:4]:
            problems.append(f"line {row['line']} ({row['kind']}): {text}")
        if len(row["bad"]) > 4:
            problems.append(f"line {row['line']} ({row['kind']}): {len(row['bad']) - 4} more")
    for note in notes:
        text = f"see {note['target']}" if note["kind"] == "see" else f"absent, {note['reason']}"
        print(f"cdc: {note['line']:5d} {note['kind']:6s} {'-':>6s} {'-':>7s}  {note['signal']} ({text})")
    for (start, end, source, sink, kind), items in sorted(unlisted.items()):
        name, pin_bit, first, first_start, first_end = items[0]
        problems.append(f"unlisted crossing {start} -> {end}, {len(items)} inputs: "
                        f"{source} -> {sink} ({kind}), e.g. {first} ({first_start}) -> "
                        f"{name} {pin_bit} ({first_end})")

    if plan_path:
        try:
            signals = plan_signals(plan_path)
        except (OSError, ValueError, ImportError) as error:
            signals = None
            problems.append(f"plan: {error}")
        if signals is not None:
            listed = keys | {(note["unit"], note["signal"]) for note in notes}
            for unit, signal in sorted(listed - set(signals)):
                problems.append(f"list entry not in the plan's crossing table: {unit} / {signal}")
            for unit, signal in signals:
                if (unit, signal) not in listed:
                    problems.append(f"plan crossing without a list entry: {unit} / {signal}")
            print(f"cdc: {len(signals)} rows in the plan's crossing table, {len(listed)} listed")

    for problem in problems:
        print(f"cdc: {problem}")
    print("cdc: " + ("passed" if not problems else "FAILED"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("crossings")
    parser.add_argument("--plan")
    parser.add_argument("--unit", nargs=3, metavar=("PREFIX", "ROWS", "INPUTS"))
    args = parser.parse_args()
    if args.unit and args.plan:
        parser.error("--unit and --plan exclude each other")
    unit = dict(zip(("prefix", "rows", "inputs"), args.unit)) if args.unit else None
    return check(args.netlist, args.crossings, args.plan, unit)


if __name__ == "__main__":
    sys.exit(main())
