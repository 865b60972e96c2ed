#!/usr/bin/env python3
"""M4 width at the top, with the kit SRAMs' pins drawn in.

Stands in for the drc item rule/M4.W.3 of the top, which sign-off judges
without the pins of the SRAMs that sit inside the partitions (see
signoff/pending). ASAP7's M4 width rule forbids a vertical width that is
an even multiple of the 24 nm minimum, up to 480 nm. The partition's grid
lands 216 x 96 nm via pads on its SRAMs' M4 supply pins, which are 96 nm
tall themselves; sign-off passes them at the partition, where it draws the
pins, and marks them at the top, where it does not.

This check reads the top's GDS, draws the M4 pin shapes of each kit SRAM
instance from the SRAM's LEF, at any depth of the hierarchy, and measures
the vertical width of every merged M4 shape below 481 nm. It fails on any
even-multiple width in a shape that touches no SRAM pin, and on an input
that it cannot read (no M4, no SRAM instance, a LEF without M4 pins). The
widths on shapes that touch an SRAM pin are counted and printed, not
judged: they are the SRAMs' own pins and the pads on them, which the
partition's drc judges with the pins drawn.

usage: m4_pads.py GDS LEF... [--inject X Y] [--no-pins]
  --inject X Y  adds a 0.216 x 0.096 um M4 pad at (X, Y) um in the top
                cell, to see the check fail on a bad input.
  --no-pins     leaves the SRAMs' pins out, as sign-off does inside the
                partitions, to compare the count with its markers.
"""

import re
import sys

import klayout.db as db

M4 = (40, 0)
STEP_NM = 24
LIMIT_NM = 481


def lef_m4_pins(path):
    """M4 rectangles of every PIN of every MACRO in a LEF, in um."""
    pins = {}
    macro = None
    in_pin = False
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins.setdefault(macro, [])
        elif words[0] == "PIN" and macro:
            in_pin = True
            layer = None
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT" and layer == "M4":
            values = [float(value) for value in re.findall(r"-?[0-9.]+", line)[:4]]
            pins[macro].append(values)
    return pins


def even_widths(region, dbu):
    """Vertical edges of shapes under 481 nm whose length is 48, 96, ... 480 nm."""
    banned = {round(STEP_NM * k / (dbu * 1000)) for k in range(2, 21, 2)}
    pairs = region.width_check(round(LIMIT_NM / (dbu * 1000)), False, db.Region.Projection)
    found = []
    for edge in pairs.edges().with_angle(90, False).each():
        if edge.length() in banned:
            found.append(edge)
    return found


def main(argv):
    inject = None
    no_pins = "--no-pins" in argv
    argv = [arg for arg in argv if arg != "--no-pins"]
    if "--inject" in argv:
        at = argv.index("--inject")
        inject = (float(argv[at + 1]), float(argv[at + 2]))
        argv = argv[:at] + argv[at + 3:]
    if len(argv) < 3:
        print(__doc__)
        return 2
    gds, lefs = argv[1], argv[2:]

    pins = {}
    for lef in lefs:
        pins.update(lef_m4_pins(lef))
    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu
    top = layout.top_cell()
    layer = layout.layer(*M4)
    if inject:
        x, y = inject
        top.shapes(layer).insert(db.DBox(x, y, x + 0.216, y + 0.096))
        print(f"m4_pads: bad input, a 0.216 x 0.096 um pad added at ({x}, {y})")

    # Draw the SRAMs' M4 pins at every instance
    drawn = db.Region()
    counts = {}
    walk = top.begin_instances_rec()
    while not walk.at_end():
        cell = walk.inst_cell()
        if cell.name in pins:
            rects = pins[cell.name]
            if not rects:
                print(f"m4_pads: FAIL: the LEF of {cell.name} has no M4 pin")
                return 1
            trans = walk.trans() * walk.inst_trans()
            for left, bottom, right, upper in rects:
                box = db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(upper / dbu))
                drawn.insert(box.transformed(trans))
            counts[cell.name] = counts.get(cell.name, 0) + 1
        walk.next()
    if not counts:
        print("m4_pads: FAIL: no instance of an SRAM of the LEFs in the layout")
        return 1
    print("m4_pads: SRAM instances " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))

    if no_pins:
        print("m4_pads: the SRAMs' pins are left out")
        drawn = db.Region()
    metal = db.Region(top.begin_shapes_rec(layer))
    if metal.is_empty():
        print("m4_pads: FAIL: no M4 in the layout")
        return 1
    metal.merge()
    print(f"m4_pads: {metal.count()} merged M4 shapes, {drawn.count()} SRAM pin shapes drawn")

    free = metal.not_interacting(drawn)
    on_pins = (metal + drawn).merged().interacting(drawn)
    free_hits = even_widths(free, dbu)
    pin_hits = even_widths(on_pins, dbu)
    print(f"m4_pads: {len(pin_hits)} even widths on shapes that touch an SRAM pin (not judged)")
    for edge in free_hits[:10]:
        box = edge.bbox()
        print(f"m4_pads: even width {edge.length() * dbu * 1000:.0f} nm at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um")
    if free_hits:
        print(f"m4_pads: FAIL: {len(free_hits)} even widths on M4 shapes away from the SRAM pins")
        return 1
    print("m4_pads: PASS: no even width on M4 shapes away from the SRAM pins")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
