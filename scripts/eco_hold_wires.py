#!/usr/bin/env python3
"""Hold the base's wires around an ECO, for a router that routes only the patch

Routes an ECO with every untouched wire kept (ECO a's partition). The router moves
the wires of nets next to the ones it routes, whatever their wire type, so
this script makes each untouched net special, with its base wiring as
special wires, which the router takes as fixed. The patch's nets (those
whose pins differ from the base's) keep no wiring and are left to route.

  hold   --base BASE.def --eco ECO.def --tech TECH.lef --out HELD.def --list PATCH_NETS.txt
         ECO.def gives the components and nets of the revision; a net
         whose pins equal the base's takes the base's wiring, made
         special; any other net is written unrouted and listed.
  splice --held HELD.def --routed ROUTED.def --base BASE.def --out OUT.def
         Writes the revision with the base's wiring on held nets (as
         regular wiring again) and the router's on the patch's nets.

DEF units and layer widths come from the files; only the wiring forms
that the layout tool writes are read (paths, RECT patches, vias, TAPER,
a non-default rule), and anything else stops the script.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_hold_wires: {message}")


def layer_widths(tech_lef):
    """Default width of each routing layer, in microns"""
    widths = {}
    layer = None
    for line in open(tech_lef):
        m = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if m:
            layer = m.group(1)
            continue
        m = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
        if m and layer and layer not in widths:
            widths[layer] = float(m.group(1))
        if re.match(r"\s*END\s+(\S+)", line):
            layer = None
    return widths


def cell_sizes(lefs, units):
    """Width and height of each cell, in DEF units"""
    sizes = {}
    macro = None
    for lef in lefs:
        for line in open(lef):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                macro = m.group(1)
                continue
            m = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if m and macro:
                sizes[macro] = (round(float(m.group(1)) * units), round(float(m.group(2)) * units))
    return sizes


def components(path):
    """Master and placement of each component"""
    result = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            m = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if m:
                result[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)))
    return result


def shapes(statements, ndr, widths, units, via_half=40):
    """Layer and box of each wire, RECT patch and via of a net's wiring"""
    layers = list(widths)
    boxes = []
    for tokens in statements:
        layer = tokens[0]
        nums = []
        rest = tokens[1:]
        taper = bool(rest) and rest[0] == "TAPER"
        default = round(widths[layer] * units)
        width = default if taper or not ndr else ndr.get(layer, default)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", " ".join(rest))
        x = y = None
        path = []
        for px, py, _ in points:
            x = int(px) if px != "*" else x
            y = int(py) if py != "*" else y
            path.append((x, y))
        if "RECT" in rest:
            i = rest.index("RECT")
            dx1, dy1, dx2, dy2 = (int(v) for v in rest[i + 2:i + 6])
            x, y = path[0]
            boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        half = width // 2
        for (x1, y1), (x2, y2) in zip(path, path[1:]):
            boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        tail = [t for t in rest if t not in ("(", ")", "TAPER") and not re.match(r"^-?\d+$|^\*$", t)]
        if tail and path:
            x, y = path[-1]
            above = layers[layers.index(layer) + 1] if layers.index(layer) + 1 < len(layers) else layer
            for l in (layer, above):
                boxes.append((l, x - via_half, y - via_half, x + via_half, y + via_half))
    return boxes


def read_sections(path):
    """Header, NETS entries (name -> text), and the lines after NETS"""
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, l in enumerate(lines) if re.match(r"NETS \d+ ;", l))
        end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    except StopIteration:
        fail(f"{path}: no NETS section")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            fail(f"{path}: line outside a net: {line[:80]}")
        if current and line.rstrip().endswith(";"):
            entries.append("\n".join(current))
            current = []
    if current:
        fail(f"{path}: unterminated net")
    return lines[:start], entries, lines[end + 1:]


def units_of(header):
    for line in header:
        m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            return int(m.group(1))
    fail("no UNITS")


def ndr_widths(header, units):
    """Width of each layer under each non-default rule, in DEF units"""
    rules = {}
    rule = None
    for line in header:
        m = re.match(r"\s*- (\S+)\s*$", line)
        if m:
            rule = m.group(1)
            continue
        m = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
        if m and rule:
            rules.setdefault(rule, {})[m.group(1)] = int(m.group(2))
    return rules


