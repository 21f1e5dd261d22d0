#!/usr/bin/env python3
"""Feed points of the top's supply rails on its M9 straps, as TOML lines for the sign-off configuration.

The SoC feeds each rail through bumps about 50 um apart. Every other M9 strap of a rail (43.2 um apart)
takes a feed point every 50 um of its length, starting 25 um from its lower end.
"""
import argparse
import re
import sys


def straps(def_text, net, layer):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", def_text, re.S)
    if not section:
        sys.exit("no SPECIALNETS section")
    found = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        if name != net:
            continue
        for match in re.finditer(r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)" % layer, block):
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if x0 != x1:
                continue
            low, high = found.get(x0, (y0, y1))
            found[x0] = (min(low, y0, y1), max(high, y0, y1))
    return [(x / units, low / units, high / units) for x, (low, high) in sorted(found.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--every", type=int, default=2, help="one strap in this many")
    parser.add_argument("--step", type=float, default=50.0)
    args = parser.parse_args()
    text = open(args.def_file).read()
    for net in ("VDD", "VSS"):
        found = straps(text, net, args.layer)
        if not found:
            sys.exit("no %s straps of %s" % (args.layer, net))
        points = []
        for x, low, high in found[::args.every]:
            y = low + args.step / 2
            while y < high:
                points.append('["%s", %.3f, %.3f]' % (args.layer, x, y))
                y += args.step
        print("sources.%s = [" % net)
        for start in range(0, len(points), 8):
            print("  " + ", ".join(points[start:start + 8]) + ",")
        print("]")
        print("# %s: %d straps, %d feed points" % (net, len(found), len(points)), file=sys.stderr)


if __name__ == "__main__":
    main()
