#!/usr/bin/env python3
# Throughput of the 8-lane build against its target

import argparse
import re
import sys
import tomllib

# A miss passes only while this row lists it, and the row must go once every
# run meets the target, as sign-off treats its own pending rows.
ROW = "lanes8:workload:module_gbps"


def per_lane_target(limits):
    with open(limits, "rb") as stream:
        goals = tomllib.load(stream).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "gbps_per_lane":
            return float(goal["min"])
    raise SystemExit(f"lanes8-rate: no gbps_per_lane goal in {limits}")


def figures(log):
    found = {}
    passed = False
    with open(log) as stream:
        for line in stream:
            match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
            passed = passed or line.startswith("BENCH PASS")
    if not passed:
        raise SystemExit(f"lanes8-rate: {log} did not end with BENCH PASS")
    for name in ("lanes", "module_gbps"):
        if name not in found:
            raise SystemExit(f"lanes8-rate: {log} has no FIGURE {name}")
    return found


def listed(pending):
    with open(pending) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if fields and fields[0] == ROW:
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", default="signoff/nmp_top.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    per_lane = per_lane_target(options.limits)
    missed = 0
    for log in options.logs:
        found = figures(log)
        lanes = int(found["lanes"])
        if lanes != 8:
            raise SystemExit(f"lanes8-rate: {log} reports {lanes} lanes")
        target = per_lane * lanes
        rate = found["module_gbps"]
        verdict = "met" if rate >= target else "MISSED"
        missed += rate < target
        print(f"lanes8-rate: {log}: {rate:.2f} GB/s, {rate / lanes:.3f} a lane, "
              f"against {target:.2f} GB/s ({per_lane} a lane): {verdict}")

    is_listed = listed(options.pending)
    if missed and is_listed:
        print(f"lanes8-rate: OPEN, {missed} of {len(options.logs)} runs below the target, "
              f"listed in {options.pending} as {ROW}")
        return 0
    if missed:
        print(f"lanes8-rate: FAIL, {missed} of {len(options.logs)} runs below the target "
              f"and no {ROW} row in {options.pending}")
        return 1
    if is_listed:
        print(f"lanes8-rate: FAIL, every run meets the target, so the {ROW} row "
              f"in {options.pending} must go")
        return 1
    print(f"lanes8-rate: PASS, every run meets the target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
