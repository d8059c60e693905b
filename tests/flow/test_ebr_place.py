# =============================================================================
#  test_ebr_place.py   RX FIFO EBR placement on a small design
# =============================================================================
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
LINE = re.compile(r"ebr_place: port (\d) RX FIFO EBR (\S+) at X(\d+)/Y(\d+)/EBR\d, (\d+) tiles")


def synthesize(folder, *defines):
    netlist = os.path.join(folder, "ebr_place.json")
    options = " ".join(f"-D{define}" for define in defines)
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {options} {os.path.join(CASES, 'ebr_place_top.v')}; "
                    f"synth_ecp5 -nowidelut -top ebr_place_top; write_json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def place(netlist, folder):
    return subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist,
                           "--lpf", os.path.join(ROOT, "constr", "atwater.lpf"),
                           "--placer", "heap", "--seed", "1", "--no-route",
                           "--pre-place", os.path.join(ROOT, "flow", "ebr_place.py")],
                          capture_output=True, text=True, cwd=folder)


def test_tiles_beside_pins(tmp_path):
    result = place(synthesize(str(tmp_path)), str(tmp_path))
    assert result.returncode == 0, result.stderr[-2000:]
    placed = [LINE.match(line).groups() for line in result.stdout.splitlines() if LINE.match(line)]
    assert len(placed) == 32
    for port in range(8):
        tiles = [(int(x), int(y)) for number, _, x, y, _ in placed if int(number) == port]
        assert len(tiles) == 4
        assert len({y for _, y in tiles}) == 1, f"port {port} spans rows {tiles}"
        # ports 0 to 3 have their pins on the left edge, 4 to 7 on the right
        assert all((x < 64) == (port < 4) for x, _ in tiles), f"port {port} at {tiles}"
    assert len({(x, y) for _, _, x, y, _ in placed}) == 32


def test_port_without_four_tiles(tmp_path):
    result = place(synthesize(str(tmp_path), "EBR_PLACE_NARROW"), str(tmp_path))
    assert result.returncode != 0
    assert "ebr_place: port 0 has 3 EBRs" in result.stdout + result.stderr
