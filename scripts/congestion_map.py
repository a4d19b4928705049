#!/usr/bin/env python3
"""Summarize a global-route congestion report (global_route -congestion_report_file).

Prints the overflow by direction, a character map of the overflow summed in
bins over the die, and the most frequent net groups in the worst bin window.
The report is the router's marker file: each entry names its direction, the
nets, the capacity, usage and overflow, and a bounding box. An entry that does
not parse stops the script with an error, as does an empty or missing file.
"""
import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs: ([^\n]*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S*\n?")


def parse(text):
    entries = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = ENTRY.match(text, position)
        if not match:
            line = text[position:].split("\n", 1)[0]
            raise SystemExit(f"unparsed report line: {line!r}")
        direction, sources, capacity, usage, overflow, x0, y0, x1, y1 = match.groups()
        entries.append((direction, re.findall(r"net:(\S+)", sources), int(capacity), int(usage),
                        int(overflow), float(x0), float(y0), float(x1), float(y1)))
        position = match.end()
    return entries


def group(net):
    net = re.sub(r"\\?\[\d+\\?\]", "[]", net)
    net = re.sub(r"_\d+_$", "_N_", net)
    return re.sub(r"net\d+$", "netN", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=6.0, help="bin size in um")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()
    with open(args.report) as handle:
        entries = parse(handle.read())
    if not entries:
        print("no congestion entries")
        return 0
    totals = collections.Counter()
    bins = collections.Counter()
    for direction, _, _, _, overflow, x0, y0, _, _ in entries:
        totals[direction] += overflow
        bins[(int(x0 // args.bin), int(y0 // args.bin))] += overflow
    print(f"{len(entries)} congested routing cells, overflow horizontal {totals['Horizontal']}, "
          f"vertical {totals['Vertical']}")
    columns = int(args.width // args.bin) + 1
    rows = int(args.height // args.bin) + 1
    for row in range(rows - 1, -1, -1):
        line = "".join(" " if bins[(c, row)] == 0 else "." if bins[(c, row)] < 5
                       else "o" if bins[(c, row)] < 20 else "#" for c in range(columns))
        print(f"{row * args.bin:6.0f} |{line}|")
    print(f"bins of {args.bin} um from x = 0; '.' under 5, 'o' under 20, '#' 20 or more units")
    worst = max(bins, key=bins.get)
    nets = set()
    for _, names, _, _, _, x0, y0, _, _ in entries:
        if abs(int(x0 // args.bin) - worst[0]) <= 4 and abs(int(y0 // args.bin) - worst[1]) <= 4:
            nets.update(names)
    groups = collections.Counter(group(net) for net in nets)
    print(f"nets within 4 bins of the worst bin (x {worst[0] * args.bin:.0f}, y {worst[1] * args.bin:.0f}): "
          f"{len(nets)}")
    for name, count in groups.most_common(12):
        print(f"  {count:6d} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
