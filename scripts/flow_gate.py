#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def last_match(pattern, path):
    found = None
    for line in open(path, errors="replace"):
        match = re.search(pattern, line)
        if match:
            found = match
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a level's routed layout to no router violation and no "
                                                 "negative slack that the pending list does not name.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", help="the level's flow settings, which may leave detailed routing out")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failures = []
    unread = []

    # ROUTER VIOLATIONS
    skipped = args.config and last_match(r"^export SKIP_DETAILED_ROUTE = 1", args.config)
    violations = last_match(r"^Detailed routing: (\d+) violations left", args.route_log)
    if skipped:
        print("%s: detailed routing left out by the level's settings" % args.level)
        if args.level + ":routing" not in keys:
            failures.append("detailed routing is left out, and the pending list has no %s:routing row" % args.level)
    elif violations is None:
        unread.append("no count of router violations in %s" % args.route_log)
    else:
        count = int(violations.group(1))
        print("%s: %d router violations left" % (args.level, count))
        if count and args.level + ":routing" not in keys and args.level + ":drc" not in keys:
            failures.append("%d router violations, and the pending list has no %s:routing row" %
                            (count, args.level))

    # SLACK
    for kind, name in (("max", "setup"), ("min", "hold")):
        slack = last_match(r"^worst slack %s (-?[\d.]+|INF|-INF)" % kind, args.final_log)
        if slack is None:
            unread.append("no worst %s slack in %s" % (name, args.final_log))
            continue
        value = slack.group(1)
        print("%s: worst %s slack %s" % (args.level, name, value))
        if value.startswith("-") and args.level + ":slack" not in keys:
            failures.append("worst %s slack %s, and the pending list has no %s:slack row" %
                            (name, value, args.level))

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
