#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

KINDS = {"register": "registers", "memory": "memory clock pins", "partition": "partition clock pins"}


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def read_csv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def skews(path, side):
    """The timer's worst skew of each clock between registers joined by a path."""
    found = {}
    clock = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Clock (\S+)", line)
            if match:
                clock = match.group(1)
            match = re.match(r"\s*(-?[\d.]+) %s skew" % side, line)
            if match and clock:
                found[clock] = float(match.group(1))
    return found


# TABLES
def latency_rows(level, corner, rows):
    groups = defaultdict(list)
    for row in rows:
        groups[(row["clock"], row["kind"], row["owner"])].append(row)
    table = []
    histograms = []
    for (clock, kind, owner), members in sorted(groups.items(), key=lambda item: (item[0][0], list(KINDS).index(item[0][1]), item[0][2])):
        middle = [(float(row["latency_min"]) + float(row["latency_max"])) / 2 for row in members]
        table.append([level, corner, clock, KINDS[kind], owner, str(len(members)),
                      "%.1f" % min(float(row["latency_min"]) for row in members),
                      "%.1f" % max(float(row["latency_max"]) for row in members),
                      "%.1f" % (sum(middle) / len(middle)),
                      "%.1f" % percentile(middle, 0.05), "%.1f" % percentile(middle, 0.5),
                      "%.1f" % percentile(middle, 0.95), "%.1f" % (max(middle) - min(middle))])
        if kind == "register" and len(middle) > 1:
            histograms.append(histogram("%s %s %s %s registers" % (level, corner, clock, owner), middle))
    return table, histograms


def histogram(title, values, bins=10, width=50):
    low = min(values)
    step = (max(values) - low) / bins or 1.0
    counts = [0] * bins
    for value in values:
        counts[min(int((value - low) / step), bins - 1)] += 1
    lines = [title + ", latency in ps:"]
    for index, count in enumerate(counts):
        bar = "#" * max(1 if count else 0, round(width * count / max(counts)))
        lines.append("  %7.1f .. %7.1f %7d %s" % (low + index * step, low + (index + 1) * step, count, bar))
    return lines


def crossing_rows(level, corner, rows):
    groups = defaultdict(list)
    for row in rows:
        groups[(row["launch_clock"], row["capture_clock"])].append(row)
    table = []
    for (launch, capture), members in sorted(groups.items()):
        launch_times = [float(row["launch_latency"]) for row in members]
        capture_times = [float(row["capture_latency"]) for row in members]
        skew = [first - second for first, second in zip(launch_times, capture_times)]
        table.append([level, corner, "%s to %s" % (launch, capture), str(len(members)),
                      "%.1f" % (sum(launch_times) / len(members)), "%.1f" % (sum(capture_times) / len(members)),
                      "%.1f" % min(skew), "%.1f" % max(skew)])
    return table


LATENCY_HEADER = ["Level", "Corner", "Clock", "Pins", "Owner", "Count", "Earliest", "Latest", "Mean",
                  "5%", "Median", "95%", "Skew"]
CROSSING_HEADER = ["Level", "Corner", "Crossing", "Capture registers", "Launch latency, mean",
                   "Capture latency, mean", "Skew, least", "Skew, most"]
SKEW_HEADER = ["Level", "Corner", "Clock", "Setup skew", "Hold skew"]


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


def main():
    parser = argparse.ArgumentParser(description="Clock latency and skew of each level, from the clock tree "
                                                 "measurement's files.")
    parser.add_argument("run", help="folder with a folder for each level, and in it one for each corner")
    parser.add_argument("--level", action="append", help="level to read (default: every one found)")
    parser.add_argument("--corner", action="append", help="corner to read (default: slow and fast)")
    arguments = parser.parse_args()
    levels = arguments.level or sorted(name for name in os.listdir(arguments.run)
                                       if os.path.isdir(os.path.join(arguments.run, name)))
    corners = arguments.corner or ["slow", "fast"]

    latency_table = []
    crossing_table = []
    skew_table = []
    histograms = []
    for level in levels:
        for corner in corners:
            folder = os.path.join(arguments.run, level, corner)
            files = [os.path.join(folder, name) for name in
                     ("latencies.csv", "crossings.csv", "skew_setup.rpt", "skew_hold.rpt")]
            missing = [path for path in files if not os.path.isfile(path)]
            if missing:
                print("ERROR: %s at the %s corner lacks %s" % (level, corner, " ".join(missing)))
                return 2
            rows = read_csv(files[0])
            if not rows:
                print("ERROR: %s at the %s corner has no clock pin" % (level, corner))
                return 2
            table, pictures = latency_rows(level, corner, rows)
            latency_table += table
            histograms += pictures
            crossing_table += crossing_rows(level, corner, read_csv(files[1]))
            setup = skews(files[2], "setup")
            hold = skews(files[3], "hold")
            for clock in sorted(set(setup) | set(hold)):
                skew_table.append([level, corner, clock, "%.1f" % setup.get(clock, float("nan")),
                                   "%.1f" % hold.get(clock, float("nan"))])

    # OUTPUT
    text = ["Clock latency at each level, in ps, midway between early and late, without derates:", ""]
    text += text_table(LATENCY_HEADER, latency_table)
    text += ["", "Worst skew between registers joined by a path, as the timer reports it (with uncertainty):", ""]
    text += text_table(SKEW_HEADER, skew_table)
    rst = rst_table("Clock latency (ps)", LATENCY_HEADER, latency_table)
    rst += rst_table("Worst skew between registers joined by a path (ps)", SKEW_HEADER, skew_table)
    if crossing_table:
        text += ["", "Crossings between clocks, at the worst path into each capture register:", ""]
        text += text_table(CROSSING_HEADER, crossing_table)
        rst += rst_table("Crossings between clocks (ps)", CROSSING_HEADER, crossing_table)
    for picture in histograms:
        text += [""] + picture
    with open(os.path.join(arguments.run, "clock_tree.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(LATENCY_HEADER)
        writer.writerows(latency_table)
    with open(os.path.join(arguments.run, "clock_tree.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(arguments.run, "clock_tree.rst"), "w") as handle:
        handle.write("\n".join(rst))
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
