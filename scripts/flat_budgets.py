#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
from collections import defaultdict

CHECKS = ("setup", "hold")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


# READERS
def read_summary(path):
    summary = {"clock_reference": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock_reference":
                summary["clock_reference"][words[1]] = (words[2], float(words[3]), float(words[4]))
            else:
                summary[words[0]] = words[1]
    return summary


# The partition's constraints put an input's data at its pin the budget after the clock at the reference
# register, and require an output's data at the loads outside the budget before the next edge. The rest of
# a pin's slack is the outside's share: the top's wires and cells, and the other partition's.
def margins(row):
    early = float(row["clock_early"])
    late = float(row["clock_late"])
    period = float(row["period"])
    found = {}
    for check, side in (("setup", "max"), ("hold", "min")):
        arrival = number(row["arrival_" + side])
        required = number(row["required_" + side])
        slack = number(row["slack_" + side])
        budget = number(row["budget_" + side])
        if slack is None or arrival is None or required is None or budget is None:
            continue
        if row["direction"] == "input":
            if check == "setup":
                at = late + budget
                outside = at - arrival
                inside = required - at
            else:
                at = early + budget
                outside = arrival - at
                inside = at - required
        else:
            if check == "setup":
                at = period + early - budget - float(row["uncertainty_setup"])
                inside = at - arrival
                outside = required - at
            else:
                at = late - budget + float(row["uncertainty_hold"])
                inside = arrival - at
                outside = at - required
        found[check] = (slack, inside, outside)
    return found


def group_of(port, prefixes):
    prefix = port.split("_")[0]
    return prefix + "_*" if len(prefixes[prefix]) > 1 else port.split("[")[0]


def read_ports(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    prefixes = defaultdict(set)
    for row in rows:
        prefixes[row["port"].split("_")[0]].add(row["port"].split("[")[0])
    groups = {}
    untimed = defaultdict(list)
    for row in rows:
        key = (row["instance"], group_of(row["port"], prefixes), row["direction"])
        found = margins(row)
        if not found:
            untimed[row["instance"]].append(row["port"])
            continue
        group = groups.setdefault(key, {"module": row["module"], "pins": 0, "worst": {}, "worst_pin": {}})
        group["pins"] += 1
        for check, values in found.items():
            worst = group["worst"].get(check)
            if worst is None or values[0] < worst[0]:
                group["worst_pin"][check] = row["port"]
            group["worst"][check] = values if worst is None else tuple(map(min, worst, values))
    return groups, untimed


# TABLES
def verdict(group):
    misses = []
    for check in CHECKS:
        if check not in group["worst"]:
            continue
        slack, inside, outside = group["worst"][check]
        if slack < 0:
            misses.append("%s fails" % check)
        if inside < -0.05:
            misses.append("partition %s over by %.1f" % (check, -inside))
        if outside < -0.05:
            misses.append("outside %s over by %.1f" % (check, -outside))
    return "; ".join(misses) if misses else "yes"


def cells(group):
    values = []
    for check in CHECKS:
        if check in group["worst"]:
            values.extend("%.1f" % (round(value, 1) + 0.0) for value in group["worst"][check])
        else:
            values.extend(["untimed"] * 3)
    return values


HEADER = ["Instance", "Ports", "Direction", "Pins", "Setup slack", "Setup, partition share",
          "Setup, outside share", "Hold slack", "Hold, partition share", "Hold, outside share",
          "Within budget"]
SUMMARY = ["Corner", "Setup WNS", "Setup TNS", "Setup failing endpoints", "Hold WNS", "Hold TNS",
           "Hold failing endpoints", "Loaded drivers without parasitics"]


def rst_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + value for value in row[1:])
    return lines + [""]


def text_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def slack_text(value):
    return "%.1f" % float(value)


def main():
    parser = argparse.ArgumentParser(description="Port slacks of each partition instance in flat timing, "
                                                 "against the partitions' port budgets.")
    parser.add_argument("run", help="folder of the flat timing run, with one folder for each corner")
    parser.add_argument("--corner", action="append", help="corner to read (default: slow and fast)")
    arguments = parser.parse_args()
    corners = arguments.corner or ["slow", "fast"]

    summary_rows = []
    port_rows = defaultdict(list)
    failed = False
    for corner in corners:
        folder = os.path.join(arguments.run, corner)
        summary_path = os.path.join(folder, "summary.txt")
        ports_path = os.path.join(folder, "ports.csv")
        if not (os.path.isfile(summary_path) and os.path.isfile(ports_path)):
            print("ERROR: corner %s has no summary.txt and ports.csv in %s" % (corner, folder))
            return 2
        summary = read_summary(summary_path)
        groups, untimed = read_ports(ports_path)
        if not groups:
            print("ERROR: corner %s has no timed partition port" % corner)
            return 2
        summary_rows.append([corner, slack_text(summary["setup_wns"]), slack_text(summary["setup_tns"]),
                             summary["setup_failing_endpoints"], slack_text(summary["hold_wns"]),
                             slack_text(summary["hold_tns"]), summary["hold_failing_endpoints"],
                             summary["unannotated_loaded_drivers"]])
        failed |= float(summary["setup_wns"]) < 0 or float(summary["hold_wns"]) < 0
        for (instance, ports, direction), group in sorted(groups.items()):
            result = verdict(group)
            failed |= result != "yes"
            port_rows[corner].append([instance, ports, direction, str(group["pins"])] + cells(group) + [result] +
                                     [group["worst_pin"].get(check, "") for check in CHECKS])
        for instance, (pin, early, late) in sorted(summary["clock_reference"].items()):
            print("%s %s: budgets count from %s, clock early %.1f, late %.1f" % (corner, instance, pin, early, late))
        for instance, names in sorted(untimed.items()):
            print("%s %s: %d pins untimed (%s)" % (corner, instance, len(names), " ".join(sorted(names)[:6])))

    # OUTPUT
    text = ["Flat timing across the levels, in ps.", ""] + text_table(SUMMARY, summary_rows)
    rst = rst_table("Flat timing (ps)", SUMMARY, summary_rows)
    with open(os.path.join(arguments.run, "budgets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["Corner"] + HEADER + ["Worst setup pin", "Worst hold pin"])
        for corner in corners:
            text += ["", "Partition ports at the %s corner, worst over the pins of each group:" % corner, ""]
            text += text_table(HEADER, [row[:len(HEADER)] for row in port_rows[corner]])
            rst += rst_table("Partition ports at the %s corner (ps)" % corner, HEADER,
                             [row[:len(HEADER)] for row in port_rows[corner]])
            writer.writerows([corner] + row for row in port_rows[corner])
    with open(os.path.join(arguments.run, "budgets.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(arguments.run, "budgets.rst"), "w") as handle:
        handle.write("\n".join(rst))
    print("\n".join(text))
    print("FLAT TIMING %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
