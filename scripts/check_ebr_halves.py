#!/usr/bin/env python3
# =============================================================================
#  check_ebr_halves.py   Half order of the 36-bit EBR in the bitstream
# =============================================================================
"""Usage: check_ebr_halves.py [--out DIR] [--rx-ram FILE] [--fifo FILE]

Places a small design with the receive FIFO RAM, the 36-bit TX FIFO and one
PDPW16KD primitive, and reads which RTL bit each EBR data pin carries, first
from nextpnr's routed netlist and then in the textcfg through the fixed pin
connections of the Trellis database. The receive and transmit FIFO RAMs must
carry bits 17:0 on DIA and DOA and bits 35:18 on DIB and DOB, as Yosys maps a
36-bit memory. The PDPW16KD must come out the other way on the read side, as
nextpnr lowers it. Ends with 'ebr halves: N passed, M failed'."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

# -----------------------------------------------------------------------------
#  Design
# -----------------------------------------------------------------------------
# Every data bus is a register of its own, so that each EBR pin's net keeps a
# name that gives its bit.
TOP = """module ebr_halves_top (
    input  wire clk_w, clk_r, rst, din,
    output wire dout
);
    reg [127:0] rx_wd;
    reg [35:0]  tx_wd, pd_wd;
    reg [39:0]  control;

    always @(posedge clk_w) begin
        rx_wd   <= {rx_wd[126:0], din};
        tx_wd   <= {tx_wd[34:0], rx_wd[127]};
        pd_wd   <= {pd_wd[34:0], tx_wd[35]};
        control <= {control[38:0], pd_wd[35]};
    end

    wire [127:0] rx_rd;
    wire [35:0]  tx_rd, pd_rd;
    wire         tx_ready, tx_valid;

    atw_rx_fifo_ram u_rx (
        .wr_clk(clk_w), .wr_en(control[0]), .wr_addr(control[9:1]), .wr_data(rx_wd),
        .rd_clk(clk_r), .rd_addr(control[18:10]), .rd_data(rx_rd));

    atw_async_fifo #(.WIDTH(36), .ABITS(9), .HIGH(506)) u_tx (
        .wr_clk(clk_w), .wr_rst(rst), .wr_flush(1'b0), .wr_en(control[19]), .wr_data(tx_wd),
        .wr_ready(tx_ready), .wr_used(), .wr_far(), .rd_clk(clk_r), .rd_rst(rst), .rd_flush(1'b0),
        .rd_en(control[20]), .rd_data(tx_rd), .rd_valid(tx_valid), .rd_far());

    PDPW16KD u_pd (
        .CLKW(clk_w), .CEW(1'b1), .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
        .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        %(write_address)s,
        .CLKR(clk_r), .CER(1'b1), .OCER(1'b1), .RST(1'b0), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        %(read_address)s,
        .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
        %(data_in)s,
        %(data_out)s);

    reg out_q;
    always @(posedge clk_r)
        out_q <= ^{rx_rd, tx_rd, pd_rd, tx_ready, tx_valid};
    assign dout = out_q;
endmodule
"""


def top_text():
    join = ",\n        ".join
    return TOP % {
        "write_address": join(".ADW%d(control[%d])" % (bit, 21 + bit) for bit in range(9)),
        "read_address": join(".ADR%d(control[%d])" % (bit + 5, 30 + bit) for bit in range(9)),
        "data_in": join(".DI%d(pd_wd[%d])" % (bit, bit) for bit in range(36)),
        "data_out": join(".DO%d(pd_rd[%d])" % (bit, bit) for bit in range(36)),
    }


# instance, write bus, read bus, first bit of the EBR in the buses, read order
def expected_cell(name):
    match = re.match(r"u_rx\.g_tile\[(\d)\]\.u_tile$", name)
    if match:
        return "rx_wd", "rx_rd", 36 * int(match.group(1)), "yosys"
    if name.startswith("u_tx."):
        return "tx_wd", "tx_rd", 0, "yosys"
    if name == "u_pd":
        return "pd_wd", "pd_rd", 0, "lowered"
    return None


# -----------------------------------------------------------------------------
#  Tools
# -----------------------------------------------------------------------------
def fail(reason):
    print("FAIL   ebr halves: %s" % reason)
    print("ebr halves: 0 passed, 1 failed")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=1800).returncode


def implement(folder, rx_ram, fifo):
    common = os.path.join(ROOT, "rtl", "common")
    with open(os.path.join(folder, "top.v"), "w") as handle:
        handle.write(top_text())
    sources = [rx_ram, fifo, os.path.join(common, "atw_fifo_hold.v"),
               os.path.join(common, "atw_reset_sync.v"), os.path.join(common, "atw_sync_bits.v"),
               os.path.join(folder, "top.v")]
    script = "read_verilog -DSYNTHESIS -I%s %s\nsynth_ecp5 -top ebr_halves_top -json synth.json\n" % (
        common, " ".join(sources))
    with open(os.path.join(folder, "synth.ys"), "w") as handle:
        handle.write(script)
    if run(["yosys", "-q", "-s", "synth.ys"], os.path.join(folder, "yosys.log"), folder) != 0:
        fail("yosys failed, see %s" % os.path.join(folder, "yosys.log"))
    command = ["nextpnr-ecp5", *DEVICE, "--json", "synth.json", "--write", "routed.json",
               "--textcfg", "routed.config", "--seed", "1", "--threads", "1"]
    if run(command, os.path.join(folder, "nextpnr.log"), folder) != 0:
        fail("nextpnr failed, see %s" % os.path.join(folder, "nextpnr.log"))


# -----------------------------------------------------------------------------
#  Routed netlist and bitstream
# -----------------------------------------------------------------------------
def parse_pip(text):
    """'X26/Y22/0_0_JDOA16_EBR->2_0_JF4' as ((x, y, wire), (x, y, wire))."""
    match = re.match(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->(-?\d+)_(-?\d+)_(\w+)$", text)
    if not match:
        return None
    x, y = int(match.group(1)), int(match.group(2))
    return ((x + int(match.group(3)), y + int(match.group(4)), match.group(5)),
            (x + int(match.group(6)), y + int(match.group(7)), match.group(8)))


def relative(dx, dy, wire):
    """A wire as a tile names it from dx, dy away (E2_JF4, N1_V02N0601)."""
    prefix = ""
    if dy:
        prefix += ("S%d" % dy) if dy > 0 else ("N%d" % -dy)
    if dx:
        prefix += ("E%d" % dx) if dx > 0 else ("W%d" % -dx)
    return (prefix + "_" if prefix else "") + wire


class Bitstream:
    def __init__(self, folder):
        self.database = self.find_database()
        with open(os.path.join(self.database, "ECP5", "LFE5U-85F", "tilegrid.json")) as handle:
            self.tiles = list(json.load(handle))
        self.fixed = {}
        self.arcs = {}
        self.modes = {}
        tile = None
        with open(os.path.join(folder, "routed.config")) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in (".tile", ".tile_group"):
                    tile = words[1:]
                elif words[0] == "arc:" and tile:
                    self.arcs.setdefault(tile[0].split(":")[0], set()).add((words[1], words[2]))
                elif words[0] == "enum:" and tile and re.match(r"EBR\d\.(MODE|PDPW16KD\.DATA_WIDTH_R)$", words[1]):
                    self.modes.setdefault(" ".join(tile), {})[words[1].split(".", 1)[1]] = words[2]

    @staticmethod
    def find_database():
        for prefix in (os.environ.get("TRELLIS_DB"), "/usr/local/share/trellis/database",
                       "/usr/share/trellis/database"):
            if prefix and os.path.exists(os.path.join(prefix, "ECP5", "LFE5U-85F", "tilegrid.json")):
                return prefix
        fail("no Trellis database found (set TRELLIS_DB)")

    def fixed_conns(self, x, y):
        """Fixed connections of the MIB tile at column x, row y."""
        name = [tile for tile in self.tiles if tile.startswith("MIB_R%dC%d:" % (y, x))]
        if len(name) != 1:
            return None
        kind = name[0].split(":")[1]
        if kind not in self.fixed:
            conns = set()
            with open(os.path.join(self.database, "ECP5", "tiledata", kind, "bits.db")) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 3 and words[0] == ".fixed_conn":
                        conns.add((words[1], words[2]))
            self.fixed[kind] = conns
        return self.fixed[kind]

    def arc_in(self, x, y, test):
        return any(test(dst, src) for tile, arcs in self.arcs.items()
                   if tile.endswith("_R%dC%d" % (y, x)) for dst, src in arcs)


def pin_in_bitstream(bitstream, routing, pin, output):
    """None when the textcfg drives the net from (or into) this EBR pin
    through the pin's fixed connection in the Trellis database, else why not."""
    triples = routing.split(";")
    wires = triples[0::3]
    pips = [parse_pip(text) if text else None for text in triples[1::3]]
    pin_wire = "J%s_EBR" % pin
    for wire, pip in zip(wires, pips):
        if pip is None:
            continue
        source, sink = pip
        if output and source[2] == pin_wire:
            ebr, cib = source, sink
            fixed = (relative(cib[0] - ebr[0], cib[1] - ebr[1], cib[2]), pin_wire)
        elif not output and sink[2] == pin_wire:
            ebr, cib = sink, source
            fixed = (pin_wire, relative(cib[0] - ebr[0], cib[1] - ebr[1], cib[2]))
        else:
            continue
        conns = bitstream.fixed_conns(ebr[0], ebr[1])
        if conns is None or fixed not in conns:
            return "no fixed connection %s %s in the MIB tile at X%d/Y%d" % (fixed + ebr[:2])
        if output:
            found = bitstream.arc_in(cib[0], cib[1], lambda dst, src: src == cib[2])
        else:
            found = bitstream.arc_in(cib[0], cib[1], lambda dst, src: dst == cib[2])
        if not found:
            return "no arc %s %s in the tiles at X%d/Y%d" % ("from" if output else "into", cib[2], cib[0], cib[1])
        return None
    return "its routing does not pass %s" % pin_wire


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
    return names


def check(folder):
    with open(os.path.join(folder, "routed.json")) as handle:
        module = list(json.load(handle)["modules"].values())[0]
    # nextpnr keeps one name of a net, which may be one that Yosys made up,
    # so the names that Yosys gave the same net are looked up as well
    with open(os.path.join(folder, "synth.json")) as handle:
        synthesized = json.load(handle)["modules"]["ebr_halves_top"]
    aliases = {}
    for bit, group in bit_names(synthesized).items():
        for name in group:
            aliases.setdefault(name, set()).update(group)
    names = {bit: set().union(*(aliases.get(name, {name}) for name in group))
             for bit, group in bit_names(module).items()}
    routing = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if "ROUTING" in net.get("attributes", {}):
                routing[bit] = net["attributes"]["ROUTING"]
    bitstream = Bitstream(folder)

    problems = []
    seen = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "DP16KD":
            continue
        width = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2)
        expected = expected_cell(name)
        if width != 36 or expected is None:
            problems.append("%s: unexpected EBR of width %d" % (name, width))
            continue
        write_bus, read_bus, base, order = expected
        seen.append(name)
        counts = {"write": 0, "read": 0, "bitstream": 0}
        for side, bus, letters in (("write", write_bus, ("DIA", "DIB")), ("read", read_bus, ("DOA", "DOB"))):
            for half, letter in enumerate(letters):
                for index in range(18):
                    pin = "%s%d" % (letter, index)
                    bits = cell["connections"].get(pin, [])
                    if len(bits) != 1 or not isinstance(bits[0], int):
                        continue
                    found = [re.match(r"%s\[(\d+)\]$" % bus, text) for text in names.get(bits[0], [])]
                    found = sorted(int(match.group(1)) for match in found if match)
                    if not found:
                        continue
                    swapped = side == "read" and order == "lowered"
                    want = base + index + 18 * (half ^ swapped)
                    counts[side] += 1
                    if found[0] != want:
                        problems.append("%s: %s carries %s[%d], the %s order puts %s[%d] there"
                                        % (name, pin, bus, found[0], order, bus, want))
                    if bits[0] not in routing:
                        problems.append("%s: the net on %s has no routing" % (name, pin))
                        continue
                    reason = pin_in_bitstream(bitstream, routing[bits[0]], pin, side == "read")
                    if reason:
                        problems.append("%s: %s in the textcfg: %s" % (name, pin, reason))
                    else:
                        counts["bitstream"] += 1
        location = cell["attributes"].get("NEXTPNR_BEL", "?")
        print("  %-24s %-14s %2d write and %2d read pins checked against the %s order, %2d found in the textcfg"
              % (name, location, counts["write"], counts["read"], order, counts["bitstream"]))
        if counts["read"] < 2 or counts["write"] < 2:
            problems.append("%s: fewer than two named data pins on a side" % name)

    wanted = ["u_pd"] + ["u_rx.g_tile[%d].u_tile" % tile for tile in range(4)]
    for name in wanted:
        if name not in seen:
            problems.append("EBR %s missing from the routed design" % name)
    if not any(name.startswith("u_tx.") for name in seen):
        problems.append("no EBR of the TX FIFO in the routed design")
    modes = [mode for mode in bitstream.modes.values()
             if mode.get("MODE") == "PDPW16KD" and mode.get("PDPW16KD.DATA_WIDTH_R") == "36"]
    print("  textcfg: %d EBR in MODE PDPW16KD with DATA_WIDTH_R 36" % len(modes))
    if len(modes) != len(seen):
        problems.append("%d EBR set to 36-bit PDPW16KD mode in the textcfg, %d in the design"
                        % (len(modes), len(seen)))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flow", "ebr_halves"))
    parser.add_argument("--rx-ram", default=os.path.join(ROOT, "rtl", "rx", "atw_rx_fifo_ram.v"))
    parser.add_argument("--fifo", default=os.path.join(ROOT, "rtl", "common", "atw_async_fifo.v"))
    args = parser.parse_args()

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            fail("tool %s not found" % tool)
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    implement(folder, os.path.abspath(args.rx_ram), os.path.abspath(args.fifo))
    problems = check(folder)
    for problem in problems[:20]:
        print("  FAIL " + problem)
    if len(problems) > 20:
        print("  ... %d more" % (len(problems) - 20))
    print("%-6s ebr_halves" % ("PASS" if not problems else "FAIL"))
    print("ebr halves: %d passed, %d failed" % (int(not problems), int(bool(problems))))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
