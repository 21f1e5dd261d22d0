#!/usr/bin/env python3
import argparse
import glob
import os
import sys

LEVELS = ["spm_bank", "spm_map", "spm_top"]
PARTITIONS = ["spm_bank", "spm_map"]
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


class Unreadable(Exception):
    pass


# READERS
def read_lefs(paths):
    """Size and class of every macro, and size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable("no LEF %s" % path)
        name = None
        table = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    table = masters if words[0] == "MACRO" else sites
                    table[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and not table[name]["class"]:
                    table[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    table[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def read_def(path):
    """Die, rows and the master of every component."""
    if not os.path.isfile(path):
        raise Unreadable("no DEF %s" % path)
    design = {"units": None, "die": None, "rows": [], "masters": {}}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                                       "count_x": int(words[7]), "count_y": int(words[9]),
                                       "step_x": float(words[11]), "step_y": float(words[12])})
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                design["masters"][words[2]] = design["masters"].get(words[2], 0) + 1
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unreadable("%s has no units, die or rows" % path)
    design["die"] = [value / design["units"] for value in design["die"]]
    return design


# MEASURES
def measure(level, def_path, lef_paths):
    masters, sites = read_lefs(lef_paths)
    design = read_def(def_path)
    units = design["units"]

    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    row_area = 0.0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unreadable("%s: row site %s is in no LEF" % (def_path, row["site"]))
        width, height = sites[row["site"]]["size"]
        x = row["x"] / units
        y = row["y"] / units
        span_x = (row["count_x"] - 1) * row["step_x"] / units + width
        span_y = (row["count_y"] - 1) * row["step_y"] / units + height
        core = [min(core[0], x), min(core[1], y), max(core[2], x + span_x), max(core[3], y + span_y)]
        row_area += row["count_x"] * row["count_y"] * width * height

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    unknown = sorted(master for master in design["masters"] if master not in masters)
    if unknown:
        raise Unreadable("%s: %d masters are in no LEF: %s" % (def_path, len(unknown), " ".join(unknown[:5])))
    for master, count in design["masters"].items():
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE SPACER":
            counts["fill"] += count
            continue
        elif kind == "CORE WELLTAP":
            group = "taps"
        else:
            group = "cells"
        areas[group] += count * width * height
        counts[group] += count

    die = design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = areas["cells"] + areas["taps"]
    return {
        "level": level, "def": def_path,
        "die": (die[2] - die[0], die[3] - die[1]), "core": (core[2] - core[0], core[3] - core[1]),
        "core_area": core_area, "row_area": row_area, "areas": areas, "counts": counts,
        "with_macros": (cells + areas["macros"]) / core_area,
        "cells_only": cells / core_area,
        "cells_over_rows": cells / row_area,
    }


# TABLES
HEADER = ["Level", "Die (um)", "Core (um)", "Core area (um2)", "Standard cells", "Cell area (um2)",
          "Macros", "Macro area (um2)", "Cells and macros over core", "Cells over core", "Cells over rows"]


def row_of(result):
    return [result["level"],
            "%.2f x %.2f" % result["die"], "%.2f x %.2f" % result["core"],
            "{:,.0f}".format(result["core_area"]),
            "{:,}".format(result["counts"]["cells"] + result["counts"]["taps"]),
            "{:,.0f}".format(result["areas"]["cells"] + result["areas"]["taps"]),
            str(result["counts"]["macros"]), "{:,.0f}".format(result["areas"]["macros"]),
            "%.1f%%" % (100 * result["with_macros"]), "%.1f%%" % (100 * result["cells_only"]),
            "%.1f%%" % (100 * result["cells_over_rows"])]


def main():
    parser = argparse.ArgumentParser(description="Die, core and utilization of each level, from its final DEF.")
    parser.add_argument("levels", nargs="*", help="levels to measure (default: all)")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"), help="build folder")
    parser.add_argument("--def", dest="def_path", help="DEF to measure in place of the final one (one level)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF")
    parser.add_argument("--rst", help="also write the table as reStructuredText to this file")
    arguments = parser.parse_args()
    levels = arguments.levels or LEVELS
    if arguments.def_path and len(levels) != 1:
        parser.error("--def needs exactly one level")

    cell_lefs = [os.path.join(PLATFORM_LEF, name) for name in
                 ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    macro_lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "fakeram*.lef")))
    results = []
    failed = []
    for level in levels:
        def_path = arguments.def_path or os.path.join(arguments.build, level, "final.def")
        lefs = cell_lefs + macro_lefs + arguments.lef
        if level == "spm_top":
            lefs += [path for path in (os.path.join(arguments.build, part, part + ".lef") for part in PARTITIONS)
                     if os.path.isfile(path)]
        try:
            results.append(measure(level, def_path, lefs))
        except Unreadable as error:
            failed.append("%s: %s" % (level, error))

    rows = [HEADER] + [row_of(result) for result in results]
    widths = [max(len(row[index]) for row in rows) for index in range(len(HEADER))]
    for number, row in enumerate(rows):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))
    for result in results:
        print("%s: %s, %d fill cells left out" % (result["level"], result["def"], result["counts"]["fill"]))
    if arguments.rst:
        lines = [".. list-table:: Outline and utilization", "   :header-rows: 1", ""]
        for row in rows:
            lines.append("   * - " + row[0])
            lines.extend("     - " + value for value in row[1:])
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for message in failed:
        print("ERROR: " + message)
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
