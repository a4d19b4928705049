#!/usr/bin/env python3
"""Writes a small layout with one gap just under each rule that
scripts/short_edges.py measures, and one just at it, so that the check can
be seen to fail on the first kind and pass the second.

usage: short_edges_cases.py OUT.gds EXPECTED.tsv
EXPECTED.tsv lists layer, rule and count of the gaps that must be found.
"""
import collections
import sys

import klayout.db as db

GDS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# name, layer, expected rule or None, boxes in nm (x0, y0, x1, y1)
CASES = [
    # M1 to M3, horizontal M2 of 18 nm; vertical M1 and M3
    ("M2 side to side 17", "M2", "S.1", [(0, 0, 1000, 18), (0, 35, 1000, 53)]),
    ("M2 side to side 18", "M2", None, [(0, 0, 1000, 18), (0, 36, 1000, 54)]),
    ("M2 tip to side 21", "M2", "S.2", [(0, 0, 500, 18), (521, -300, 557, 300)]),
    ("M2 tip to side 25", "M2", None, [(0, 0, 500, 18), (525, -300, 561, 300)]),
    ("M2 tip to tip 27 wide at 25", "M2", "S.3", [(0, 0, 500, 27), (525, 0, 1000, 27)]),
    ("M2 tip to tip 27 wide at 27", "M2", None, [(0, 0, 500, 27), (527, 0, 1000, 27)]),
    ("M2 tip to tip 18 wide at 28", "M2", "S.4", [(0, 0, 500, 18), (528, 0, 1000, 18)]),
    ("M2 tip to tip 18 wide at 31", "M2", None, [(0, 0, 500, 18), (531, 0, 1000, 18)]),
    ("M2 tip to tip 18 and 27 wide at 29", "M2", "S.5", [(0, 0, 500, 18), (529, 0, 1000, 27)]),
    ("M1 tip to tip 18 wide at 28", "M1", "S.4", [(0, 0, 18, 500), (0, 528, 18, 1000)]),
    ("M3 tip to side 21", "M3", "S.2", [(0, 0, 18, 500), (-300, 521, 300, 557)]),
    # M4 to M7: line ends on adjacent tracks
    ("M4 adjacent tips 20", "M4", "S.3", [(0, 0, 500, 24), (520, 48, 1000, 72)]),
    ("M4 adjacent tips 40", "M4", None, [(0, 0, 500, 24), (540, 48, 1000, 72)]),
    ("M4 tips two tracks apart 20", "M4", None, [(0, 0, 500, 24), (520, 96, 1000, 120)]),
    ("M4 adjacent ends in step 20", "M4", None, [(0, 0, 500, 24), (0, 48, 520, 72)]),
    ("M5 adjacent tips 20", "M5", "S.3", [(0, 0, 24, 500), (48, 520, 72, 1000)]),
    ("M5 adjacent tips 40", "M5", None, [(0, 0, 24, 500), (48, 540, 72, 1000)]),
    ("M6 adjacent tips 20", "M6", "S.3", [(0, 0, 500, 32), (520, 64, 1000, 96)]),
    ("M7 adjacent tips 20", "M7", "S.3", [(0, 0, 32, 500), (64, 520, 96, 1000)]),
    ("M7 adjacent tips 40", "M7", None, [(0, 0, 32, 500), (64, 540, 96, 1000)]),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edges_cases")
    expected = collections.Counter()
    for index, (name, layer, rule, boxes) in enumerate(CASES):
        x = 2000 * index
        target = layout.layer(db.LayerInfo(GDS[layer], 0))
        for x0, y0, x1, y1 in boxes:
            top.shapes(target).insert(db.DBox((x + x0) / 1000, y0 / 1000, (x + x1) / 1000, y1 / 1000))
        if rule:
            expected[(layer, rule)] += 1
    layout.write(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        for (layer, rule), count in sorted(expected.items()):
            out.write(f"{layer}\t{rule}\t{count}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
