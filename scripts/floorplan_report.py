#!/usr/bin/env python3
# =============================================================================
#  floorplan_report.py   Placement by unit, as a picture and tables
# =============================================================================
"""Usage: floorplan_report.py PLACEMENT [--log NEXTPNR_LOG] [--png OUT]
                             [--rst DOC --source TEXT] [--keep BLOCK]

PLACEMENT is the cell and bel list of flow/place_dump.py (.txt) or the
design that nextpnr writes with --write (.json). Every cell is given the
top-level unit that its name begins with, as synthesis left it. --png draws
the device with one colour per unit, and --rst rewrites the generated blocks
of DOC (units, ports, globals, resets) from the placement, the LPF, the
nextpnr log and the files written beside it, leaving each block that --keep
names as it is. Fails on a line it cannot read, a bel or unit it does not
know, or a missing block."""
import argparse
import json
import math
import os
import re
import statistics
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_check import CheckError, read_lpf  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
PACKAGE = "CABGA381"
DEVICE_LUTS = 83640
DEVICE_FFS = 83640
DEVICE_EBRS = 208
SHARE = 0.90
SCALE = 6

# -----------------------------------------------------------------------------
#  Units, in table order
# -----------------------------------------------------------------------------
UNITS = [
    ("u_rx",        "receive path",             "blue",        (31, 119, 180)),
    ("u_lookup",    "lookup",                   "green",       (44, 160, 44)),
    ("u_buffer",    "shared buffer",            "red",         (214, 39, 40)),
    ("u_egress",    "egress path",              "orange",      (255, 127, 14)),
    ("u_tel_stage", "capture and staging",      "cyan",        (23, 190, 207)),
    ("u_digest",    "digest",                   "olive",       (188, 189, 34)),
    ("u_report",    "report builder",           "pink",        (227, 119, 194)),
    ("u_bridge",    "bridge port",              "purple",      (148, 103, 189)),
    ("u_regs",      "registers and statistics", "brown",       (140, 86, 75)),
    ("u_time",      "time",                     "navy",        (0, 0, 128)),
    ("u_mdio",      "MDIO",                     "lime",        (0, 230, 0)),
    ("u_resets",    "resets",                   "maroon",      (128, 0, 0)),
    ("u_clocks",    "PLLs",                     "dark grey",   (64, 64, 64)),
    ("top",         "top level",                "grey",        (160, 160, 160)),
]
COLOURS = {unit: rgb for unit, _, _, rgb in UNITS}
UNATTRIBUTED = "unattributed"
COPY = re.compile(r"\$region\d+$")
LOADS = {"clock": "clock pins only", "fabric": "fabric pins too"}

BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)$")
KINDS = [
    (re.compile(r"SLICE[A-D]\.K[01]$"), "lut"),
    (re.compile(r"SLICE[A-D]\.FF[01]$"), "ff"),
    (re.compile(r"SLICE[A-D]\.RAMW$"), "ramw"),
    (re.compile(r"EBR\d$"), "ebr"),
    (re.compile(r"PIO[A-D]$"), "io"),
    (re.compile(r"S?IOLOGIC[A-D]$"), "iologic"),
    (re.compile(r"[LRTB]DCC\d+$"), "dcc"),
    (re.compile(r"EHXPLL_(UL|UR|LL|LR)$"), "pll"),
]
LOGIC = ("lut", "ff", "ramw", "ebr")


def fail(text):
    sys.exit(f"floorplan_report: {text}")


# -----------------------------------------------------------------------------
#  Placement
# -----------------------------------------------------------------------------
def read_placement(path):
    """[(cell, x, y, site)] from a place_dump list or a --write JSON."""
    placed = []
    if path.endswith(".json"):
        try:
            with open(path) as handle:
                design = json.load(handle)
            cells = next(iter(design["modules"].values()))["cells"]
        except (OSError, ValueError, KeyError, StopIteration) as error:
            fail(f"cannot read {path}: {error}")
        for name, cell in cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = BEL.match(bel)
            if match:
                placed.append((name, int(match.group(1)), int(match.group(2)), match.group(3)))
    else:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            match = BEL.match(fields[1]) if len(fields) == 2 else None
            if not match:
                fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
            placed.append((fields[0], int(match.group(1)), int(match.group(2)), match.group(3)))
    if not placed:
        fail(f"no placed cell in {path}")
    return placed


