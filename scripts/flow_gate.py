#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


# PENDING ROW
# A level's own row has the key LEVEL_flow. Its text up to the first semicolon states the figures that
# the gate allows, for example "setup -24.1 ps, hold -31.6 ps, 0 router violations" or "detailed routing
# left out"; the rest says where they come from. Sign-off's rows (LEVEL:slack, LEVEL:routing, LEVEL:drc)
# describe sign-off's own figures, so they allow nothing here.
def gate_rows(path, key):
    rows = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#") and line.split()[0] == key:
            rows.append(line[len(key):].strip())
    return rows


def row_figures(text):
    stated = text.split(";")[0]
    figures = {}
    for name in ("setup", "hold"):
        match = re.search(r"\b%s (-?\d+(?:\.\d+)?) ps\b" % name, stated)
        if match:
            figures[name] = Decimal(match.group(1))
    match = re.search(r"\b(\d+) router violations?\b", stated)
    if match:
        figures["violations"] = int(match.group(1))
    if re.search(r"\bdetailed routing left out\b", stated):
        figures["skipped"] = True
    return figures


# A figure is met when it is no worse than the row's, read to as many decimals as the row gives.
def no_worse(measured, stated):
    return measured >= stated - Decimal(5).scaleb(stated.as_tuple().exponent - 1)


def last_match(pattern, path):
    found = None
    for line in open(path, errors="replace"):
        match = re.search(pattern, line)
        if match:
            found = match
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a level's routed layout to no router violation and no "
                                                 "negative slack beyond the figures of the level's own pending "
                                                 "row, LEVEL_flow.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", help="the level's flow settings, which may leave detailed routing out")
    args = parser.parse_args()

    key = args.level + "_flow"
    rows = gate_rows(args.pending, key)
    failures = []
    unread = []
    if len(rows) > 1:
        failures.append("the pending list has %d rows %s" % (len(rows), key))
    figures = row_figures(rows[0]) if rows else {}
    if rows:
        print("%s: pending row %s allows %s" % (args.level, key, rows[0].split(";")[0].strip()))
        if not figures:
            print("NOTE: the pending row %s states no figure that the gate reads, so it allows nothing" % key)

    # ROUTER VIOLATIONS
    skipped = args.config and last_match(r"^export SKIP_DETAILED_ROUTE = 1", args.config)
    violations = last_match(r"^Detailed routing: (\d+) violations left", args.route_log)
    if skipped:
        print("%s: detailed routing left out by the level's settings" % args.level)
        if not figures.get("skipped"):
            failures.append("detailed routing is left out, and the pending row %s does not say so" % key)
    elif violations is None:
        unread.append("no count of router violations in %s" % args.route_log)
    else:
        count = int(violations.group(1))
        print("%s: %d router violations left" % (args.level, count))
        allowed = figures.get("violations", 0)
        if count > allowed and "violations" not in figures:
            failures.append("%d router violations, and no pending row %s states a count" % (count, key))
        elif count > allowed:
            failures.append("%d router violations, more than the %d of the pending row %s" % (count, allowed, key))
        elif count < allowed:
            print("NOTE: fewer router violations than the %d of the pending row %s" % (allowed, key))

    # SLACK
    for kind, name in (("max", "setup"), ("min", "hold")):
        slack = last_match(r"^worst slack %s (-?[\d.]+|INF|-INF)" % kind, args.final_log)
        if slack is None:
            unread.append("no worst %s slack in %s" % (name, args.final_log))
            continue
        text = slack.group(1)
        print("%s: worst %s slack %s" % (args.level, name, text))
        try:
            value = Decimal(text)
        except InvalidOperation:
            unread.append("worst %s slack %s in %s is no number" % (name, text, args.final_log))
            continue
        allowed = figures.get(name)
        if allowed is not None and value >= 0 > allowed:
            print("NOTE: the %s slack is met, and the pending row %s need not state it" % (name, key))
        if value >= 0:
            continue
        if allowed is None:
            failures.append("worst %s slack %s, and no pending row %s states a %s figure" % (name, text, key, name))
        elif not no_worse(value, allowed):
            failures.append("worst %s slack %s, worse than the %s ps of the pending row %s" % (name, text, allowed, key))

    # UNROUTED NETS
    unrouted = last_match(r"\[(WARNING|ERROR) (GRT|DRT)-\d+\].*unrouted", args.route_log)
    if unrouted is not None:
        failures.append("unrouted nets: %s" % unrouted.group(0).strip())

    for item in unread:
        print("UNREAD: " + item)
    for item in failures:
        print("FAIL: " + item)
    if unread:
        return 2
    if failures:
        return 1
    print("%s: routed layout within the pending list" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
