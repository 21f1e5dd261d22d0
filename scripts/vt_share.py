#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_netlist(path):
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s", line)
            if match and not match.group(1).startswith(PHYSICAL):
                counts[NAMES[match.group(2)]] += 1
    return counts


def count_def(path):
    counts = Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\w+)_ASAP7_75t_(R|L|SL|SRAM)\s", line)
                if match and not match.group(1).startswith(PHYSICAL):
                    counts[NAMES[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Measures the share of SLVT cells in a netlist or a DEF, taps and fill left out.")
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        is_def = handle.read(4096).lstrip().startswith(("VERSION", "#", "DIVIDERCHAR", "DESIGN"))
    counts = count_def(arguments.design) if is_def else count_netlist(arguments.design)
    total = sum(counts.values())
    if total == 0:
        print("FAIL: %s holds no standard cells" % arguments.design)
        return 1
    share = 100.0 * counts["SLVT"] / total
    flavours = ", ".join("%s %d" % (name, counts[name]) for name in ("LVT", "SLVT", "RVT", "SRAM") if counts[name])
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print("%s: SLVT %.1f%% of %d cells (%s), limit %.0f%%" % (verdict, share, total, flavours, arguments.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
