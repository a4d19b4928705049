#!/usr/bin/env python3
"""Writes the technology LEF that both levels route with: the kit's ASAP7
technology LEF with the end-of-line spacing of M1 and M3 that the ASAP7 PDK
Design Rule Manual (section 3.12, M1.S.2 to M1.S.5, which hold for M3 too)
asks for, and, for the top, the OVERLAP layer that the tile's L outline
needs.

The kit's M1 has only its 18 nm spacing, so the router may land a V1 on a
cell pin off the pin's centre, and the via's M1 pad then stands out of the
pin as a line end 18 nm from the cell's next M1 shape, where the manual asks
25 nm from a line end to a side and 31 nm between line ends. The kit's M3
counts only edges under 25 nm as line ends and keeps 18 nm in front of
them, so the 34 nm tall M3 pads of the power grid's via stacks stand 18 nm
from the next track's wires, where the manual asks 25. The rule added to
both layers is the form that the kit's LEF uses, at the manual's values: an
edge under 37 nm between convex corners keeps 25 nm to any shape in front of
it and 31 nm to another such edge.

usage: asap7_tech.py KIT.lef OUT.lef [--overlap]
"""
import sys

M1_KEEPOUT = ' PROPERTY LEF58_EOLKEEPOUT "EOLKEEPOUT 0.01825 EXTENSION 0.0 0.0 0.031 ;" ; # Tip to Tip Spacing'
M1_RULE = ' PROPERTY LEF58_SPACING "SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0125 ENDTOEND 0.031 ; " ;'
M3_END = ' PARALLELEDGE 0.025 WITHIN 0.02 ; " ;'
M3_RULE = [' PARALLELEDGE 0.025 WITHIN 0.02 ;', ' SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0125 ENDTOEND 0.031 ; " ;']
OVERLAP = [("#LAYER OVERLAP", "LAYER OVERLAP"), ("#  TYPE OVERLAP ;", "  TYPE OVERLAP ;"), ("#END OVERLAP", "END OVERLAP")]


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 2 or set(sys.argv[1:]) - set(args) - {"--overlap"}:
        print(__doc__)
        return 2
    with open(args[0]) as f:
        lines = f.read().split("\n")
    out, layer, m1, m3 = [], None, 0, 0
    for line in lines:
        if line.startswith("LAYER "):
            layer = line.split()[1]
        if "--overlap" in sys.argv:
            for old, new in OVERLAP:
                if line.startswith(old):
                    line = new + line[len(old):]
        if layer == "M3" and line == M3_END:
            out.extend(M3_RULE)
            m3 += 1
            continue
        out.append(line)
        if layer == "M1" and line == M1_KEEPOUT:
            out.append(M1_RULE)
            m1 += 1
    if m1 != 1 or m3 != 1:
        print(f"asap7_tech.py: found M1's keep-out line {m1} times and the end of M3's spacing {m3} times "
              f"in {args[0]}, not once each")
        return 1
    text = "\n".join(out)
    if "--overlap" in sys.argv and "\nLAYER OVERLAP" not in text:
        print(f"asap7_tech.py: no commented OVERLAP layer in {args[0]}")
        return 1
    with open(args[1], "w") as f:
        f.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
