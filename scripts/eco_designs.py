#!/usr/bin/env python3
# Design files of an ECO revision

import argparse
import filecmp
import json
import pathlib
import sys

DESIGNS = ["nmp_rank", "nmp_top"]
PARTITION = "nmp_rank"
COPIED = {"rtl", "model", "tb", "designs"}

# The partition of ECO b is the one that ECO a built, so every source of
# the partition is named from ECO a's copy, in both design files. The
# top's sign-off then finds the same partition RTL as the partition's own
# run.
PARTITION_REVISION = {"eco_a": "eco_a", "eco_b": "eco_a"}


class RevisionError(Exception):
    pass


def source_root(revision):
    return pathlib.Path("build", revision, "src")


def read_design(revision, name):
    path = source_root(revision) / "designs" / (name + ".json")
    if not path.exists():
        raise RevisionError("no %s; run make eco-sources first" % path)
    return json.loads(path.read_text())


# Stop where the revision's own copy changed a partition source, since the
# partition named would then not be the one that was built
def check_partition(revision, sources):
    built = PARTITION_REVISION[revision]
    if built == revision:
        return
    match, differ, missing = filecmp.cmpfiles(source_root(revision), source_root(built), sorted(sources), shallow=False)
    if differ or missing:
        raise RevisionError("%s changes the partition's %s" % (revision, " ".join(differ + missing)))
    print("eco-designs: %s: its %d partition sources equal those of %s" % (revision, len(match), built))


def relocate(revision, sources, path):
    if pathlib.PurePosixPath(path).parts[0] not in COPIED:
        return path
    moved = source_root(PARTITION_REVISION[revision] if path in sources else revision) / path
    if not moved.exists():
        raise RevisionError("%s names %s, which is missing" % (path, moved))
    return moved.as_posix()


def convert(revision, sources, design):
    def move(paths):
        return [relocate(revision, sources, path) for path in paths]

    design = dict(design)
    design["files"] = move(design["files"])
    design["inc"] = move(design.get("inc", []))
    if design.get("model"):
        design["model"] = relocate(revision, sources, design["model"])
    if design.get("bench"):
        bench = dict(design["bench"])
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = move(bench[key])
        design["bench"] = bench
    return design


def main():
    parser = argparse.ArgumentParser(description="Write the design files of an ECO revision from its patched sources.")
    parser.add_argument("revision", choices=sorted(PARTITION_REVISION))
    options = parser.parse_args()

    try:
        sources = set(read_design(PARTITION_REVISION[options.revision], PARTITION)["files"])
        check_partition(options.revision, sources)
        folder = pathlib.Path("build", options.revision, "designs")
        folder.mkdir(parents=True, exist_ok=True)
        for name in DESIGNS:
            design = convert(options.revision, sources, read_design(options.revision, name))
            target = folder / (name + ".json")
            target.write_text(json.dumps(design, indent=2) + "\n")
            print("eco-designs: %s, %d files, %d bench files" % (
                target, len(design["files"]), len(design.get("bench", {}).get("files", []))))
    except (RevisionError, ValueError) as error:
        print("eco-designs: FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
