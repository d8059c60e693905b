#!/usr/bin/env python3
# =============================================================================
#  pin_check.py   Check the LPF against the package and pin plan
# =============================================================================
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# -----------------------------------------------------------------------------
#  Pin plan
# -----------------------------------------------------------------------------
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}
CONFIG_BANK_VCCIO = {8: "3.3"}
IO_TYPE_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}

PHY_BANK = {0: 7, 1: 7, 2: 6, 3: 6, 4: 2, 5: 2, 6: 3, 7: 3}
MDIO_BANK = {0: 7, 1: 2}

CLOCK_FUNCTION = {
    "ref_clk_25": "ULC_GPLL1T_IN",
    "fx3_pclk": "URC_GPLL1T_IN",
}
for port in range(8):
    CLOCK_FUNCTION["rgmii_rxc[%d]" % port] = "PCLKT%d_%d" % (PHY_BANK[port], port % 2)

CLOCK_MHZ = {"ref_clk_25": 25.0, "fx3_pclk": 100.0}
for port in range(8):
    CLOCK_MHZ["rgmii_rxc[%d]" % port] = 125.0

DRIVE_VALUES = {"4", "8", "12", "16"}
SLEW_VALUES = {"FAST", "SLOW"}
PULL_VALUES = {"UP", "DOWN", "NONE", "KEEPER"}


