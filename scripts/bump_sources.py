#!/usr/bin/env python3
"""Supply sources of the top's drop analysis, from its floorplan log and DEF."""

# Each bump is a 16 um pad over the M9 straps of its rail. The pad feeds
# each strap under it along its footprint, so it becomes five feed points
# 4 um apart on each such strap's centre line, clipped to the strap.
import re
import sys

PAD_UM = 16.0
POINTS = 5

if len(sys.argv) != 3:
    sys.exit("usage: bump_sources.py FLOORPLAN_LOG DEF")

# Read the bumps that the power grid script reported
bumps = {"VDD": [], "VSS": []}
pattern = re.compile(r"^Power grid: bump (VDD|VSS) at \(([-0-9.]+), ([-0-9.]+)\)$")
count = None
with open(sys.argv[1]) as log:
    for line in log:
        line = line.strip()
        match = pattern.match(line)
        if match:
            bumps[match.group(1)].append((float(match.group(2)), float(match.group(3))))
        elif line.startswith("Power grid:") and line.endswith(" bumps"):
            count = int(line.split()[2])
found = len(bumps["VDD"]) + len(bumps["VSS"])
if count is None or count != found or not bumps["VDD"] or not bumps["VSS"]:
    sys.exit(f"bump_sources: the log gives {count} bumps, {found} read")

# Read the M9 straps of each supply net
straps = {"VDD": [], "VSS": []}
units = None
net = None
stripe = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
with open(sys.argv[2]) as design:
    in_special = False
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            header = re.match(r"\s*- (\S+)", line)
            if header:
                net = header.group(1)
            match = stripe.search(line)
            if match and net in straps:
                width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 != x1:
                    sys.exit(f"bump_sources: M9 strap of {net} is not vertical: {line.strip()}")
                straps[net].append((x0 / units, width / units, min(y0, y1) / units, max(y0, y1) / units))
if units is None or not straps["VDD"] or not straps["VSS"]:
    sys.exit("bump_sources: no M9 supply straps in the DEF")

# Put each bump's points on the strap under it
print("# Supply bumps, written by scripts/bump_sources.py from the floorplan log and DEF")
print(f"# ({len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps, each a {PAD_UM:g} um pad over M9 straps)")
print("[power.sources]")
for net in ("VDD", "VSS"):
    print(f"{net} = [")
    for x, y in bumps[net]:
        under = [strap for strap in straps[net]
                 if abs(strap[0] - x) + strap[1] / 2 <= PAD_UM / 2 and strap[2] <= y <= strap[3]]
        if not under:
            sys.exit(f"bump_sources: no {net} strap under the bump at ({x}, {y})")
        step = PAD_UM / (POINTS - 1)
        ys = [y - PAD_UM / 2 + i * step for i in range(POINTS)]
        points = ", ".join(f'["M9", {centre:.3f}, {point:.3f}]'
                           for centre, width, bottom, top in sorted(under) for point in ys if bottom <= point <= top)
        print(f"  {points},")
    print("]")
