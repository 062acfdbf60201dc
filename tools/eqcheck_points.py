#!/usr/bin/env python3
"""Checks that an eqcheck report's diagnosis fails at the given registers."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--failing", nargs="+", required=True, help="registers whose data must be among the failing points")
    parser.add_argument("--passing", nargs="*", default=[], help="registers whose data must not be")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        failing = report["diagnosis"]["failing"]
        found = report["diagnosis"]["failing_found"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"eqcheck points: FAIL: {args.report}: no diagnosis ({error})")
        return 1
    points = [entry.get("candidate", "") for entry in failing]
    print(f"eqcheck points: verdict {report.get('verdict')}, {found} failing points, {len(points)} listed")
    for point in points:
        print(f"  {point}")
    missing = [name for name in args.failing if f"{name}:data" not in points]
    wrong = [name for name in args.passing if f"{name}:data" in points]
    if missing or wrong or report.get("verdict") == "EQUIVALENT":
        print(f"eqcheck points: FAIL: not listed {missing}, listed but unchanged {wrong}")
        return 1
    print("eqcheck points: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
