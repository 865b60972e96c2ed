#!/usr/bin/env python3
# Flow results against signoff/pending
#
# Fails on negative setup or hold slack at the last stage that a level
# reached, on any router DRC marker and on a missing report, unless
# signoff/pending lists the item under LEVEL_flow_setup, LEVEL_flow_hold or
# LEVEL_flow_drc.

import re
import sys
from pathlib import Path

STAGES = ["5_route", "4_cts", "3_place"]


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_summary(path):
    text = path.read_text()
    figures = {}
    for kind in ("setup", "hold"):
        match = re.search(rf"^{kind} WNS (-?[0-9.]+) ps", text, re.MULTILINE)
        if not match:
            raise ValueError(f"{path}: no '{kind} WNS' line")
        figures[kind] = float(match.group(1))
    return figures


def count_markers(path):
    # Each marker of the router's report starts with a line naming its rule
    text = path.read_text()
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE | re.IGNORECASE))


def main():
    if len(sys.argv) < 2:
        print("usage: check_results.py LEVEL [BUILD_DIR] [PENDING]")
        return 2
    level = sys.argv[1]
    build = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("build") / level
    pending = pending_keys(Path(sys.argv[3]) if len(sys.argv) > 3 else Path("signoff/pending"))
    failures = 0

    # Find the last stage reached
    stage = next((name for name in STAGES if (build / "timing" / f"{name}.summary.txt").exists()), None)
    if stage is None:
        print(f"check_results: FAIL {level}: no timing summary under {build}/timing")
        return 1
    print(f"check_results: {level} reached {stage}")

    # Slack at that stage; hold counts only once the clock tree is built
    try:
        figures = read_summary(build / "timing" / f"{stage}.summary.txt")
    except ValueError as error:
        print(f"check_results: FAIL {error}")
        return 1
    kinds = ["setup"] if stage == "3_place" else ["setup", "hold"]
    for kind in kinds:
        key = f"{level}_flow_{kind}"
        slack = figures[kind]
        if slack >= 0:
            print(f"check_results: pass {kind} WNS {slack} ps")
        elif key in pending:
            print(f"check_results: open {kind} WNS {slack} ps (listed as {key})")
        else:
            print(f"check_results: FAIL {kind} WNS {slack} ps, not listed in signoff/pending")
            failures += 1

    # Router markers once a level is routed
    if stage == "5_route":
        report = build / "orfs" / "reports" / "asap7" / level / "base" / "5_route_drc.rpt"
        key = f"{level}_flow_drc"
        if not report.exists():
            print(f"check_results: FAIL no router report {report}")
            failures += 1
        else:
            markers = count_markers(report)
            if markers == 0:
                print("check_results: pass router DRC markers 0")
            elif key in pending:
                print(f"check_results: open router DRC markers {markers} (listed as {key})")
            else:
                print(f"check_results: FAIL router DRC markers {markers}, not listed in signoff/pending")
                failures += 1

    print(f"check_results: {level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
