#!/usr/bin/env python3
"""List the hand-off views of one revision, and fail on a missing one.

Usage: handoff.py FOLDER REVISION

FOLDER holds one folder for each level (nmp_rank, nmp_top), filled by
``make handoff``. Each must hold the GDS, the LEF, the netlist, a Liberty
view and a SPEF file for each corner (SS, TT, FF) and the constraints of
each mode (func, scan_shift). The list, MANIFEST.txt, gives for each file
its kind, corner or mode, size and SHA-256.
"""
import hashlib
import pathlib
import sys

LEVELS = ("nmp_rank", "nmp_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")


def expected(level):
    """Files that a level's folder must hold, with their kind."""
    files = [(f"{level}.gds", "layout (GDS)"), (f"{level}.lef", "abstract (LEF)"),
             (f"{level}.v", "netlist (Verilog)")]
    files += [(f"{level}_{corner}.lib", f"timing view (Liberty), corner {corner}") for corner in CORNERS]
    files += [(f"{level}_{corner}.spef", f"parasitics (SPEF), corner {corner}") for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", f"constraints (SDC), mode {mode}") for mode in MODES]
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    revision = sys.argv[2]
    lines = [f"# Hand-off views of revision {revision}, written by make handoff (scripts/handoff.py)",
             "# file  kind  bytes  sha256"]
    missing = []
    for level in LEVELS:
        for name, kind in expected(level):
            path = folder / level / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
                continue
            lines.append(f"{level}/{name}  {kind}  {path.stat().st_size}  {digest(path)}")
    extra = sorted(str(p.relative_to(folder)) for p in folder.glob("*/*")
                   if p.relative_to(folder).as_posix() not in {f"{lv}/{n}" for lv in LEVELS for n, _ in expected(lv)})
    for name in extra:
        lines.append(f"{name}  not in the hand-off list")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print("handoff: MISSING " + " ".join(missing))
        sys.exit(1)
    print(f"handoff: {len(lines) - 2 - len(extra)} files of revision {revision} in {folder}")


if __name__ == "__main__":
    main()
