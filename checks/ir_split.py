#!/usr/bin/env python3
"""The static IR drop of each level from its sign-off report, against the level's share and the block's total."""

import argparse
import json
import sys
import tomllib


def figure(report, name):
    """A figure of the run, from its list of figures or from the check that gave it."""
    found = report.get("figures", {}).get(name)
    if found is None:
        found = report.get("checks", {}).get("ir", {}).get("figures", {}).get(name)
    if isinstance(found, dict):
        found = found.get("value")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "REPORT", "LIMITS"), required=True,
                        help="design name, its report.json and the limits file that gives its ir_drop_pct")
    parser.add_argument("--total", type=float, required=True, help="limit on the sum of the levels in percent")
    args = parser.parse_args()

    failures = []
    drops = {}
    for name, path, limits in args.level:
        try:
            with open(limits, "rb") as stream:
                limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{name}: {limits} gives no [limits] ir_drop_pct ({error})")
            continue
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: cannot read {path}: {error}")
            continue
        # the configuration's name, which tells the ECO revision from the base; "top" is the design's top module
        config = report.get("name")
        if config != name:
            failures.append(f"{path} is the report of {config}, not of {name}")
            continue
        drop = figure(report, "ir_drop_pct")
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        if not isinstance(drop, (int, float)):
            failures.append(f"{name}: {path} gives no ir_drop_pct (check ir: {status}, verdict {report.get('verdict')})")
            continue
        drops[name] = drop
        print(f"ir: {name}: {drop:.3f}% (limit {limit:g}%), check ir: {status}, from {path}")
        if drop > limit:
            failures.append(f"{name}: drop {drop:.3f}% is over its share of {limit:g}%")

    if len(drops) == len(args.level):
        total = sum(drops.values())
        print(f"ir: sum of {len(drops)} levels: {total:.3f}% (limit {args.total:g}%)")
        if total > args.total:
            failures.append(f"the levels' drops add up to {total:.3f}%, over {args.total:g}%")

    for failure in failures:
        print(f"ir: FAIL {failure}")
    print("IR PASS" if not failures else "IR FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
