#!/usr/bin/env python3
"""Gaps at short edges: the ASAP7 design rule manual's spacing rules that
depend on edge length or on line ends, measured over the whole layout.

The flow's KLayout deck codes these rules so that it passes some gaps that
the manual forbids: on M1 to M3 a gap whose error region touches a short
edge, and on M5 and M7 the tip-to-tip gap between line ends on adjacent
tracks, since it widens those layers along their tracks instead of across
them. This script measures every such gap itself.

Rules (ASAP7 PDK Design Rule Manual, sections 3.12, 3.14 and 3.16):
  M1-M3  S.1  side-to-side, both edges > 36 nm          >= 18 nm
         S.2  tip-to-side, one edge <= 36 nm, other > 36 >= 25 nm
         S.3  tip-to-tip, both edges 24 to 36 nm         >= 27 nm
         S.4  tip-to-tip, both edges < 24 nm             >= 31 nm
         S.5  tip-to-tip, one 24 to 36 nm, other < 24    >= 31 nm
  M4-M7  S.3/S.4  tip-to-tip between line ends on adjacent tracks,
              measured along the tracks                  >= 40 nm
A gap on M1 to M3 is the perpendicular distance between two facing edges
that overlap in projection. A tip is a line end, as in the manual's figure of
these rules and in the technology LEF's end-of-line rules: an edge of at most
36 nm between two convex corners; a short edge that meets a concave corner
is a step in a side and keeps the side-to-side rule. On M4 to M7 a line end
is an edge across the routing direction between two convex corners; two line
ends face each other, lie on adjacent tracks
(their sides apart by less than two track pitches less one least width,
so that no wire fits between them) and share no parallel run.

Every gap found is a violation. With --each-top every top cell of the file
is measured on its own (a cell library), and the counts are added up.

Exit status: 0 with no violation, 1 with one or more, 2 when the layout
cannot be read or holds none of the layers.
"""
import argparse
import math
import sys

import klayout.db as db

# layer: (GDS layer, routing direction, track pitch and least width in nm)
LAYERS = {
    "M1": (19, "V", 36, 18), "M2": (20, "H", 36, 18), "M3": (30, "V", 36, 18),
    "M4": (40, "H", 48, 24), "M5": (50, "V", 48, 24), "M6": (60, "H", 64, 32), "M7": (70, "V", 64, 32),
}
LOWER = ("M1", "M2", "M3")
UPPER = ("M4", "M5", "M6", "M7")
TIP_TO_TIP_NM = 40.0


def lower_rule(l1, l2):
    """The rule and its least gap in nm for two facing edges of these lengths."""
    short1, short2 = l1 <= 36.0, l2 <= 36.0
    if not short1 and not short2:
        return "S.1", 18.0
    if short1 != short2:
        return "S.2", 25.0
    mid1, mid2 = l1 >= 24.0, l2 >= 24.0
    if mid1 and mid2:
        return "S.3", 27.0
    if not mid1 and not mid2:
        return "S.4", 31.0
    return "S.5", 31.0


def outward(edge):
    """Outward normal of a hull edge: KLayout orders hulls clockwise."""
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    n = math.hypot(dx, dy)
    return (-dy / n, dx / n)


def midpoint(edge):
    return ((edge.p1.x + edge.p2.x) / 2.0, (edge.p1.y + edge.p2.y) / 2.0)


def facing(e1, e2):
    (n1x, n1y), (n2x, n2y) = outward(e1), outward(e2)
    (m1x, m1y), (m2x, m2y) = midpoint(e1), midpoint(e2)
    return n1x * (m2x - m1x) + n1y * (m2y - m1y) > 0 and n2x * (m1x - m2x) + n2y * (m1y - m2y) > 0


def concave_corners(region):
    """Points where the merged shapes turn inward (KLayout counts these as 90 degrees)."""
    return {(dot.p1.x, dot.p1.y) for dot in region.corners_dots(90.0, 90.0).each()}


def is_tip(edge, concave, dbu, longest_nm):
    """A line end: no longer than longest_nm, between two convex corners."""
    return (edge.length() * dbu * 1000 <= longest_nm + 1e-6 and (edge.p1.x, edge.p1.y) not in concave
            and (edge.p2.x, edge.p2.y) not in concave)


def lower_gaps(region, dbu):
    """Facing edges on M1 to M3 closer than their rule allows."""
    found = []
    concave = concave_corners(region)
    pairs = region.space_check(round(31.0 / 1000 / dbu), True, db.Region.Projection)
    for pair in pairs.each():
        e1, e2 = pair.first, pair.second
        # a short edge that meets a concave corner is a step in a side, not a
        # line end, and keeps the side-to-side rule
        l1 = e1.length() * dbu * 1000 if is_tip(e1, concave, dbu, 36.0) else max(e1.length() * dbu * 1000, 37.0)
        l2 = e2.length() * dbu * 1000 if is_tip(e2, concave, dbu, 36.0) else max(e2.length() * dbu * 1000, 37.0)
        rule, least = lower_rule(l1, l2)
        gap = pair.distance() * dbu * 1000
        if gap < least - 1e-6:
            found.append((rule, least, gap, pair))
    return found


