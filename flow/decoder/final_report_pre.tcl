# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis then stops (PSM-0021: the resistance map holds invalid values).
# The bump straps are on M8 and M9; their resistance per length is taken from
# the kit's extraction rules (the M8 and M9 entries of the platform's
# rcx_patterns.rules, at their minimum width).
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# supply vias' M4 pads to an odd number of widths (M4.W.3)
source flow/decoder/via_pads.tcl
