#!/usr/bin/env python3
"""Router markers of a detailed-route report, by rule, layer and floorplan region."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile-x", type=float, nargs=4, default=[7.992, 189.864, 371.736, 553.608])
parser.add_argument("--lower-y", type=float, default=6.48)
parser.add_argument("--upper-y", type=float, default=105.84)
parser.add_argument("--tile-size", type=float, nargs=2, default=[169.992, 68.04])
parser.add_argument("--notch", type=float, nargs=2, default=[24.0, 46.08])
args = parser.parse_args()

width, height = args.tile_size
notch_width, notch_height = args.notch
lower_top = args.lower_y + height


def region(x, y):
    for left in args.tile_x:
        if left + width - notch_width <= x <= left + width:
            if args.upper_y <= y <= args.upper_y + notch_height:
                return "notch"
            if lower_top - notch_height <= y <= lower_top:
                return "notch"
    if lower_top < y < args.upper_y:
        return "spine"
    for left in args.tile_x:
        if left <= x <= left + width and (args.lower_y <= y <= lower_top or args.upper_y <= y <= args.upper_y + height):
            return "tile edge" if min(abs(y - args.lower_y), abs(y - lower_top), abs(y - args.upper_y),
                                      abs(y - args.upper_y - height), abs(x - left), abs(x - left - width)) < 1.0 else "over tile"
    if y < args.lower_y or y > args.upper_y + height:
        return "south or north strip"
    return "channel or die end"


kind = re.compile(r"violation type:\s*(.+)")
box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
by_rule = collections.Counter()
by_region = collections.Counter()
rule = None
markers = 0
with open(args.report) as report:
    for line in report:
        found = kind.search(line)
        if found:
            rule = found.group(1).strip()
            continue
        found = box.search(line)
        if found:
            if rule is None:
                sys.exit(f"bbox without a violation type: {line.strip()}")
            x0, y0, x1, y1 = (float(v) for v in found.group(1, 2, 3, 4))
            layer = found.group(5)
            by_rule[(rule, layer)] += 1
            by_region[region(0.5 * (x0 + x1), 0.5 * (y0 + y1))] += 1
            markers += 1
            rule = None
if markers == 0:
    sys.exit(f"{args.report}: no marker read")
print(f"{markers} markers")
print("by region:")
for name, count in by_region.most_common():
    print(f"  {name:24s} {count:7d}")
print("by rule and layer:")
for (name, layer), count in by_rule.most_common(15):
    print(f"  {name:32s} {layer:4s} {count:7d}")
