#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (TM2.bR), as the kit's rule is written.

Beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than
50.0 um, the space is at least 5.0 um. The sign-off command does not judge
this recommended rule. The kit's DRC deck has it, but measures TopMetal2
against its own wide part, and finds no marker between two wide lines: on a
planted pair of 10 um lines 4 um apart over 100 um it reports none, while it
does flag a 3 um line beside a wide one. This check takes every TopMetal2
space under 5.0 um with a projection over 50.0 um, and flags each pair of
which at least one edge belongs to a part wider than 5.0 um. It fails on a
marker, on a file it cannot read, on a missing top cell and on a layout with
no TopMetal2 at all.

    check_tm2_wide_space.py --gds FILE --top CELL [--report FILE]
    check_tm2_wide_space.py --selftest DIR
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"check_tm2_wide_space: FAIL {message}")
    sys.exit(1)


def markers(gds, top):
    """Return the database unit and the edge pairs that break the rule."""
    if not Path(gds).is_file():
        fail(f"no GDS at {gds}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{top} in {gds} has no TopMetal2 shape")
    half = round(WIDTH_UM / 2 / dbu)
    # Parts of lines wider than 5.0 um: a line of exactly 5.0 um vanishes
    wide = metal.sized(-half).sized(half) & metal
    # Spaces under 5.0 um whose edges project onto each other by more than 50.0 um
    close = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
                              round(RUN_UM / dbu) + 1, None)
    found = []
    for pair in close.each():
        if on_wide(pair.first, wide) or on_wide(pair.second, wide):
            found.append(pair)
    found.sort(key=lambda pair: (pair.bbox().bottom, pair.bbox().left))
    return dbu, metal.count(), wide.count(), found


def on_wide(edge, wide):
    """True when the edge's middle lies on the boundary of a wide part."""
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    probe = db.Region(db.Box(middle.x - 1, middle.y - 1, middle.x + 1, middle.y + 1))
    return not probe.interacting(wide).is_empty()


def check(gds, top, report):
    dbu, shapes, wide, found = markers(gds, top)
    print(f"check_tm2_wide_space: {top} in {gds}: {shapes} merged TopMetal2 shapes, {wide} wide parts")
    lines = []
    for pair in found:
        box = pair.bbox()
        centre = ((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu)
        lines.append(f"TM2.bR {pair.distance() * dbu:.3f} um over {box.width() * dbu:.2f} x "
                     f"{box.height() * dbu:.2f} um at ({centre[0]:.2f}, {centre[1]:.2f})")
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text("".join(line + "\n" for line in lines))
    for line in lines[:5]:
        print(f"check_tm2_wide_space: {line}")
    if len(lines) > 5:
        print(f"check_tm2_wide_space: and {len(lines) - 5} more")
    return len(lines)


def write_layout(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("pair")
    layer = layout.layer(*TOPMETAL2)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


# Planted layouts and the number of markers that each must give
SELFTEST = (
    ("wide_pair_4um", [(0, 0, 100, 10), (0, 14, 100, 24)], 1),
    ("wide_pair_5um", [(0, 0, 100, 10), (0, 15, 100, 25)], 0),
    ("wide_and_narrow_4um", [(0, 0, 100, 10), (0, 14, 100, 17)], 1),
    ("wide_pair_4um_short_run", [(0, 0, 40, 10), (0, 14, 40, 24)], 0),
    ("narrow_pair_3um", [(0, 0, 100, 5), (0, 8, 100, 13)], 0),
    ("wide_pair_split_4um", [(0, 0, 100, 10), (0, 14, 50, 24), (50, 14, 100, 24)], 1),
)


def selftest(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, boxes, expected in SELFTEST:
        gds = folder / f"{name}.gds"
        write_layout(gds, boxes)
        count = check(gds, "pair", folder / f"{name}.txt")
        if count != expected:
            fail(f"selftest: {name} gave {count} markers, expected {expected}")
        print(f"check_tm2_wide_space: selftest {name} gave {count} markers as expected")
    print("check_tm2_wide_space: selftest PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="DIR")
    args = parser.parse_args()
    if args.selftest:
        selftest(args.selftest)
        return
    if not args.gds or not args.top:
        fail("give --gds and --top, or --selftest DIR")
    count = check(args.gds, args.top, args.report)
    if count:
        fail(f"{count} TM2.bR markers in {args.top}")
    print(f"check_tm2_wide_space: PASS no TM2.bR marker in {args.top}")


if __name__ == "__main__":
    main()
