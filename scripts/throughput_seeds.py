#!/usr/bin/env python3
# Rates of the workload over many seeds, by lane count and read latency
#
# Reads the logs of `make throughput-seeds` and writes a reST page: each
# run's rate between refreshes and over whole refresh intervals, and the
# range of each build against the top's gbps_per_lane goal times its lanes.
# A log that did not pass, or that lacks a figure or its tRL line, fails the
# whole summary, so no run drops silently out of a range.
#
# The lowest and highest run of a sample are not bounds that every seed
# keeps, so the page also gives the range that the documents state: in whole
# GB/s, rounded outward from the lowest and highest run and from five
# standard deviations on either side of each read latency's mean. A read
# latency with fewer than two runs has no spread and fails the summary.

import argparse
import math
import re
import statistics
import sys
import tomllib


def per_lane_goal(limits):
    with open(limits, "rb") as stream:
        for goal in tomllib.load(stream).get("goal", []):
            if goal.get("figure") == "gbps_per_lane":
                return float(goal["min"])
    raise SystemExit(f"throughput-seeds: no gbps_per_lane goal in {limits}")


def read_run(log):
    found = {}
    read_latency = None
    passed = False
    with open(log) as stream:
        for line in stream:
            line = line.strip()
            match = re.match(r"FIGURE (\w+) (\S+)$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            match = re.search(r"workload: tRL (\d+)$", line)
            if match:
                read_latency = int(match.group(1))
            passed = passed or line.startswith("BENCH PASS")
    if not passed:
        raise SystemExit(f"throughput-seeds: {log} did not end with BENCH PASS")
    for name in ("lanes", "module_gbps", "module_gbps_avg"):
        if name not in found:
            raise SystemExit(f"throughput-seeds: {log} has no FIGURE {name}")
    if read_latency is None:
        raise SystemExit(f"throughput-seeds: {log} gives no tRL")
    seed = re.search(r"seed(\d+)\.log$", log)
    if not seed:
        raise SystemExit(f"throughput-seeds: no seed in the name {log}")
    return {"log": log, "lanes": int(found["lanes"]), "trl": read_latency, "seed": int(seed.group(1)),
            "gbps": found["module_gbps"], "average": found["module_gbps_avg"]}


SPREAD = 5.0


def stated_range(groups, key):
    """Whole-GB/s bounds around every run and five deviations of each group."""
    low = min(run[key] for _, group in groups for run in group)
    high = max(run[key] for _, group in groups for run in group)
    for name, group in groups:
        values = [run[key] for run in group]
        if len(values) < 2:
            raise SystemExit(f"throughput-seeds: tRL {name} has {len(values)} run, no spread to state")
        mean = statistics.mean(values)
        deviation = statistics.stdev(values)
        low = min(low, mean - SPREAD * deviation)
        high = max(high, mean + SPREAD * deviation)
    return math.floor(low), math.ceil(high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", default="signoff/nmp_top.limits.toml")
    parser.add_argument("--table", help="CSV file for every run's rates")
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    per_lane = per_lane_goal(options.limits)
    runs = [read_run(log) for log in options.logs]
    if options.table:
        with open(options.table, "w") as stream:
            stream.write("# Written by scripts/throughput_seeds.py from the logs of make throughput-seeds\n")
            stream.write("lanes,trl,seed,between_refreshes_gbps,whole_intervals_gbps\n")
            for run in sorted(runs, key=lambda r: (-r["lanes"], r["trl"], r["seed"])):
                stream.write(f"{run['lanes']},{run['trl']},{run['seed']},{run['gbps']:.2f},{run['average']:.2f}\n")

    out = sys.stdout
    out.write("Workload rate over seeds and read latencies\n")
    out.write("===========================================\n\n")
    out.write("Written by scripts/throughput_seeds.py from the logs of\n")
    out.write("``make throughput-seeds``. Rates in GB/s across the module, between\n")
    out.write("refreshes in the settled window and over whole refresh intervals.\n\n")

    for lanes in sorted({run["lanes"] for run in runs}, reverse=True):
        goal = per_lane * lanes
        chosen = [run for run in runs if run["lanes"] == lanes]
        title = f"{lanes} lanes, goal {goal:.1f} GB/s"
        out.write(f"{title}\n{'-' * len(title)}\n\n")
        rule = "====== ====== ================== ======= ==================\n"
        out.write(rule)
        out.write("tRL    Seeds  Between refreshes  Mean    Whole intervals\n")
        out.write(rule)
        groups = [(str(trl), [run for run in chosen if run["trl"] == trl]) for trl in sorted({r["trl"] for r in chosen})]
        groups.append(("All", chosen))
        for name, group in groups:
            rates = [run["gbps"] for run in group]
            averages = [run["average"] for run in group]
            out.write(f"{name:<6} {len(group):<6} {min(rates):6.2f} to {max(rates):6.2f}   "
                      f"{sum(rates) / len(rates):6.2f}  {min(averages):6.2f} to {max(averages):6.2f}\n")
        out.write(rule + "\n")
        rates = [run["gbps"] for run in chosen]
        below = sum(rate < goal for rate in rates)
        out.write(f"All {len(rates)} runs: {min(rates):.2f} to {max(rates):.2f} GB/s "
                  f"({min(rates) / lanes:.2f} to {max(rates) / lanes:.2f} a lane), "
                  f"{100 * (1 - max(rates) / goal):.1f} to {100 * (1 - min(rates) / goal):.1f}% short of "
                  f"the goal; {below} of {len(rates)} below it. Lowest five:\n\n")
        for run in sorted(chosen, key=lambda r: r["gbps"])[:5]:
            out.write(f"- {run['gbps']:.2f} GB/s at tRL {run['trl']}, seed {run['seed']}\n")
        out.write("\n")
        low, high = stated_range(groups[:-1], "gbps")
        low_average, high_average = stated_range(groups[:-1], "average")
        out.write(f"Stated range: {low} to {high} GB/s between refreshes ({low / lanes:.2f} to "
                  f"{high / lanes:.2f} a lane, {100 * (1 - high / goal):.1f} to {100 * (1 - low / goal):.1f}% "
                  f"short of the goal) and {low_average} to {high_average} GB/s over whole intervals, "
                  f"in whole GB/s around every run and {SPREAD:.0f} standard deviations either side of "
                  f"each tRL's mean.\n\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
