#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import json
import re
import sys

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
FLAVOURS = ("R", "L", "SL")
PHYSICAL = (("taps", "TAPCELL"), ("fill", "FILLER"), ("decap", "DECAP"))
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|`[^\n]*|"(?:\\.|[^"\\])*"|\\\S+|[A-Za-z_][\w$]*|[;()#]', re.S)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "integer", "genvar",
}


class NetlistError(Exception):
    pass


def read_modules(path):
    """Count the instances of each cell or module type, module by module."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error.strerror}")
    modules = {}
    module = None
    head = None
    depth = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[:2] in ("//", "/*") or token[0] == "`":
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth > 0 or token == "#":
            continue
        elif token == ";":
            head = None
        elif token == "endmodule":
            if module is None or head is not None:
                raise NetlistError(f"{path}: endmodule out of place")
            module = None
        elif head is None:
            head = token
            if (module is None) == (head not in ("module", "macromodule")):
                raise NetlistError(f"{path}: '{token}' out of place")
        elif head in ("module", "macromodule"):
            if module is None:
                module = token.lstrip("\\")
                if module in modules:
                    raise NetlistError(f"{path}: module {module} given twice")
                modules[module] = {}
        elif head not in DECLARATIONS:
            # Each name at the outer level is one instance of the type
            counts = modules[module]
            counts[head] = counts.get(head, 0) + 1
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flatten(modules, top):
    """Count the leaf instances under the top module."""
    totals = {}

    def walk(name, factor, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for cell, number in modules[name].items():
            if cell in modules:
                walk(cell, factor * number, path + [name])
            else:
                totals[cell] = totals.get(cell, 0) + factor * number

    walk(top, 1, [])
    return totals


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top}")
        return top
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"can't tell the top module among {', '.join(sorted(tops))}; name it with --top")
    return tops[0]


def classify(totals, macros):
    """Sort the leaf cells into flavours, physical cells and macros."""
    flavours = dict.fromkeys(FLAVOURS, 0)
    physical = {kind: 0 for kind, _ in PHYSICAL}
    found_macros = {}
    unknown = {}
    for cell, number in sorted(totals.items()):
        match = CELL.match(cell)
        if match:
            kind = next((kind for kind, prefix in PHYSICAL if match["base"].startswith(prefix)), None)
            if kind:
                physical[kind] += number
            else:
                flavours[match["flavour"]] += number
        elif cell in macros:
            found_macros[cell] = number
        else:
            unknown[cell] = number
    return flavours, physical, found_macros, unknown


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a netlist by threshold flavour.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, if the netlist holds several")
    parser.add_argument("--macro", action="append", default=[], help="cell that is a macro, not a standard cell")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--json", help="file for the counts")
    args = parser.parse_args()

    # Read and count
    print(f"vt_share: reading {args.netlist}", flush=True)
    try:
        modules = read_modules(args.netlist)
        top = find_top(modules, args.top)
        totals = flatten(modules, top)
    except NetlistError as error:
        print(f"vt_share: FAIL, {error}")
        return 2
    flavours, physical, macros, unknown = classify(totals, set(args.macro))

    # Refuse what can't be counted
    if unknown:
        listed = ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items()))
        print(f"vt_share: FAIL, cells of no known flavour: {listed}")
        return 2
    cells = sum(flavours.values())
    if cells == 0:
        print(f"vt_share: FAIL, no standard cells in module {top}")
        return 2

    # Report the share
    share = {flavour: 100.0 * number / cells for flavour, number in flavours.items()}
    passed = share["SL"] <= args.limit
    print(f"Threshold flavours of {top} ({args.netlist})")
    for flavour in FLAVOURS:
        print(f"  {flavour:<14} {flavours[flavour]:8d} {share[flavour]:6.2f}%")
    print(f"  {'cells':<14} {cells:8d}")
    for kind, _ in PHYSICAL:
        print(f"  {kind:<14} {physical[kind]:8d} (left out)")
    for name, number in sorted(macros.items()):
        print(f"  {name:<22} {number:d} macros (left out)")
    print(f"  SLVT share {share['SL']:.2f}% against a limit of {args.limit:g}%: {'pass' if passed else 'FAIL'}")
    if args.json:
        figures = {
            "vt_share": {
                "netlist": args.netlist,
                "top": top,
                "cells": cells,
                "flavours": flavours,
                "share_pct": {flavour: round(value, 3) for flavour, value in share.items()},
                "physical": physical,
                "macros": macros,
                "limit_pct": args.limit,
                "pass": passed,
            }
        }
        with open(args.json, "w") as stream:
            json.dump(figures, stream, indent=1)
            stream.write("\n")
    if not passed:
        print(f"vt_share: FAIL, SLVT share {share['SL']:.2f}% is above {args.limit:g}%")
        return 1
    print("vt_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