def upper_gaps(region, direction, pitch, width, dbu):
    """Line ends on adjacent tracks closer along the tracks than 40 nm."""
    found = []
    concave = concave_corners(region)
    reach = round(math.hypot(TIP_TO_TIP_NM, 2 * pitch - width) / 1000 / dbu) + 1
    pairs = region.space_check(reach, True, db.Region.Euclidian)
    for pair in pairs.each():
        e1, e2 = pair.first, pair.second
        if direction == "H":
            # tracks run along x: line ends are vertical edges
            if e1.dx() != 0 or e2.dx() != 0:
                continue
            along = abs(e2.p1.x - e1.p1.x)
            lo1, hi1 = sorted((e1.p1.y, e1.p2.y))
            lo2, hi2 = sorted((e2.p1.y, e2.p2.y))
        else:
            if e1.dy() != 0 or e2.dy() != 0:
                continue
            along = abs(e2.p1.y - e1.p1.y)
            lo1, hi1 = sorted((e1.p1.x, e1.p2.x))
            lo2, hi2 = sorted((e2.p1.x, e2.p2.x))
        across = max(lo2 - hi1, lo1 - hi2)
        # across <= 0: the same track, the deck's end-to-end rule; a gap of
        # two pitches less one width leaves room for a wire between them
        if across <= 0 or across * dbu * 1000 >= 2 * pitch - width - 1e-6:
            continue
        if not facing(e1, e2) or not is_tip(e1, concave, dbu, 1e9) or not is_tip(e2, concave, dbu, 1e9):
            continue
        gap = along * dbu * 1000
        if gap < TIP_TO_TIP_NM - 1e-6:
            found.append(("S.3", TIP_TO_TIP_NM, gap, pair))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--each-top", action="store_true", help="measure every top cell on its own")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated layers")
    parser.add_argument("--list", type=int, default=20, help="violations listed per rule")
    parser.add_argument("--report", help="write every violation to this file")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"short-edges: cannot read {args.gds}: {error}")
        return 2
    if args.top:
        tops = [layout.cell(args.top)]
        if tops[0] is None:
            print(f"short-edges: no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1 and not args.each_top:
            print(f"short-edges: {len(tops)} top cells in {args.gds}; name one with --top")
            return 2
    dbu = layout.dbu

    violations, shapes_seen = [], 0
    for name in args.layers.split(","):
        gds_layer, direction, pitch, width = LAYERS[name]
        index = layout.find_layer(gds_layer, 0)
        if index is None:
            print(f"short-edges: {name} ({gds_layer}/0) absent")
            continue
        count, found = 0, []
        for top in tops:
            region = db.Region(top.begin_shapes_rec(index))
            count += region.count()
            if name in LOWER:
                found += lower_gaps(region, dbu)
            else:
                found += upper_gaps(region, direction, pitch, width, dbu)
        shapes_seen += count
        # a pair of edges can come out of the check once for each part of it
        unique = {}
        for item in found:
            pair = item[3]
            key = tuple(sorted(((pair.first.p1.x, pair.first.p1.y, pair.first.p2.x, pair.first.p2.y),
                                (pair.second.p1.x, pair.second.p1.y, pair.second.p2.x, pair.second.p2.y))))
            unique.setdefault(key, item)
        found = list(unique.values())
        violations.extend((name,) + item for item in found)
        print(f"short-edges: {name}: {count} shapes, {len(found)} violations")
    if shapes_seen == 0:
        print(f"short-edges: no shapes on {args.layers} in {args.gds}")
        return 2

    def show(items, label):
        by_rule = {}
        for name, rule, least, gap, pair in items:
            by_rule.setdefault(f"{name}.{rule}", []).append((gap, least, pair))
        for key in sorted(by_rule):
            gaps = sorted(by_rule[key], key=lambda x: x[0])
            print(f"{label} {key}: {len(gaps)}, least gap {gaps[0][0]:.1f} nm (rule {gaps[0][1]:.0f} nm)")
            for gap, least, pair in gaps[:args.list]:
                box = pair.bbox()
                print(f"  {gap:5.1f} nm at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                      f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

    show(violations, "VIOLATION")
    if args.report:
        with open(args.report, "w") as out:
            out.write("layer\trule\tleast_nm\tgap_nm\tx1_um\ty1_um\tx2_um\ty2_um\n")
            for name, rule, least, gap, pair in violations:
                box = pair.bbox()
                out.write(f"{name}\t{rule}\t{least:.0f}\t{gap:.1f}\t{box.left * dbu:.4f}\t{box.bottom * dbu:.4f}\t"
                          f"{box.right * dbu:.4f}\t{box.top * dbu:.4f}\n")
    print(f"SHORT EDGES {'FAIL' if violations else 'PASS'}: {len(violations)} violations in {len(tops)} "
          f"cell{'s' if len(tops) != 1 else ''} of {args.gds}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
