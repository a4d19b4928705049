export DESIGN_NAME = decoder_tile
export DESIGN_NICKNAME = decoder_tile
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/decoder_tile.json"))["files"]))')
export SDC_FILE = flow/decoder_tile/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export CORNER = WC
export SYNTH_CANONICALIZE_TCL = flow/decoder_tile/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# the flow SDC sources the constraints, so the mapper is given the period
export ABC_CLOCK_PERIOD_IN_PS = 1250

# floorplan
# the height and the notch are the specification's; the width puts the
# 5,770 um2 of cells of the first full floorplan at 58% of the rows' area
export DIE_AREA = 0 0 169.992 68.04
export CORE_AREA = 1.08 1.08 168.912 66.96
export NOTCH_WIDTH = 24.0
# the notch is 80 nm taller than the 46 um of the first floorplan: the
# 42 um SRAM with its 2 um halo above and below filled 46 um exactly, and the
# top moves the SRAM by up to half an M4 track pitch (24 nm) to put its pins
# on the tracks, which left 1.984 um of halo on one side. The rows stay as
# they were: the first row over the notch's 1.08 um margin starts at 47.25 um.
export NOTCH_HEIGHT = 46.08
export FOOTPRINT_TCL = flow/decoder_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/decoder_tile/scan_swap.tcl
export IO_CONSTRAINTS = flow/decoder_tile/pins.tcl
export PDN_TCL = flow/decoder_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = flow/decoder_tile/scan_stitch.tcl
# port buffers beside their pins, so that no boundary net holds a long wire
export PRE_RESIZE_TCL = flow/decoder_tile/port_buffers.tcl
# the repairs after placement and at global route aim 20% under the slew and
# capacitance limits: with the port buffers at their pins, the routed wire of
# one port net came out 1.3 ps over the 320 ps slew limit at SS
# (output1798/A) that the repair had met on the placement estimate
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# the platform estimates clock wires at 51 ohm/um; the tree runs on M4 to M6
# (19 to 20 ohm/um), so the tree and the repair after it use M5's figures
export LAYER_PARASITICS_FILE = flow/decoder_tile/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export SETUP_SLACK_MARGIN = 20
# flat timing gave the tile's hold 4 to 6 ps less slack than the tile alone
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/decoder_tile/post_cts.tcl
export TILE_SDC = flow/decoder_tile/flow.sdc

# routing
export MIN_CLK_ROUTING_LAYER = M4