def split_net(text):
    """Name, connection text, properties and wiring statements of a net"""
    text = text.strip()
    if not text.endswith(";"):
        fail(f"net not ended: {text[:80]}")
    body = text[:-1]
    m = re.match(r"-\s+(\S+)\s+", body)
    name = m.group(1)
    rest = body[m.end():]
    routed = rest.find("+ ROUTED")
    if routed < 0:
        head, wiring = rest, ""
    else:
        head, wiring = rest[:routed], rest[routed + len("+ ROUTED"):]
    conns = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    props = "+" + "+".join(head.split("+")[1:]) if "+" in head else ""
    statements = [s.split() for s in re.split(r"\bNEW\b", wiring)] if wiring else []
    return name, frozenset(conns), head, props, statements


def to_special(statements, ndr, widths, units):
    """The special-wiring text of a regular net's wiring"""
    out = []
    for tokens in statements:
        layer = tokens[0]
        rest = tokens[1:]
        taper = False
        if rest and rest[0] == "TAPER":
            taper = True
            rest = rest[1:]
        if rest and rest[0] in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            fail(f"unread wiring form {rest[0]}")
        default = round(widths[layer] * units)
        width = default if taper or not ndr else ndr.get(layer, default)
        half = width // 2
        if width % 2:
            fail(f"odd width {width} on {layer}")
        # Points, then an optional via or RECT
        points = []
        tail = []
        i = 0
        while i < len(rest):
            if rest[i] == "(":
                j = rest.index(")", i)
                points.append(rest[i + 1:j])
                i = j + 1
            else:
                tail = rest[i:]
                break
        if tail and tail[0] == "RECT":
            if len(points) != 1 or len(tail) != 7:
                fail(f"unread RECT form {' '.join(tokens)}")
            x, y = int(points[0][0]), int(points[0][1])
            dx1, dy1, dx2, dy2 = (int(v) for v in tail[2:6])
            x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
            # A path of zero extension along the side whose span is even
            if (y2 - y1) % 2 == 0:
                yc = (y1 + y2) // 2
                out.append(f"{layer} {y2 - y1} ( {x1} {yc} 0 ) ( {x2} {yc} 0 )")
            elif (x2 - x1) % 2 == 0:
                xc = (x1 + x2) // 2
                out.append(f"{layer} {x2 - x1} ( {xc} {y1} 0 ) ( {xc} {y2} 0 )")
            else:
                fail(f"RECT of odd sides {' '.join(tokens)}")
            continue
        pts = []
        for p in points:
            if len(p) == 2:
                pts.append(f"( {p[0]} {p[1]} {half} )" if len(points) > 1 else f"( {p[0]} {p[1]} )")
            elif len(p) == 3:
                pts.append(f"( {p[0]} {p[1]} {p[2]} )")
            else:
                fail(f"unread point {p}")
        if len(tail) > 1:
            fail(f"unread wiring tail {' '.join(tokens)}")
        out.append(f"{layer} {width} {' '.join(pts)}{' ' + tail[0] if tail else ''}")
    return out


