#!/usr/bin/env python3
# =============================================================================
#  check_reset_keep.py   Registers kept through an asynchronous reset
# =============================================================================
"""Usage: check_reset_keep.py NETLIST_JSON CROSSING_LIST KEEP_LIST

An asynchronous reset asserted while a clock runs clears its flip-flops at
any phase of that clock. A storage element of the same clock that the reset
does not clear, and whose data, clock enable, synchronous set/reset or RAM
write inputs see one of the cleared flip-flops through logic, can then take
a value that is neither the old nor the new one, bit by bit.

A reset source is a flip-flop, input pin or PLL output that reaches an LSR
pin in ASYNC mode through logic and buffers. A source flip-flop whose data
is a constant away from its reset value, or the output of such a flip-flop
on the same reset net (the stages of atw_reset_sync), asserts only together
with its own reset, so it is no event of its own. Every other source is an
event, and the flip-flops that it clears are found by evaluating each LSR
net in three-valued logic with the event's source asserted, every flip-flop
it clears at its reset value and everything else unknown, until nothing
changes. An element is kept through an event when the event does not clear
it. TRELLIS_DPR16X4 write ports and EBR write ports are always kept. The
first flop of a synchronizer (async_reg, feeding only its next stage) is
built to take such an input and is not checked.

Each finding is printed with the reset R at the source flip-flop's LSR pin,
the clock K, the kept register and the source register, grouped by register
name with generate indexes as [*], and the smallest events that show it.
KEEP_LIST holds tab-separated rows of

  waive  RESET  KEPT  SOURCE  REASON    safe for a reason the netlist cannot show
  miss   RESET  KEPT  SOURCE  REASON    a fault, listed until it is mended

whose patterns are Python regular expressions searched in the three names.
The clock names come from the clock lines of CROSSING_LIST.

Fails on a finding that matches no row, a row that matches no finding, an
unreadable netlist or list, a cell type or clock it does not know, or a
netlist without flip-flops."""
import collections
import json
import os
import re
import sys

