#!/usr/bin/env python3
# =============================================================================
#  iologic_check.py   Count bridge registers placed in IOLOGIC
# =============================================================================
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: iologic_check.py PNR.log EXPECTED_PINS")
    log_path, expected = sys.argv[1], int(sys.argv[2])
    with open(log_path) as handle:
        log = handle.read()

    if re.search(r"^ERROR", log, re.MULTILINE):
        print("FAIL nextpnr reported an error")
        sys.exit(1)

    # one IOLOGIC per pin, each holding the pin's input, output and T registers
    pins = set(re.findall(r"IOLOGIC component \S+ connected to PIO Bel (\S+)", log))
    used = 0
    for kind in ("IOLOGIC", "SIOLOGIC"):
        match = re.search(r"^Info:\s+%s:\s+(\d+)/" % kind, log, re.MULTILINE)
        if match is None:
            print("FAIL no %s line in the utilisation report" % kind)
            sys.exit(1)
        used += int(match.group(1))

    print("IOLOGIC cells used %d, pins with IOLOGIC %d, expected %d" % (used, len(pins), expected))
    ok = used == expected and len(pins) == expected
    print("PASS" if ok else "FAIL", "IOLOGIC packing")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
