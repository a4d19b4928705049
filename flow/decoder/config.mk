export DESIGN_NAME = decoder
export DESIGN_NICKNAME = decoder
export PLATFORM = asap7

# sources and views
# the tile comes in as its Liberty cell: with its RTL read too, the netlist
# keeps the tile's parameters, which OpenSTA cannot read
ifeq ($(VERILOG_FILES),)
export VERILOG_FILES := $(filter-out rtl/decoder_tile.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/decoder.json"))["files"]))' 2>/dev/null))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/decoder/flow.sdc
export DECODER_SDC = flow/decoder/flow.sdc

export TILE_DIR ?= build/decoder_tile/abstract
export TILE_LEF ?= $(TILE_DIR)/decoder_tile.lef
export TILE_SLOW_LIB ?= $(wildcard $(TILE_DIR)/decoder_tile_slow.lib)
export TILE_FAST_LIB ?= $(wildcard $(TILE_DIR)/decoder_tile_fast.lib)
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_SLOW_LIB)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = flow/decoder/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1250

# floorplan
# spine height and channel width follow the congestion map of the first
# converged placement; at a spine of 30 um the fabric register file left
# 14,000 to 25,000 units of horizontal overflow after global routing at
# densities of 0.50 and 0.40, and at 40 um three units after five iterations
export TILE_CHANNEL = 11.88
export SPINE_HEIGHT = 40.0
export EDGE_X = 8.0
export EDGE_Y = 7.0
export SRAM_HALO = 2.0
export CORE_MARGIN_UM = 1.08
die_from_tile = awk -v c=$(TILE_CHANNEL) -v s=$(SPINE_HEIGHT) -v ex=$(EDGE_X) -v ey=$(EDGE_Y) -v m=$(1) \
  '/^ *SIZE/ {w = 2 * ex + 4 * $$2 + 3 * c; h = 2 * ey + 2 * $$4 + s; print m, m, w - m, h - m; exit}' $(TILE_LEF)
export DIE_AREA = $(shell $(call die_from_tile,0))
export CORE_AREA = $(shell $(call die_from_tile,$(CORE_MARGIN_UM)))
export MACRO_PLACEMENT_TCL = flow/decoder/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = flow/decoder/notch_rows.tcl
export FOOTPRINT_TCL = flow/decoder/pins.tcl
export POST_IO_PLACEMENT_TCL = flow/decoder/pins.tcl
export POST_FLOORPLAN_TCL = flow/decoder/scan_swap.tcl
export PDN_TCL = flow/decoder/pdn.tcl
export POST_PDN_TCL = flow/decoder/bumps.tcl
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0

# placement
# at 0.60 the placer packed the weight, shadow and fabric registers between
# x = 120 and 360 um, where the detailed router's first pass left two thirds of
# its markers; 0.35 spread them into the channels and cost 120 ps before the
# tree (density probe record); at 0.50 the fabric register file left 14,000
# units of horizontal overflow in the spine after global routing
export PLACE_DENSITY = 0.40
# the placer's congestion estimate spreads each net over its bounding box, and
# over a tile no layer is free, so every net across a tile counts as overflow
# that no inflation removes. Routability-driven placement with the global
# router's own map (-routability_use_grt) spread the fabric registers into the
# channels and strips, and its timing-driven pass stopped with a
# floating-point exception in the legalizer; the channels, strips and die ends
# carry no rows instead (flow/decoder/keepout.tcl)
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_TCL = flow/decoder/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/decoder/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = flow/decoder/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = flow/decoder/detail_place_post.tcl
# repair drops buffers of long nets over the tiles, where no row lies, and the
# port buffers start at the die edge; with the channels and strips blocked the
# nearest free row can lie a tile's height (68 um) and a strip away; the
# limits are in microns
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 90}
# with no rows in the channels and strips, the detailed placement optimizer
# (improve_placement) left 489 cells off the site grid and 303 overlaps in
# the notch rows, and check_placement then stopped on an index out of range
export ENABLE_DPO = 0

# clock tree
# the tree balances the tiles' insertion delay from their Liberty
# (min_clock_tree_path and max_clock_tree_path on clk)
export PRE_CTS_TCL = flow/decoder/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
# the tree builder puts the tiles' clock pins and the clock gates of the
# shadow, snapshot and MBIST registers on a macro tree of their own, whose
# sinks it clustered in groups of four up to 340 um across: on K40c one leaf
# buffer drove the shadow registers' gate 136 um away, and that wire, routed
# over 500 um of M5 and M6, made the gate's clock 469 ps late at sign-off
# (hold -321 ps into the shadow registers); a macro cluster spans at most
# 20 um, as a register cluster does. CTS_ARGS replaces the settings above, so
# they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -buf_list $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/decoder/post_cts.tcl
# 10 ps: with ideal clocks the placed scan hops (flop output to the next scan
# input) have 15 to 25 ps of hold slack at FF, so a 20 ps margin put a hold
# buffer on nearly every hop (7,515 hold buffers, 6,602 on scan inputs, 5,000
# of them in the densest stretch of the spine); routed wires only add delay to
# a hop, and the chains are ordered by clock leaf after the tree
export HOLD_SLACK_MARGIN = 10
# the repairs of design after the tree and at global route aim 20% under the
# slew and capacitance limits (the hooks set SLEW_MARGIN and CAP_MARGIN from
# this, so that placement keeps its own repair): K40e's routed wires, which
# the repairs had seen only as estimates, left 224 pins over the 320 ps
# limit at SS (worst 407 ps)
export DECODER_REPAIR_MARGIN = 20
# clock nets split after the tree above this slew at SS, in ps, and hold
# margin added at the SRAM clock pins for the repairs before routing
# (flow/decoder/post_cts.tcl)
export DECODER_CLOCK_SPLIT_SLEW = 50
export DECODER_SRAM_HOLD_MARGIN = 25
# the stage drops the placement variables, and its legalization after repair
# needs the same reach
export DECODER_LEGALIZE_ARGS := $(DETAIL_PLACEMENT_ARGS)

# global route
# the global router detours nets round the spine's congested stretches: on
# K40c, nets of 110 to 140 um span carried 390 to 500 um of wire (90 fF, up to
# 400 ps of wire delay at sign-off), which no repair had seen, since timing was
# repaired only with the placement estimate. The stage now repairs design and
# timing with the global route's parasitics, and its legalization takes the
# tiles as cover cells (flow/decoder/global_route_stage.tcl), so the collar
# cells stay in their notches; the most critical tenth of the nets is routed
# first.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose
# the kit has no antenna rules, and the repair's placement check fails on the
# tiles' notch cells
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = flow/decoder/global_route_stage.tcl
export POST_GLOBAL_ROUTE_TCL = flow/decoder/global_route_post.tcl

# detailed route and fill
# the fill step gets no cells (FILL_CELLS is empty on the flow's command line)
export DECODER_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export POST_DETAIL_ROUTE_TCL = flow/decoder/route_fill.tcl

# final and GDS
# the fakeram has no layout, so its cell stays empty in the GDS
export ADDITIONAL_GDS = build/decoder_tile/results/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x64
# the final report's drop analysis needs a resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = flow/decoder/final_report_pre.tcl