def hold(args):
    widths = layer_widths(args.tech)
    header, eco_nets, after = read_sections(args.eco)
    _, base_nets, _ = read_sections(args.base)
    units = units_of(header)
    rules = ndr_widths(header, units)
    base = {}
    for text in base_nets:
        name, conns, head, props, statements = split_net(text)
        base[name] = (conns, props, statements)
    # Cells that the ECO adds or moves, and the base wires over them
    # A held wire on the pin layers over a new cell shuts its pins in, so
    # such nets are freed too, within the margin.
    blocking = set()
    if args.free_layers:
        sizes = cell_sizes(args.cell_lef, units)
        base_cells = components(args.base)
        margin = round(args.free_margin * units)
        bucket = 2000
        grid = {}
        moved = 0
        for name, (master, x, y) in components(args.eco).items():
            if re.match(r"(FILLER|DECAP|TAPCELL)", master):
                continue
            if name in base_cells and base_cells[name][1:] == (x, y):
                continue
            moved += 1
            w, h = sizes[master]
            box = (x - margin, y - margin, x + w + margin, y + h + margin)
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    grid.setdefault((bx, by), []).append(box)
        free_layers = set(args.free_layers.split(","))
        for name, (conns, props, statements) in base.items():
            m = re.search(r"NONDEFAULTRULE (\S+)", props)
            ndr = rules[m.group(1)] if m else None
            hit = False
            for layer, x1, y1, x2, y2 in shapes(statements, ndr, widths, units):
                if layer not in free_layers:
                    continue
                for bx in range(x1 // bucket, x2 // bucket + 1):
                    for by in range(y1 // bucket, y2 // bucket + 1):
                        for cx1, cy1, cx2, cy2 in grid.get((bx, by), ()):
                            if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                                hit = True
                                break
                        if hit:
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                blocking.add(name)
        print(f"eco_hold_wires: {moved} cells added or moved; {len(blocking)} nets have wires on "
              f"{args.free_layers} within {args.free_margin} um of them")
    regular = []
    special = []
    patch = []
    for text in eco_nets:
        name, conns, head, props, statements = split_net(text)
        if name in base and base[name][0] == conns and base[name][2] and name not in blocking:
            _, base_props, base_statements = base[name]
            m = re.search(r"NONDEFAULTRULE (\S+)", base_props)
            ndr = rules[m.group(1)] if m else None
            use = re.search(r"\+ USE (\S+)", base_props)
            wiring = to_special(base_statements, ndr, widths, units)
            conn_text = " ".join(f"( {i} {p} )" for i, p in sorted(conns))
            special.append(f"    - {name} {conn_text}\n      + ROUTED " + "\n      NEW ".join(wiring)
                           + (f"\n      + USE {use.group(1)}" if use else "") + " ;")
        else:
            regular.append(f"    - {name} {head.strip()} ;")
            patch.append(name)
    # Put the held nets after the grid's special nets
    out = []
    count_fixed = False
    for line in header:
        m = re.match(r"SPECIALNETS (\d+) ;", line)
        if m:
            line = f"SPECIALNETS {int(m.group(1)) + len(special)} ;"
            count_fixed = True
        if line.startswith("END SPECIALNETS"):
            out.extend(special)
        out.append(line)
    if not count_fixed:
        fail("no SPECIALNETS section in the revision")
    out.append(f"NETS {len(regular)} ;")
    out.extend(regular)
    out.append("END NETS")
    out.extend(after)
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    with open(args.list, "w") as stream:
        stream.write("\n".join(patch) + "\n")
    print(f"eco_hold_wires: {len(special)} nets held with the base's wiring, {len(patch)} left to route")


def splice(args):
    header, held_nets, after = read_sections(args.held)
    _, routed_nets, _ = read_sections(args.routed)
    _, base_nets, _ = read_sections(args.base)
    routed = {split_net(t)[0]: t for t in routed_nets}
    base = {split_net(t)[0]: t for t in base_nets}
    # The held nets are the special nets beyond the grid's
    out_nets = []
    held_names = []
    in_special = False
    kept_header = []
    special_lines = []
    for line in header:
        if re.match(r"SPECIALNETS \d+ ;", line):
            in_special = True
            kept_header.append(line)
            continue
        if in_special and line.startswith("END SPECIALNETS"):
            in_special = False
        if in_special:
            special_lines.append(line)
            continue
        kept_header.append(line)
    entries = re.split(r"\n(?=    - )", "\n".join(special_lines))
    grid = []
    for entry in entries:
        m = re.match(r"\s*- (\S+)", entry)
        if m and m.group(1) in base:
            held_names.append(m.group(1))
        elif entry.strip():
            grid.append(entry)
    for name in held_names:
        out_nets.append(base[name])
    for text in held_nets:
        name = split_net(text)[0]
        if name not in routed:
            fail(f"{name} is missing from the routed DEF")
        out_nets.append(routed[name])
    out = []
    for line in kept_header:
        if re.match(r"SPECIALNETS \d+ ;", line):
            out.append(f"SPECIALNETS {len(grid)} ;")
            out.extend(grid)
            continue
        out.append(line)
    out.append(f"NETS {len(out_nets)} ;")
    out.extend(out_nets)
    out.append("END NETS")
    out.extend(after)
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"eco_hold_wires: {len(held_names)} nets with the base's wiring, {len(held_nets)} with the router's")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("hold")
    p.add_argument("--base", required=True)
    p.add_argument("--eco", required=True)
    p.add_argument("--tech", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--list", required=True)
    p.add_argument("--cell-lef", nargs="*", default=[])
    p.add_argument("--free-layers", default="", help="free the nets with wires on these layers over new cells")
    p.add_argument("--free-margin", type=float, default=0.0, help="around each new cell, um")
    p = sub.add_parser("splice")
    p.add_argument("--held", required=True)
    p.add_argument("--routed", required=True)
    p.add_argument("--base", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