import check_cdc

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# -----------------------------------------------------------------------------
#  Names
# -----------------------------------------------------------------------------
class Names:
    """HDL names of nets and the source lines of cells, from the attributes
    that the flattened netlist keeps."""

    def __init__(self, design, analysis):
        netlist = analysis.netlist
        self.analysis = analysis
        self.netlist = netlist
        self.net_attributes = {}
        self.cell_attributes = {}
        self.top_bits = {}
        modules = design["modules"]
        for name, net in netlist.top.get("netnames", {}).items():
            for index, value in enumerate(net["bits"]):
                if isinstance(value, int):
                    self.top_bits.setdefault(value, (name, index, len(net["bits"])))
        self.walk(modules, netlist.top, "")
        self.blocks = {}
        self.registers = {}

    def walk(self, modules, module, prefix):
        for name, net in module.get("netnames", {}).items():
            self.net_attributes[prefix + name] = net.get("attributes", {})
        for name, cell in module.get("cells", {}).items():
            child = modules.get(cell["type"])
            if child is not None and child.get("cells"):
                self.walk(modules, child, prefix + name + ".")
            else:
                self.cell_attributes[prefix + name] = cell.get("attributes", {})

    @staticmethod
    def source_file(attributes):
        return str(attributes.get("src", "")).split("|")[0].split(":")[0]

    def from_hdl(self, name):
        attributes = self.net_attributes.get(name, {})
        if "hdlname" in attributes:
            return True
        source = self.source_file(attributes)
        return bool(source) and "/share/yosys/" not in source and not check_cdc.GENERATED.search(name)

    def hdl_names(self, value, source=None):
        """Names of a bit's nets that come from the HDL, shortest first, only
        those declared in the file source when it is given."""
        names = [name for name in self.netlist.names.get(value, []) if self.from_hdl(name)]
        if source is not None:
            names = [name for name in names
                     if self.source_file(self.net_attributes[name]) == source]
        return sorted(names, key=lambda name: (len(name), name))

    def bit(self, value):
        """A bit by its shortest HDL net name, with its index on a bus."""
        names = self.hdl_names(value)
        if not names:
            return min(self.netlist.names.get(value, [str(value)]), key=len)
        top = self.top_bits.get(value)
        if top is not None and top[0] == names[0] and top[2] > 1:
            return f"{names[0]}[{top[1]}]"
        return names[0]

    def block(self, source):
        """Registers assigned in the always block of a src range."""
        if source in self.blocks:
            return self.blocks[source]
        found = re.fullmatch(r"(.+?):(\d+)\.\d+-(\d+)\.\d+", source)
        targets = []
        if found:
            path = os.path.join(ROOT, found.group(1))
            try:
                with open(path) as handle:
                    lines = handle.read().splitlines()
                text = " ".join(lines[int(found.group(2)) - 1:int(found.group(3))])
                text = re.sub(r"\bif\s*\((?:[^()]|\([^()]*\))*\)", " ", text)
                for name in re.findall(r"\b([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", text):
                    if name not in targets:
                        targets.append(name)
            except OSError:
                pass
        label = "{" + ",".join(targets) + "}" if targets else source.rsplit("/", 1)[-1]
        self.blocks[source] = label
        return label

    def register(self, name):
        if name not in self.registers:
            self.registers[name] = self.label(name)
        return self.registers[name]

    def label(self, name):
        """Register name of a storage cell. Yosys names some flip-flops after
        other logic and leaves their output no HDL name, and those are named
        by the registers of their always block in the instance that the nets
        at their inputs belong to."""
        cell = self.netlist.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return re.sub(r"\.\d+\.\d+$", "", name)
        source = str(self.cell_attributes.get(name, {}).get("src", "")).split("|")[0]
        source_file = source.split(":")[0]
        output = cell["connections"]["Q"][0]
        names = self.hdl_names(output, source_file) or self.hdl_names(output)
        if names:
            return names[0]
        if not source_file or "/share/yosys/" in source_file:
            # RAM bits and read registers of inferred memories, named after
            # the memory or the net at their own output
            own = re.fullmatch(r"(.+?)(\.\d+\.\d+_D[IO][AB]?\d+)?_TRELLIS_FF_Q(_\d+)?", name)
            if own:
                return own.group(1)
            scope = self.scope(cell, None)
            return (scope or "?") + ".(unnamed)"
        scope = self.scope(cell, source_file)
        if scope is None:
            scopes = self.file_scopes().get(source_file, set())
            outer = min(scopes, key=len) if scopes else None
            if outer is None or not all(text == outer or text.startswith(outer + ".") for text in scopes):
                return name
            scope = outer
        return scope + "." + self.block(source)

    def file_scopes(self):
        """Instances that hold HDL nets of each source file."""
        if not hasattr(self, "scopes_of_file"):
            self.scopes_of_file = collections.defaultdict(set)
            for name, attributes in self.net_attributes.items():
                if "." in name and self.from_hdl(name):
                    self.scopes_of_file[self.source_file(attributes)].add(name.rsplit(".", 1)[0])
        return self.scopes_of_file

    def scope(self, cell, source_file):
        """Instance that the nets near a cell belong to, by the HDL names of
        its own file within three cells of its data, enable and output pins.
        A net counts a quarter of the one before it, and a net named in
        several instances counts for each in part."""
        votes = collections.Counter()
        frontier = [cell["connections"].get(pin, ["0"])[0] for pin in ("DI", "CE", "M", "Q")]
        seen = set()
        weight = 1.0
        for _ in range(3):
            following = []
            for value in frontier:
                if not isinstance(value, int) or value in seen:
                    continue
                seen.add(value)
                scopes = {text.rsplit(".", 1)[0] for text in self.hdl_names(value, source_file)
                          if "." in text}
                for scope in scopes:
                    votes[scope] += weight / len(scopes)
                following.extend(item for item in self.analysis.fan_in(value) or [] if isinstance(item, int))
                loads = self.analysis.loads.get(value, [])
                if len(loads) <= 16:
                    for load, _ in loads:
                        if self.netlist.cells[load]["type"] in check_cdc.COMBINATIONAL:
                            following.extend(bit for _, _, bit in check_cdc.expand_pins(self.netlist.cells[load])
                                             if isinstance(bit, int))
            frontier = following
            weight /= 4
        if not votes:
            return None
        return max(sorted(votes, key=len, reverse=True), key=lambda scope: votes[scope])