def planned_banks(name, index):
    """Banks a top-level port bit may use under the pin plan."""
    if name in ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_txc", "rgmii_tx_ctl"):
        return {PHY_BANK[index]}
    if name in ("rgmii_rxd", "rgmii_txd"):
        return {PHY_BANK[index // 4]}
    if name in ("mdc", "mdio"):
        return {MDIO_BANK[index]}
    if name == "phy_reset_n":
        return {PHY_BANK[index]}
    if name in ("ref_clk_25", "pps_in"):
        return {0}
    if name.startswith("fx3_"):
        return {0, 1}
    return None


def rgmii_group(bit):
    match = re.fullmatch(r"rgmii_(rxc|rx_ctl|txc|tx_ctl|rxd|txd)\[(\d+)\]", bit)
    if not match:
        return None
    index = int(match.group(2))
    return index // 4 if match.group(1) in ("rxd", "txd") else index


# -----------------------------------------------------------------------------
#  Readers
# -----------------------------------------------------------------------------
class CheckError(Exception):
    pass


def read_ports(path):
    """Return {bit name: direction} from the module header of the top level."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read top level %s: %s" % (path, error))
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+atwater_top\s*\((.*?)\)\s*;", text, flags=re.S)
    if not match:
        raise CheckError("no module atwater_top port list in %s" % path)

    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")
    for item in match.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        decl = pattern.fullmatch(item)
        if not decl:
            raise CheckError("cannot parse port declaration '%s' in %s" % (item, path))
        direction, msb, lsb, name = decl.groups()
        if msb is None:
            ports[name] = direction
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, index)] = direction
    return ports


def read_iodb(path):
    """Return {pin: (bank, function)} for the package."""
    try:
        database = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError("cannot read Trellis I/O database %s: %s" % (path, error))
    try:
        meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        pins = {}
        for pin, site in database["packages"][PACKAGE].items():
            info = meta[(site["row"], site["col"], site["pio"])]
            pins[pin] = (info["bank"], info.get("function", ""))
    except KeyError as error:
        raise CheckError("unexpected layout of %s (missing %s)" % (path, error))
    return pins


def strip_quotes(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def read_lpf(path):
    """Return a list of (line, kind, fields) statements. Raise on any unparsed text."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError("cannot read LPF %s: %s" % (path, error))

    statements = []
    faults = []
    pending = ""
    pending_line = 0
    for number, line in enumerate(lines, 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            pending_line = number
        pending += " " + line
        while ";" in pending:
            command, pending = pending.split(";", 1)
            parsed = parse_statement(command.split())
            if parsed is None:
                faults.append("%s:%d: cannot parse '%s;'" % (path, pending_line, command.strip()))
            else:
                statements.append((pending_line,) + parsed)
            pending_line = number
    if pending.strip():
        faults.append("%s:%d: statement without ';': '%s'" % (path, pending_line, pending.strip()))
    return statements, faults


def parse_statement(words):
    if len(words) == 5 and words[0] == "LOCATE" and words[1] == "COMP" and words[3] == "SITE":
        return ("LOCATE", strip_quotes(words[2]), strip_quotes(words[4]))
    if len(words) >= 4 and words[0] == "IOBUF" and words[1] == "PORT":
        attrs = {}
        for setting in words[3:]:
            if setting.count("=") != 1:
                return None
            key, value = setting.split("=")
            if key in attrs:
                return None
            attrs[key] = value
        return ("IOBUF", strip_quotes(words[2]), attrs)
    if len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET"):
        scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
        try:
            value = float(words[3])
        except ValueError:
            return None
        if scale is None:
            return None
        return ("FREQUENCY_" + words[1], strip_quotes(words[2]), value * scale)
    return None


# -----------------------------------------------------------------------------
#  Checks
# -----------------------------------------------------------------------------
def check(ports, pins, statements):
    faults = []
    locate = {}
    iobuf = {}
    frequency = {}

    # one statement of each kind per port bit
    for line, kind, name, value in statements:
        if kind == "FREQUENCY_NET":
            faults.append("line %d: FREQUENCY NET '%s' is not used in this design, "
                          "PLL outputs are derived by nextpnr" % (line, name))
            continue
        if name not in ports:
            faults.append("line %d: '%s' is not a port bit of atwater_top" % (line, name))
            continue
        table = {"LOCATE": locate, "IOBUF": iobuf, "FREQUENCY_PORT": frequency}[kind]
        if name in table:
            faults.append("line %d: second %s for '%s'" % (line, kind.replace("_", " "), name))
            continue
        table[name] = (line, value)

    for name in sorted(ports, key=natural_key):
        if name not in locate:
            faults.append("'%s' has no LOCATE" % name)
        if name not in iobuf:
            faults.append("'%s' has no IOBUF" % name)

    # pins exist and are used once
    owner = {}
    for name, (line, pin) in sorted(locate.items(), key=lambda item: item[1][0]):
        if pin not in pins:
            faults.append("line %d: '%s' on pin %s, which is not a user I/O of %s %s"
                          % (line, name, pin, DEVICE, PACKAGE))
            continue
        if pin in owner:
            faults.append("line %d: pin %s used twice ('%s' and '%s')" % (line, pin, owner[pin], name))
        else:
            owner[pin] = name

    # I/O standard and attributes
    bank_types = {}
    for name, (line, attrs) in iobuf.items():
        io_type = attrs.get("IO_TYPE")
        if io_type not in IO_TYPE_VCCIO:
            faults.append("line %d: '%s' IO_TYPE %s is not LVCMOS25 or LVCMOS33" % (line, name, io_type))
            continue
        unknown = set(attrs) - {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE"}
        if unknown:
            faults.append("line %d: '%s' has unknown attribute %s" % (line, name, ", ".join(sorted(unknown))))
        if "DRIVE" in attrs and (io_type != "LVCMOS33" or attrs["DRIVE"] not in DRIVE_VALUES):
            faults.append("line %d: '%s' DRIVE=%s is not supported on %s by Trellis"
                          % (line, name, attrs["DRIVE"], io_type))
        if "SLEWRATE" in attrs and attrs["SLEWRATE"] not in SLEW_VALUES:
            faults.append("line %d: '%s' SLEWRATE=%s is not FAST or SLOW" % (line, name, attrs["SLEWRATE"]))
        if "PULLMODE" in attrs and attrs["PULLMODE"] not in PULL_VALUES:
            faults.append("line %d: '%s' PULLMODE=%s is unknown" % (line, name, attrs["PULLMODE"]))
        if ports.get(name) == "input" and ("DRIVE" in attrs or "SLEWRATE" in attrs):
            faults.append("line %d: input '%s' has an output setting" % (line, name))
        if ports.get(name) in ("output", "inout") and "SLEWRATE" not in attrs:
            faults.append("line %d: output '%s' has no SLEWRATE" % (line, name))
        if name in locate and locate[name][1] in pins:
            bank = pins[locate[name][1]][0]
            bank_types.setdefault(bank, {}).setdefault(IO_TYPE_VCCIO[io_type], []).append(name)

    for bank, voltages in sorted(bank_types.items()):
        if bank not in BANK_VCCIO:
            faults.append("bank %d is not in the plan but holds %s"
                          % (bank, ", ".join(sorted(sum(voltages.values(), []), key=natural_key))))
            continue
        if len(voltages) > 1:
            faults.append("bank %d mixes VCCIO %s" % (bank, " and ".join(sorted(voltages))))
        for voltage, names in voltages.items():
            if voltage != BANK_VCCIO[bank]:
                faults.append("bank %d is %s V in the plan, but %s V is used by %s"
                              % (bank, BANK_VCCIO[bank], voltage, ", ".join(sorted(names, key=natural_key))))

    # banks of the plan
    groups = {}
    for name, (line, pin) in locate.items():
        if pin not in pins:
            continue
        bank, function = pins[pin]
        base, index = split_bit(name)
        allowed = planned_banks(base, index)
        if allowed is None:
            faults.append("line %d: '%s' has no place in the pin plan" % (line, name))
        elif bank not in allowed:
            faults.append("line %d: '%s' on pin %s in bank %d, the plan puts it in bank %s"
                          % (line, name, pin, bank, " or ".join(str(b) for b in sorted(allowed))))
        group = rgmii_group(name)
        if group is not None:
            groups.setdefault(group, set()).add(bank)

    for group, banks in sorted(groups.items()):
        if len(banks) > 1:
            faults.append("RGMII port %d is split over banks %s"
                          % (group, ", ".join(str(b) for b in sorted(banks))))

    # clock pins and their frequencies
    used_pins = set(owner)
    for name, function in sorted(CLOCK_FUNCTION.items()):
        if name not in ports:
            faults.append("clock input '%s' is missing from atwater_top" % name)
            continue
        if name in locate and locate[name][1] in pins:
            line, pin = locate[name]
            found = pins[pin][1]
            if found != function:
                faults.append("line %d: clock input '%s' on pin %s (%s), the plan needs %s"
                              % (line, name, pin, found or "no clock function", function))
            complement = complement_pin(pins, pin)
            if complement in used_pins:
                faults.append("pin %s, the complement of clock input '%s', is used by '%s'"
                              % (complement, name, owner[complement]))
        if name not in frequency:
            faults.append("clock input '%s' has no FREQUENCY PORT" % name)
        elif abs(frequency[name][1] - CLOCK_MHZ[name]) > 1e-6:
            faults.append("line %d: clock input '%s' at %g MHz, the plan has %g MHz"
                          % (frequency[name][0], name, frequency[name][1], CLOCK_MHZ[name]))
    for name, (line, value) in frequency.items():
        if name not in CLOCK_FUNCTION:
            faults.append("line %d: FREQUENCY on '%s', which is not a clock input" % (line, name))

    return faults, locate, iobuf


def complement_pin(pins, pin):
    function = pins[pin][1]
    if not function:
        return None
    other = function.replace("PCLKT", "PCLKC", 1) if function.startswith("PCLKT") else \
        re.sub(r"GPLL(\d)T_IN", r"GPLL\1C_IN", function)
    if other == function:
        return None
    for candidate, (bank, candidate_function) in pins.items():
        if candidate_function == other:
            return candidate
    return None


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def natural_key(name):
    base, index = split_bit(name)
    return (base, index)


# -----------------------------------------------------------------------------
#  Pin tables for the documentation
# -----------------------------------------------------------------------------
TABLE_BEGIN = ".. begin generated pin tables"
TABLE_END = ".. end generated pin tables"


def pin_tables(ports, pins, locate, iobuf):
    banks = {}
    for bank, _ in pins.values():
        banks[bank] = banks.get(bank, 0) + 1
    used = {}
    for name, (line, pin) in locate.items():
        used[pins[pin][0]] = used.get(pins[pin][0], 0) + 1

    out = [TABLE_BEGIN,
           ".. Generated by scripts/pin_check.py --rst from constr/atwater.lpf, do not edit by hand.",
           "", "The LPF uses the banks as follows.", ""]
    rule = "======  =====  ====  ========="
    out += [rule, "Bank    VCCIO  Used  Available", rule]
    for bank in sorted(banks):
        out.append("%-6s  %-5s  %-4d  %d" % (bank, BANK_VCCIO.get(bank, CONFIG_BANK_VCCIO.get(bank, "-")), used.get(bank, 0), banks[bank]))
    out.append("%-6s  %-5s  %-4d  %d" % ("Total", "", sum(used.values()), sum(banks.values())))
    out += [rule, ""]

    out += ["Every top-level port bit is placed as follows.", ""]
    rule = "=================  ====  ====  ===============  ========  =============================="
    out += [rule, "Port               Pin   Bank  Function         Standard  Settings", rule]
    for name in sorted(ports, key=lambda n: (pins[locate[n][1]][0], natural_key(n))):
        pin = locate[name][1]
        bank, function = pins[pin]
        attrs = dict(iobuf[name][1])
        io_type = attrs.pop("IO_TYPE")
        settings = " ".join("%s=%s" % item for item in sorted(attrs.items())) or "-"
        out.append("%-17s  %-4s  %-4d  %-15s  %-8s  %s" % (name, pin, bank, function or "-", io_type, settings))
    out += [rule, "", TABLE_END]
    return "\n".join(out)


def update_document(path, tables, write):
    """Replace the generated part of a document. Return True when it was current."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if text.count(TABLE_BEGIN) != 1 or text.count(TABLE_END) != 1:
        raise CheckError("%s needs exactly one '%s' and one '%s' line" % (path, TABLE_BEGIN, TABLE_END))
    head, rest = text.split(TABLE_BEGIN)
    tail = rest.split(TABLE_END)[1]
    updated = head + tables + tail
    if write and updated != text:
        with open(path, "w") as handle:
            handle.write(updated)
    return updated == text


# -----------------------------------------------------------------------------
#  Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the ECP5 package and the pin plan.")
    parser.add_argument("lpf_path", nargs="?", metavar="LPF")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constr", "atwater.lpf"))
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "top", "atwater_top.v"))
    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    parser.add_argument("--iodb", default=os.path.join(database, "ECP5", DEVICE, "iodb.json"))
    parser.add_argument("--rst", help="refresh the generated pin tables in this document")
    parser.add_argument("--rst-check", help="fail if the generated pin tables in this document are stale")
    args = parser.parse_args()
    if args.lpf_path:
        args.lpf = args.lpf_path

    try:
        ports = read_ports(args.top)
        pins = read_iodb(args.iodb)
        statements, faults = read_lpf(args.lpf)
    except CheckError as error:
        print("pin_check: FAIL: %s" % error)
        return 2

    more, locate, iobuf = check(ports, pins, statements)
    faults += more
    if faults:
        for fault in faults:
            print("pin_check: %s" % fault)
        print("pin_check: FAIL: %d fault(s) in %s" % (len(faults), args.lpf))
        return 1

    tables = pin_tables(ports, pins, locate, iobuf)
    try:
        if args.rst:
            update_document(args.rst, tables, write=True)
        if args.rst_check and not update_document(args.rst_check, tables, write=False):
            print("pin_check: FAIL: the pin tables in %s are stale, run pin_check.py --rst %s"
                  % (args.rst_check, args.rst_check))
            return 1
    except CheckError as error:
        print("pin_check: FAIL: %s" % error)
        return 2
    print("pin_check: PASS: %d port bits on %d pins, %s" % (len(ports), len(locate), args.lpf))
    return 0


if __name__ == "__main__":
    sys.exit(main())
