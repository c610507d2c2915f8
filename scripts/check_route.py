#!/usr/bin/env python3
"""Holds the routed design to zero router DRC violations and non-negative
setup and hold slack, unless the pending list (tb/pending) names the miss."""
import argparse
import json
import pathlib
import sys

CHECKS = [
    # pending key, stage log, metric, test, text
    ("flow:route_drc", "5_2_route.json", "detailedroute__route__drc_errors", lambda v: v == 0, "router DRC violations"),
    ("flow:setup_slack", "6_report.json", "finish__timing__setup__ws", lambda v: v >= 0, "worst setup slack (ps)"),
    ("flow:setup_slack", "6_report.json", "finish__timing__setup__tns", lambda v: v >= 0, "setup TNS (ps)"),
    ("flow:hold_slack", "6_report.json", "finish__timing__hold__ws", lambda v: v >= 0, "worst hold slack (ps)"),
    ("flow:hold_slack", "6_report.json", "finish__timing__hold__tns", lambda v: v >= 0, "hold TNS (ps)"),
]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path, help="the flow's log folder with the stage JSON files")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    parser.add_argument("--eco", action="store_true",
                        help="a layout changed by ECO: the router's count comes from the final stage")
    parser.add_argument("--drc-report", type=pathlib.Path, action="append", default=[],
                        help="a router violation report that must be empty, once for each ECO routing")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    failures = 0
    checks = CHECKS
    if args.eco:
        checks = [("flow:route_drc", "6_report.json", "finish__route__drc_errors", lambda v: v == 0,
                   "router DRC violations")] + CHECKS[1:]
    for report in args.drc_report:
        try:
            count = sum(1 for line in report.read_text().splitlines() if line.strip().startswith("violation type"))
        except OSError as error:
            print(f"check_route: FAIL  router violations: {report} not read ({error})")
            failures += 1
            continue
        if count == 0:
            print(f"check_route: pass  router violations in {report.name}: 0")
        elif "flow:route_drc" in pending:
            print(f"check_route: open  router violations in {report.name}: {count} (listed as flow:route_drc)")
        else:
            print(f"check_route: FAIL  router violations in {report.name}: {count}")
            failures += 1
    for key, stage, metric, test, text in checks:
        path = args.logs / stage
        try:
            value = json.loads(path.read_text())[metric]
        except (OSError, ValueError, KeyError) as error:
            print(f"check_route: FAIL  {text}: {metric} not read from {path} ({error})")
            failures += 1
            continue
        if not isinstance(value, (int, float)):
            print(f"check_route: FAIL  {text}: {metric} is {value!r}")
            failures += 1
        elif test(value):
            print(f"check_route: pass  {text}: {value}")
        elif key in pending:
            print(f"check_route: open  {text}: {value} (listed as {key} in {args.pending})")
        else:
            print(f"check_route: FAIL  {text}: {value}")
            failures += 1
    print("check_route:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