def kind_of(site):
    for pattern, kind in KINDS:
        if pattern.match(site):
            return kind
    return None


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    if name.startswith("$"):
        return None
    return "top"


def slice_index(site):
    return "ABCD".index(site[5])


# nextpnr adds its own feed-in and feed-out carry cells ($nextpnr_CCU2C_N),
# which carry no hierarchy. A chain runs through slices A to D of a tile and
# on into the next tile to the right, so each such cell takes the unit of
# the nearest named carry cell along its row.
def attribute_carries(cells):
    carries = {}
    for cell in cells:
        if cell["kind"] == "lut" and "$CCU2_COMB" in cell["name"]:
            carries.setdefault((cell["y"], 4 * cell["x"] + slice_index(cell["site"])), []).append(cell)

    def named(position):
        units = {c["unit"] for c in carries.get(position, []) if c["unit"] is not None}
        return units.pop() if len(units) == 1 else None

    for (y, position), group in carries.items():
        for cell in group:
            if cell["unit"] is not None or not cell["name"].startswith("$nextpnr_CCU2C"):
                continue
            for step in (-1, 1):
                probe = position + step
                while (y, probe) in carries:
                    unit = named((y, probe))
                    if unit:
                        cell["unit"] = unit
                        break
                    probe += step
                if cell["unit"]:
                    break


def classify(placed):
    known = {unit for unit, _, _, _ in UNITS}
    cells = []
    unknown_sites = Counter()
    unknown_units = Counter()
    for name, x, y, site in placed:
        kind = kind_of(site)
        if kind is None:
            unknown_sites[re.sub(r"\d+$", "", site)] += 1
            continue
        unit = unit_of(name)
        if unit is not None and unit not in known:
            unknown_units[unit] += 1
        cells.append({"name": name, "x": x, "y": y, "site": site, "kind": kind, "unit": unit})
    if unknown_sites:
        fail(f"bels of unknown kind: {dict(unknown_sites)}")
    if unknown_units:
        fail(f"top-level units without a colour: {dict(unknown_units)}")
    attribute_carries(cells)
    for cell in cells:
        if cell["unit"] is None:
            cell["unit"] = UNATTRIBUTED
    return cells


# -----------------------------------------------------------------------------
#  Regions
# -----------------------------------------------------------------------------
def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def share_box(points, width, height, share=SHARE):
    """Smallest box, by area in tiles, that holds at least share of points."""
    grid = numpy.zeros((width, height), dtype=numpy.int64)
    for x, y in points:
        grid[x, y] += 1
    target = math.ceil(share * len(points))
    columns = numpy.vstack([numpy.zeros((1, height), dtype=numpy.int64), numpy.cumsum(grid, axis=0)])
    x_low, y_low, x_high, y_high = bounding_box(points)
    best = None
    for x0 in range(x_low, x_high + 1):
        for x1 in range(x0, x_high + 1):
            rows = columns[x1 + 1] - columns[x0]
            running = numpy.concatenate(([0], numpy.cumsum(rows)))
            if running[-1] < target:
                continue
            ends = numpy.searchsorted(running, running[:-1] + target, side="left")
            valid = ends <= height
            if not valid.any():
                continue
            spans = numpy.where(valid, ends - numpy.arange(height), height + 1)
            y0 = int(numpy.argmin(spans))
            area = (x1 - x0 + 1) * int(spans[y0])
            if best is None or area < best[0]:
                best = (area, (x0, y0, x1, y0 + int(spans[y0]) - 1))
    return best[1]


def median_text(points):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    return f"X{xs[len(xs) // 2]} Y{ys[len(ys) // 2]}"


def box_text(box):
    x0, y0, x1, y1 = box
    return f"X{x0}-{x1} Y{y0}-{y1}"


# -----------------------------------------------------------------------------
#  Pins
# -----------------------------------------------------------------------------
def read_sites(iodb_path):
    """{pin: (x, y, bank, pio)} for the package."""
    try:
        with open(iodb_path) as handle:
            database = json.load(handle)
        meta = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
        return {pin: (site["col"], site["row"], meta[(site["col"], site["row"], site["pio"])]["bank"],
                      site["pio"])
                for pin, site in database["packages"][PACKAGE].items()}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the Trellis I/O database {iodb_path}: {error}")


