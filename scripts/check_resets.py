#!/usr/bin/env python3
# =============================================================================
#  check_resets.py   Flip-flop control sets of the synthesized netlist
# =============================================================================
"""Usage: check_resets.py NETLIST_JSON ALLOW_LIST

The ECP5 packs eight flip-flops to a logic tile, and nextpnr lets them share
a tile only with one clock and one set/reset signal. A flip-flop without a
reset next to flip-flops with one therefore needs a tile of its own, and at
the LUT use of this design the analytic placer's legalization then runs for
hours. Every core_clk and pkt_clk register takes its domain's reset, except
those the allow list names.

Prints the flip-flop count of every clock and reset pair. Fails when a
core_clk or pkt_clk flip-flop without a reset matches no pattern of the
allow list, when an allow list pattern matches nothing, or when the netlist
has no flip-flops or lacks one of the two clock nets."""
import collections
import json
import re
import sys

CHECKED = ("core_clk", "pkt_clk")


def load_allow(path):
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 1)
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: pattern and reason expected")
            patterns.append((re.compile(fields[0]), fields[1]))
    return patterns


def main(netlist, allow_path):
    with open(netlist) as handle:
        design = json.load(handle)
    module = max(design["modules"].values(), key=lambda m: len(m.get("cells", {})))

    names = {}
    all_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                all_names[bit].append(name)
                if bit not in names or len(name) < len(names[bit]):
                    names[bit] = name
    clocks = {}
    for name in CHECKED:
        net = module["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            print(f"resets: clock net {name} not found")
            return 1
        clocks[net["bits"][0]] = name

    pairs = collections.Counter()
    unreset = []
    flops = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        clock = cell["connections"]["CLK"][0]
        reset = cell["connections"].get("LSR", ["0"])[0]
        clock_name = names.get(clock, str(clock))
        reset_name = "none" if reset in ("0", "1", "x") else names.get(reset, str(reset))
        pairs[(clock_name, reset_name)] += 1
        if clock in clocks and reset_name == "none":
            # Yosys names a flip-flop after one of the nets at its pins, not
            # always after its register. The cell name is tried first, then
            # the names of the output net and then of the input net.
            output = cell["connections"].get("Q", ["0"])[0]
            data = cell["connections"].get("DI", ["0"])[0]
            unreset.append((cell_name, [[cell_name], all_names.get(output, []),
                                        all_names.get(data, [])]))
    if flops == 0:
        print("resets: no TRELLIS_FF cells in the netlist")
        return 1

    for (clock_name, reset_name), count in sorted(pairs.items(), key=lambda item: -item[1])[:24]:
        print(f"resets: {count:6d}  {clock_name:24s} {reset_name}")
    print(f"resets: {len(pairs)} clock and reset pairs in {flops} flip-flops")

    patterns = load_allow(allow_path)
    used = collections.Counter()
    stray = collections.Counter()
    for cell_name, tiers in unreset:
        found = None
        for candidates in tiers:
            for pattern, _ in patterns:
                if any(pattern.search(name) for name in candidates):
                    found = pattern
                    break
            if found is not None:
                break
        if found is not None:
            used[found.pattern] += 1
        else:
            group = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|_D[IO][AB]?\d|\.\d+\.\d+_).*", "", cell_name)
            stray[re.sub(r"\[\d+\]", "[*]", group)] += 1

    for pattern, reason in patterns:
        print(f"resets: allowed {used[pattern.pattern]:5d}  {pattern.pattern}  ({reason})")
    problems = [f"{count} without a reset: {name}" for name, count in stray.most_common()]
    problems += [f"allow list pattern matches nothing: {pattern.pattern}"
                 for pattern, _ in patterns if used[pattern.pattern] == 0]
    for problem in problems:
        print(f"resets: {problem}")
    print("resets: " + ("passed" if not problems else "FAILED"))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