def group(name):
    return check_cdc.group_name(name)


# -----------------------------------------------------------------------------
#  Reset events
# -----------------------------------------------------------------------------
def lut_value(init, inputs):
    """Output of a LUT4 in three-valued logic, None for unknown."""
    unknown = [index for index, value in enumerate(inputs) if value is None]
    seen = set()
    for choice in range(1 << len(unknown)):
        values = list(inputs)
        for position, index in enumerate(unknown):
            values[index] = (choice >> position) & 1
        seen.add((init >> (values[0] | values[1] << 1 | values[2] << 2 | values[3] << 3)) & 1)
        if len(seen) > 1:
            return None
    return seen.pop()


def constant(value):
    return {"0": 0, "1": 1}.get(value) if isinstance(value, str) else None


class Resets:
    def __init__(self, analysis):
        self.analysis = analysis
        self.cells = analysis.netlist.cells
        self.flops = {}
        self.by_output = {}
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            connections = cell["connections"]
            parameters = cell["parameters"]
            flop = {"domain": analysis.clock_domain(connections["CLK"][0]),
                    "lsr": connections.get("LSR", ["0"])[0],
                    "async": str(parameters.get("SRMODE", "")).strip() == "ASYNC",
                    "value": 1 if str(parameters.get("REGSET", "")).strip() == "SET" else 0,
                    "inverted": str(parameters.get("LSRMUX", "LSR")).strip() == "INV",
                    "data": connections.get("DI", ["0"])[0],
                    "output": connections["Q"][0]}
            self.flops[name] = flop
            self.by_output[flop["output"]] = name

        self.lsr_flops = collections.defaultdict(list)
        for name, flop in self.flops.items():
            if flop["async"] and isinstance(flop["lsr"], int):
                self.lsr_flops[flop["lsr"]].append(name)
        self.lsr_sources = {net: self.trace(net) for net in self.lsr_flops}
        self.source_nets = collections.defaultdict(set)
        for net, sources in self.lsr_sources.items():
            for source in sources:
                self.source_nets[source].add(net)

    def inputs(self, value):
        """Inputs of a bit's driver when it is logic or a buffer, else None."""
        driver = self.analysis.driver.get(value)
        if driver is None or not driver[0]:
            return None
        cell = self.cells[driver[0]]
        table = check_cdc.COMBINATIONAL.get(cell["type"])
        if table is None:
            return None
        pins = table.get(driver[1]) or table.get(re.sub(r"\d+$", "", driver[1])) or []
        return [cell["connections"][pin][0] for pin in pins if pin in cell["connections"]]

    def trace(self, net):
        sources, seen, stack = set(), set(), [net]
        while stack:
            value = stack.pop()
            if not isinstance(value, int) or value in seen:
                continue
            seen.add(value)
            inputs = self.inputs(value)
            if inputs is None:
                sources.add(value)
            else:
                stack.extend(inputs)
        return sources

    def followers(self):
        """Source flip-flops that assert only with their own reset."""
        found = set()
        changed = True
        while changed:
            changed = False
            for name, flop in self.flops.items():
                if name in found or not flop["async"] or not isinstance(flop["lsr"], int):
                    continue
                data = flop["data"]
                if isinstance(data, str):
                    follows = constant(data) is not None and constant(data) != flop["value"]
                else:
                    before = self.by_output.get(data)
                    follows = before in found and self.flops[before]["lsr"] == flop["lsr"] \
                        and self.flops[before]["value"] == flop["value"]
                if follows:
                    found.add(name)
                    changed = True
        return {self.flops[name]["output"] for name in found}

    def value(self, net, known, memo):
        if not isinstance(net, int):
            return constant(net)
        if net in known:
            return known[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        result = None
        driver = self.analysis.driver.get(net)
        if driver is not None and driver[0]:
            cell = self.cells[driver[0]]
            pins = cell["connections"]
            kind = cell["type"]
            if kind == "LUT4":
                init = str(cell["parameters"].get("INIT", ""))
                init = int(init, 2) if init and set(init) <= {"0", "1"} else int(init or 0)
                result = lut_value(init, [self.value(pins[pin][0], known, memo) if pin in pins else 0
                                          for pin in "ABCD"])
            elif kind == "DCCA":
                enable = self.value(pins["CE"][0], known, memo)
                result = self.value(pins["CLKI"][0], known, memo) if enable == 1 else \
                    0 if enable == 0 else None
            elif kind in ("TRELLIS_IO", "DELAYG", "DELAYF"):
                inputs = self.inputs(net)
                result = self.value(inputs[0], known, memo) if inputs else None
            elif kind in ("PFUMX", "L6MUX21"):
                select, one, zero = (("C0", "ALUT", "BLUT") if kind == "PFUMX" else ("SD", "D1", "D0"))
                choice = self.value(pins[select][0], known, memo)
                high = self.value(pins[one][0], known, memo)
                low = self.value(pins[zero][0], known, memo)
                result = high if choice == 1 else low if choice == 0 else (high if high == low else None)
            elif kind == "INV":
                inner = self.value(pins["A"][0], known, memo)
                result = None if inner is None else 1 - inner
        memo[net] = result
        return result

    def events(self):
        """(source bit, asserted value, cleared flip-flops, known values)."""
        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        quiet = self.followers()
        found = []
        for source in sorted(self.source_nets):
            if source in quiet:
                continue
            for level in (0, 1):
                known = {source: level}
                cleared = set()
                pending = set(self.source_nets[source])
                while pending:
                    memo = {}
                    fresh = set()
                    for net in pending:
                        value = self.value(net, known, memo)
                        if value is None:
                            continue
                        for name in self.lsr_flops[net]:
                            flop = self.flops[name]
                            if name in cleared or value != (0 if flop["inverted"] else 1):
                                continue
                            cleared.add(name)
                            if flop["output"] in self.source_nets and flop["output"] not in known:
                                known[flop["output"]] = flop["value"]
                                fresh |= self.source_nets[flop["output"]]
                    pending = fresh
                if cleared:
                    found.append((source, level, frozenset(cleared), known))
        return found


# -----------------------------------------------------------------------------
#  Kept elements
# -----------------------------------------------------------------------------
def write_pin(cell, pin_bit, kind):
    """True for an input of a flip-flop or RAM write port that the rule reads."""
    cell_type = cell["type"]
    if kind in ("async reset", "reset"):
        return False
    if cell_type in ("TRELLIS_FF", "TRELLIS_DPR16X4"):
        return True
    if cell_type == "PDPW16KD":
        return bool(re.fullmatch(r"(DI|ADW|BE|CSW)\d+|CEW", pin_bit))
    if cell_type == "DP16KD":
        for clock, inputs, _ in check_cdc.dp16kd_groups(cell["parameters"]):
            if re.fullmatch(inputs, pin_bit):
                return cell["connections"].get("WE" + clock[-1], ["0"])[0] != "0"
    return False


def load_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t") if field.strip()]
            if len(fields) != 5 or fields[0] not in ("waive", "miss"):
                raise ValueError(f"{path}:{number}: kind, reset, kept, source and reason expected")
            rows.append({"kind": fields[0], "patterns": [re.compile(text) for text in fields[1:4]],
                         "reason": fields[4], "line": number, "used": 0})
    return rows


def check(netlist_path, list_path, keep_path):
    try:
        clocks, sources, _, _ = check_cdc.load_list(list_path)
        rows = load_rows(keep_path)
        with open(netlist_path) as handle:
            design = json.load(handle)
        netlist = check_cdc.Netlist(design)
    except (OSError, ValueError, KeyError, TypeError, re.error) as error:
        print(f"reset_keep: {error}")
        print("reset_keep: FAILED")
        return 1

    analysis = check_cdc.Analysis(netlist, clocks, sources)
    analysis.build()
    problems = list(analysis.problems)
    for net, count in analysis.unknown_clocks.most_common():
        problems.append(f"{count} clock pins on a net of unknown source: {net}")
    names = Names(design, analysis)
    resets = Resets(analysis)
    if not resets.flops:
        problems.append("no flip-flops in the netlist")
    if problems:
        for problem in problems:
            print(f"reset_keep: {problem}")
        print("reset_keep: FAILED")
        return 1

    # events and what each one clears
    events = resets.events()
    cleared_by = collections.defaultdict(int)
    for index, (_, _, cleared, _) in enumerate(events):
        for name in cleared:
            cleared_by[name] |= 1 << index
    smaller = [0] * len(events)
    for index, (_, _, cleared, _) in enumerate(events):
        for other, (_, _, inner, _) in enumerate(events):
            if other != index and inner < cleared:
                smaller[index] |= 1 << other
    print(f"reset_keep: {len(resets.flops)} flip-flops, {len(resets.lsr_flops)} asynchronous "
          f"reset nets, {len(resets.source_nets)} sources, {len(events)} events")
    # An event is named by its source register, and by the first reset net
    # that it asserts where two sources share a register name.
    def source_label(value):
        flop = resets.by_output.get(value)
        return names.register(flop) if flop else names.bit(value)

    labels = []
    for source, level, cleared, _ in events:
        labels.append(source_label(source) + ("" if level else " low"))
    repeated = collections.Counter(labels)
    for index, (source, _, cleared, _) in enumerate(events):
        if repeated[labels[index]] > 1:
            nets = sorted(names.bit(net) for net in resets.source_nets[source])
            labels[index] += " to " + min(nets, key=len)
        print(f"reset_keep: event {labels[index]} clears {len(cleared)}")
    labels = [group(label) for label in labels]

    # The first flop of a synchronizer is built to take an input that changes
    # at any phase, and its output reaches logic only through the next stage.
    def synchronizer(value):
        return any(str(names.net_attributes.get(text, {}).get("async_reg", "")).strip() not in ("", "0")
                   for text in netlist.names.get(value, []))

    first_stages = set()
    for name, flop in resets.flops.items():
        loads = analysis.loads.get(flop["output"], [])
        block = names.cell_attributes.get(name, {}).get("src")
        if loads and synchronizer(flop["output"]) and all(
                pin == "DI" and load in resets.flops and resets.flops[load]["domain"] == flop["domain"]
                and (synchronizer(resets.flops[load]["output"])
                     or names.cell_attributes.get(load, {}).get("src") == block) for load, pin in loads):
            first_stages.add(name)

    # events that clear a source flop of the same clock in each cone
    masks = {}

    def cone(start):
        stack = [(start, False)]
        while stack:
            value, done = stack.pop()
            if done:
                total = {}
                for item in analysis.fan_in(value) or []:
                    if isinstance(item, int):
                        for domain, mask in masks[item].items():
                            total[domain] = total.get(domain, 0) | mask
                masks[value] = total
                continue
            if value in masks:
                continue
            flop = resets.by_output.get(value)
            if flop is not None:
                mask = cleared_by.get(flop, 0)
                masks[value] = {resets.flops[flop]["domain"]: mask} if mask else {}
                continue
            inputs = analysis.fan_in(value)
            masks[value] = {}
            if inputs is None:
                continue
            stack.append((value, True))
            for item in inputs:
                if isinstance(item, int) and item not in masks:
                    stack.append((item, False))
        return masks[start]

    def sources_in(start, domain, wanted):
        found, seen, stack = [], set(), [start]
        while stack:
            value = stack.pop()
            if value in seen or not masks.get(value, {}).get(domain, 0) & wanted:
                continue
            seen.add(value)
            flop = resets.by_output.get(value)
            if flop is not None:
                found.append(flop)
                continue
            stack.extend(item for item in analysis.fan_in(value) or [] if isinstance(item, int))
        return found

    findings = collections.defaultdict(set)
    for name, pin_bit, domain, kind in analysis.sinks:
        cell = netlist.cells[name]
        if name in first_stages or not write_pin(cell, pin_bit, kind):
            continue
        value = analysis.pin_bit(name, pin_bit)
        if not isinstance(value, int):
            continue
        own = cleared_by.get(name, 0) if cell["type"] == "TRELLIS_FF" else 0
        if not cone(value).get(domain, 0) & ~own:
            continue
        kept = group(names.register(name))
        for source in sources_in(value, domain, ~own):
            shown = cleared_by[source] & ~own
            least = [index for index in range(len(events))
                     if shown >> index & 1 and not smaller[index] & shown]
            flop = resets.flops[source]
            for index in least:
                known = events[index][3]
                nets = resets.lsr_sources[flop["lsr"]]
                asserted = [net for net in nets if net in known]
                if len(nets) == 1 or not all(names.hdl_names(net) for net in asserted):
                    reset = names.bit(flop["lsr"])
                else:
                    reset = "+".join(sorted(names.bit(net) for net in asserted))
                key = (group(reset), group(domain), kept, group(names.register(source)))
                findings[key].add(labels[index])

    # A finding takes the first row it matches. One that a waive row and a
    # miss row both match fails, so that no waiver can cover a listed fault.
    status = {}
    for key in findings:
        matched = [row for row in rows
                   if all(pattern.search(text) for pattern, text in zip(row["patterns"], (key[0], key[2], key[3])))]
        if matched:
            matched[0]["used"] += 1
            status[key] = matched[0]
        if len({row["kind"] for row in matched}) > 1:
            problems.append(f"{key[2]} <- {key[3]} matches miss and waive rows, lines "
                            + ", ".join(str(row["line"]) for row in matched))

    counts = collections.Counter()
    for key in sorted(findings, key=lambda key: (key[0], key[1], key[2], key[3])):
        row = status.get(key)
        verdict = {None: "FAIL", "waive": "waived", "miss": "miss"}[row and row["kind"]]
        counts[verdict] += 1
        reset, domain, kept, source = key
        where = f" (line {row['line']})" if row else ""
        print(f"reset_keep: {verdict:6s} {reset}  {domain}  {kept} <- {source}  "
              f"[{', '.join(sorted(findings[key]))}]{where}")
    for row in rows:
        if not row["used"]:
            problems.append(f"line {row['line']}: {row['kind']} row matches no finding: "
                            + "  ".join(pattern.pattern for pattern in row["patterns"]))
    print(f"reset_keep: {len(findings)} findings, {counts['miss']} listed misses, "
          f"{counts['waived']} waived, {counts['FAIL']} not listed, {len(rows)} list rows")
    if counts["FAIL"]:
        problems.append(f"{counts['FAIL']} findings match no row")
    for problem in problems:
        print(f"reset_keep: {problem}")
    print("reset_keep: " + ("passed" if not problems else "FAILED"))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(check(*sys.argv[1:]))