def read_locates(lpf_path):
    try:
        statements, faults = read_lpf(lpf_path)
    except CheckError as error:
        fail(str(error))
    if faults:
        fail("; ".join(faults))
    return {name: value for _, kind, name, value in statements if kind == "LOCATE"}


# -----------------------------------------------------------------------------
#  Globals
# -----------------------------------------------------------------------------
def read_globals(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    nets = re.findall(r"promoting clock net (\S+) to global network", text)
    if not nets:
        fail(f"no promoted global net in {log_path}")
    return nets


# flow/order_globals.py lets the DCCAs exchange what they carry, so a DCCA's
# name no longer tells its net. Its assignment, written beside the log, gives
# the cell, site and global of every net, and the log's routing lines must
# agree with it.
def read_global_order(log_path):
    path = os.path.join(os.path.dirname(os.path.abspath(log_path)), "global_order.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("order\tglobal\tloads\tnet\tDCCA cell\tsite"):
        fail(f"{path}: no header line")
    order = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {line!r}")
        order[fields[3]] = {"global": int(fields[1]), "loads": fields[2], "cell": fields[4], "site": fields[5]}
    routed = dict(re.findall(r"routing clock net (\S+) using global (\d+)", open(log_path).read()))
    for net, entry in order.items():
        if routed.get(net) != str(entry["global"]):
            fail(f"{net}: global {entry['global']} in {path}, {routed.get(net, 'none')} in the log")
    if set(routed) != set(order):
        fail(f"routed global nets {sorted(set(routed) - set(order))} are not in {path}")
    return order


# flow/reset_split.py moves every load of por_core, rst_core and rst_pkt from
# the global net onto the copies of its release flop (<flop>$region<k>) and
# writes the regions beside the log. A placement with copies but without the
# file, or with a copy off the site that the file gives, is refused, so that
# the global table never calls an emptied net loaded.
SPAN = re.compile(r"X(\d+)-(\d+) Y(\d+)-(\d+)$")
SPLIT_HEADER = "reset\tregion\tcopy\tsite\tloads\ttiles\tspan\treach (tiles)"


def read_reset_split(log_path, cells):
    path = os.path.join(os.path.dirname(os.path.abspath(log_path)), "reset_split.tsv")
    copies = {c["name"]: c for c in cells if COPY.search(c["name"])}
    if not os.path.exists(path):
        if copies:
            fail(f"{len(copies)} reset copies in the placement, but no {path}")
        return {}
    lines = open(path).read().splitlines()
    if not lines or lines[0] != SPLIT_HEADER:
        fail(f"{path}: no header line")
    split = defaultdict(list)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not all(fields[i].isdigit() for i in (1, 4, 5, 7)):
            fail(f"{path}: unparsed line {line!r}")
        reset, _, copy, site = fields[:4]
        cell = copies.pop(copy, None)
        if cell is None or cell["kind"] != "ff":
            fail(f"{path}: copy {copy} of {reset} is not a placed flip-flop")
        placed = f"X{cell['x']}/Y{cell['y']}/{cell['site']}"
        if placed != site:
            fail(f"{path}: copy {copy} of {reset} is at {placed} in the placement, {site} in the file")
        span = SPAN.match(fields[6])
        if not span:
            fail(f"{path}: unparsed span {fields[6]!r} of copy {copy}")
        split[reset].append({"copy": copy, "x": cell["x"], "y": cell["y"], "loads": int(fields[4]),
                             "tiles": int(fields[5]), "span": tuple(map(int, span.groups())),
                             "reach": int(fields[7])})
    if copies:
        fail(f"{path} has no region for the copies {sorted(copies)[:4]}")
    if not split:
        fail(f"{path}: no region")
    return dict(split)


def inside(region):
    x0, x1, y0, y1 = region["span"]
    return x0 <= region["x"] <= x1 and y0 <= region["y"] <= y1


# -----------------------------------------------------------------------------
#  Tables
# -----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def unit_table(cells, width, height):
    counts = defaultdict(Counter)
    points = defaultdict(list)
    for cell in cells:
        if cell["kind"] in LOGIC:
            counts[cell["unit"]][cell["kind"]] += 1
            points[cell["unit"]].append((cell["x"], cell["y"]))

    rows = []
    order = [(unit, label, colour) for unit, label, colour, _ in UNITS]
    if points.get(UNATTRIBUTED):
        order.append((UNATTRIBUTED, "no unit in the name", "white"))
    for unit, label, colour in order:
        if unit not in points:
            continue
        count = counts[unit]
        rows.append([unit if unit != "top" else "(top)", label, colour,
                     f"{count['lut']:,}", f"{count['ff']:,}", f"{count['ramw']:,}", f"{count['ebr']}",
                     median_text(points[unit]), box_text(bounding_box(points[unit])),
                     box_text(share_box(points[unit], width, height))])
    total = Counter()
    for count in counts.values():
        total.update(count)
    rows.append(["Total", "", "", f"{total['lut']:,}", f"{total['ff']:,}", f"{total['ramw']:,}",
                 f"{total['ebr']}", "", "", ""])
    rows.append(["Device", "", "", f"{DEVICE_LUTS:,}", f"{DEVICE_FFS:,}", "", f"{DEVICE_EBRS}", "", "", ""])
    header = ["Unit", "Function", "Colour", "LUT", "FF", "RAMW", "EBR", "Median", "Bounding box", "90 % box"]
    return rst_table(header, rows), total


def port_table(cells, locates, sites, width, height):
    rows = []
    for port in range(8):
        rx_pin = locates.get(f"rgmii_rxc[{port}]")
        tx_pin = locates.get(f"rgmii_txc[{port}]")
        if rx_pin not in sites or tx_pin not in sites:
            fail(f"port {port} has no RXC or TXC pin in the LPF and package")
        groups = {}
        for label, prefix in (("rx", f"u_rx.g_port[{port}]."), ("eg", f"u_egress.g_port[{port}].")):
            groups[label] = [(c["x"], c["y"]) for c in cells
                             if c["kind"] in LOGIC and c["name"].startswith(prefix)]
            if not groups[label]:
                fail(f"no placed cell named {prefix}*")
        gray = {(c["x"], c["y"]) for c in cells if c["kind"] == "ff"
                and c["name"].startswith(f"u_egress.g_port[{port}].u_port.u_mac.count_gray")}
        meta = {(c["x"], c["y"]) for c in cells if c["kind"] == "ff"
                and c["name"].startswith(f"u_egress.g_port[{port}].u_port.count_meta")}
        fifo = sorted(f"X{c['x']}/Y{c['y']}" for c in cells if c["kind"] == "ebr"
                      and c["name"].startswith(f"u_egress.g_port[{port}].u_port.u_fifo."))
        if len(gray) != 1 or len(meta) != 1 or not fifo:
            fail(f"port {port}: count flops in {len(gray)} and {len(meta)} tiles, {len(fifo)} TX FIFO EBR")
        (gx, gy), (mx, my) = gray.pop(), meta.pop()
        rx_x, rx_y, bank, _ = sites[rx_pin]
        tx_x, tx_y, _, _ = sites[tx_pin]
        rows.append([str(port), str(bank), f"{rx_pin} (X{rx_x}/Y{rx_y})", f"{tx_pin} (X{tx_x}/Y{tx_y})",
                     median_text(groups["rx"]), box_text(share_box(groups["rx"], width, height)),
                     median_text(groups["eg"]), box_text(share_box(groups["eg"], width, height)),
                     f"X{gx}/Y{gy}, X{mx}/Y{my}", ", ".join(fifo)])
    header = ["Port", "Bank", "RXC pin", "TXC pin", "Receive median", "Receive 90 % box",
              "Egress median", "Egress 90 % box",
              "Count flops", "TX FIFO EBR"]
    return rst_table(header, rows)


# An I/O cell that nextpnr made from a port takes the port's name ($tr_io),
# but an instantiated BB keeps its instance name, so the bidirectional pads
# are checked as a set against the sites that the named cells leave.
def check_pins(cells, locates, sites):
    """Every I/O cell on the pin that the LPF gives its port."""
    named = {}
    others = set()
    for cell in cells:
        if cell["kind"] == "io":
            where = (cell["x"], cell["y"], cell["site"])
            if cell["name"].endswith("$tr_io"):
                named[cell["name"][:-len("$tr_io")]] = where
            else:
                others.add(where)
    faults = []
    left = set()
    for port, pin in sorted(locates.items()):
        if pin not in sites:
            faults.append(f"{port}: {pin} is not a pin of {PACKAGE}")
            continue
        x, y, _, pio = sites[pin]
        site = (x, y, f"PIO{pio}")
        where = named.pop(port, None)
        if where is None:
            left.add(site)
        elif where != site:
            faults.append(f"{port}: placed at X{where[0]}/Y{where[1]}/{where[2]}, the LPF gives {pin}")
    faults += [f"{port}: placed without a LOCATE" for port in sorted(named)]
    if others != left:
        faults.append(f"{len(others - left)} pads off the LPF sites, {len(left - others)} LPF sites without a pad")
    if faults:
        fail("pins off their LPF sites: " + "; ".join(faults))
    return len(locates)


def global_table(cells, nets, order, split):
    dccs = {c["name"]: c for c in cells if c["kind"] == "dcc"}
    rows = []
    used = set()
    for net in nets:
        name = f"$glbnet${net}" if f"$glbnet${net}" in order else net
        if name not in order:
            fail(f"promoted net {net} has no global in the assignment")
        entry = order[name]
        if entry["cell"] not in dccs:
            fail(f"DCCA {entry['cell']} of {net} is not in the placement")
        cell = dccs[entry["cell"]]
        site = f"X{cell['x']}/Y{cell['y']}/{cell['site']}"
        if site != entry["site"]:
            fail(f"DCCA {entry['cell']} of {net} is at {site} in the placement, {entry['site']} in the assignment")
        used.add(entry["cell"])
        if entry["loads"] not in LOADS:
            fail(f"{net}: loads '{entry['loads']}' in the assignment, not one of {sorted(LOADS)}")
        loads = "none after the split" if net in split else LOADS[entry["loads"]]
        rows.append([f"``{net}``", str(entry["global"]), loads, f"``{entry['cell']}``", site])
    spare = sorted(set(dccs) - used)
    if spare:
        fail(f"DCC cells that drive no promoted net: {spare}")
    unpromoted = sorted(set(split) - set(nets))
    if unpromoted:
        fail(f"split resets that are not promoted global nets: {unpromoted}")
    rows.sort(key=lambda row: int(row[1]))
    return rst_table(["Net", "Global", "Loads", "DCCA cell", "Site"], rows)


def reset_table(split, order):
    """Copies, loads and reach of each split reset, min / median / max."""
    def spread(values):
        return " / ".join(f"{value:,g}" for value in (min(values), statistics.median(values), max(values)))

    rows = []
    for reset, regions in split.items():
        loaded = [region for region in regions if region["loads"]]
        if not loaded:
            fail(f"{reset}: no region with a load")
        global_net = order.get(reset, order.get(f"$glbnet${reset}"))
        rows.append([reset, str(global_net["global"]) if global_net else "-", str(len(regions)),
                     f"{sum(region['loads'] for region in regions):,}",
                     spread([region["loads"] for region in loaded]),
                     spread([region["tiles"] for region in loaded]),
                     spread([region["reach"] for region in loaded]),
                     str(sum(1 for region in loaded if not inside(region))),
                     str(len({(region["x"], region["y"]) for region in regions}))])
    header = ["Reset", "Global", "Copies", "Loads", "Loads per copy", "Tiles per region", "Reach (tiles)",
              "Outside span", "Copy tiles"]
    return rst_table(header, rows)


SEED_UNITS = ("u_rx", "u_lookup", "u_buffer", "u_egress", "u_tel_stage", "u_digest", "u_bridge")


def seed_table(seeds):
    """Median tile of the larger units on each listed seed."""
    rows = []
    for label, path in seeds:
        points = defaultdict(list)
        for cell in classify(read_placement(path)):
            if cell["kind"] in LOGIC:
                points[cell["unit"]].append((cell["x"], cell["y"]))
        rows.append([label] + [median_text(points[unit]) if points[unit] else "-" for unit in SEED_UNITS])
    return rst_table(["Seed"] + list(SEED_UNITS), rows)


def update_document(path, blocks, keep=()):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    present = set(re.findall(r"^\.\. begin generated (\S+)$", text, flags=re.M))
    if set(keep) - present:
        fail(f"{path} has no generated blocks {sorted(set(keep) - present)} to keep")
    if set(keep) & set(blocks):
        fail(f"this run fills the generated blocks {sorted(set(keep) & set(blocks))}, which --keep names")
    unfilled = present - set(blocks) - set(keep)
    if unfilled:
        fail(f"{path} has generated blocks that this run does not fill: {sorted(unfilled)}")
    for name, lines in blocks.items():
        begin = f".. begin generated {name}\n"
        end = f".. end generated {name}\n"
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            fail(f"{path} has no single generated block '{name}'")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n".join(lines) + "\n\n" + end + tail
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
#  Picture
# -----------------------------------------------------------------------------
def draw(cells, width, height, path):
    image = numpy.full((height * SCALE, width * SCALE, 3), 255, dtype=numpy.uint8)
    tiles = defaultdict(Counter)
    for cell in cells:
        if cell["kind"] in ("lut", "ff", "ramw"):
            tiles[(cell["x"], cell["y"])][cell["unit"]] += 1

    def fill(x, y, rgb, inset=1):
        image[y * SCALE + inset:(y + 1) * SCALE - inset, x * SCALE + inset:(x + 1) * SCALE - inset] = rgb

    def frame(x, y, rgb=(0, 0, 0)):
        top, left = y * SCALE, x * SCALE
        image[top, left:left + SCALE] = rgb
        image[top + SCALE - 1, left:left + SCALE] = rgb
        image[top:top + SCALE, left] = rgb
        image[top:top + SCALE, left + SCALE - 1] = rgb

    for (x, y), units in tiles.items():
        unit = units.most_common(1)[0][0]
        fill(x, y, COLOURS.get(unit, (255, 255, 255)))

    for cell in cells:
        x, y, kind = cell["x"], cell["y"], cell["kind"]
        if kind in ("ebr", "pll"):
            fill(x, y, COLOURS.get(cell["unit"], (255, 255, 255)), 0)
            frame(x, y)
        elif kind == "io":
            fill(x, y, (96, 96, 96), 2)
        elif kind == "dcc":
            fill(x, y, (0, 0, 0), 2)
        elif kind == "ff" and (".count_meta" in cell["name"] or ".count_gray" in cell["name"]):
            frame(x, y)
        elif kind == "ff" and COPY.search(cell["name"]):
            frame(x, y, COLOURS["u_resets"])

    image = numpy.vstack([image, legend(image.shape[1])])
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
    with open(path, "wb") as handle:
        handle.write(png(image.shape[1], image.shape[0], raw))


# -----------------------------------------------------------------------------
#  Legend
# -----------------------------------------------------------------------------
GLYPHS = {
    "A": (".#.", "#.#", "###", "#.#", "#.#"), "B": ("##.", "#.#", "##.", "#.#", "##."),
    "C": (".##", "#..", "#..", "#..", ".##"), "D": ("##.", "#.#", "#.#", "#.#", "##."),
    "E": ("###", "#..", "##.", "#..", "###"), "F": ("###", "#..", "##.", "#..", "#.."),
    "G": (".##", "#..", "#.#", "#.#", ".##"), "I": ("###", ".#.", ".#.", ".#.", "###"),
    "K": ("#.#", "#.#", "##.", "#.#", "#.#"), "L": ("#..", "#..", "#..", "#..", "###"),
    "M": ("#.#", "###", "###", "#.#", "#.#"), "O": (".#.", "#.#", "#.#", "#.#", ".#."),
    "P": ("##.", "#.#", "##.", "#..", "#.."), "R": ("##.", "#.#", "##.", "#.#", "#.#"),
    "S": (".##", "#..", ".#.", "..#", "##."), "T": ("###", ".#.", ".#.", ".#.", ".#."),
    "U": ("#.#", "#.#", "#.#", "#.#", "###"), "X": ("#.#", "#.#", ".#.", "#.#", "#.#"),
    "_": ("...", "...", "...", "...", "###"),
}
PIXEL = 2
ENTRY = 128


def legend(width):
    """Rows of colour swatches, each with its instance name."""
    per_row = max(1, width // ENTRY)
    rows = math.ceil(len(UNITS) / per_row)
    strip = numpy.full((rows * 16 + 6, width, 3), 255, dtype=numpy.uint8)
    for index, (unit, _, _, rgb) in enumerate(UNITS):
        top = 6 + (index // per_row) * 16
        left = 4 + (index % per_row) * ENTRY
        strip[top:top + 10, left:left + 10] = rgb
        cursor = left + 16
        for char in unit.upper():
            glyph = GLYPHS[char]
            for row in range(5):
                for column in range(3):
                    if glyph[row][column] == "#":
                        y, x = top + row * PIXEL, cursor + column * PIXEL
                        strip[y:y + PIXEL, x:x + PIXEL] = (0, 0, 0)
            cursor += 4 * PIXEL
    return strip


def png(width, height, raw):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
#  Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Placement by unit, as a picture and rst tables.")
    parser.add_argument("placement")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constr", "atwater.lpf"))
    parser.add_argument("--iodb", default=os.path.join(DATABASE, "ECP5", "LFE5U-85F", "iodb.json"))
    parser.add_argument("--log", help="nextpnr log of the same run, for the global nets")
    parser.add_argument("--png", help="write the placement picture here")
    parser.add_argument("--rst", help="rewrite the generated blocks of this document")
    parser.add_argument("--source", help="run, seed and commit named in the generated blocks")
    parser.add_argument("--seed", action="append", default=[], metavar="LABEL=PLACEMENT",
                        help="a seed for the table of unit medians, repeated for each seed")
    # A run with the resets on their global nets places no copies, so the
    # reset block of an earlier run can be kept under its own source line.
    parser.add_argument("--keep", action="append", default=[], metavar="BLOCK",
                        help="leave this generated block as it is, repeated for each block")
    args = parser.parse_args()
    if args.rst and not (args.log and args.source):
        fail("--rst needs --log and --source")

    cells = classify(read_placement(args.placement))
    width = max(c["x"] for c in cells) + 1
    height = max(c["y"] for c in cells) + 1

    units, total = unit_table(cells, width, height)
    print("\n".join(units))
    unattributed = sum(1 for c in cells if c["unit"] == UNATTRIBUTED and c["kind"] in LOGIC)
    print(f"floorplan_report: {len(cells)} placed cells, {total['lut']} LUT, {total['ff']} FF, "
          f"{total['ebr']} EBR, {unattributed} logic cells without a unit")

    if args.png:
        draw(cells, width, height, args.png)
        print(f"floorplan_report: {args.png} written, {os.path.getsize(args.png)} bytes")

    if args.rst:
        sites = read_sites(args.iodb)
        locates = read_locates(args.lpf)
        note = (f".. Generated by scripts/floorplan_report.py from the placement of {args.source}, "
                f"do not edit by hand.")
        print(f"floorplan_report: {check_pins(cells, locates, sites)} pins on their LPF sites")
        nets = read_globals(args.log)
        order = read_global_order(args.log)
        split = read_reset_split(args.log, cells)
        blocks = {
            "units": [note, ""] + units,
            "ports": [note, ""] + port_table(cells, locates, sites, width, height),
            "globals": [note, ""] + global_table(cells, nets, order, split),
        }
        if split:
            blocks["resets"] = [note, ""] + reset_table(split, order)
            print(f"floorplan_report: {sum(len(regions) for regions in split.values())} reset copies "
                  f"of {len(split)} resets on their sites")
        if args.seed:
            seeds = [item.split("=", 1) for item in args.seed]
            if any(len(item) != 2 for item in seeds):
                fail("--seed takes LABEL=PLACEMENT")
            blocks["seeds"] = [".. Generated by scripts/floorplan_report.py from the placement of each seed "
                               "listed, do not edit by hand.", ""] + seed_table(seeds)
        update_document(args.rst, blocks, args.keep)
        print(f"floorplan_report: {args.rst} updated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
