DECODER_WORK = build/decoder
# pinned: a run repeats exactly at a fixed thread count. 14 threads: the top
# runs alone, after the tile (K41: the detailed route took 1 h 59 min on 8
# threads, in 20.4 GB); its sign-off run waits for the route, for memory
DECODER_CORES ?= 14
DECODER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DECODER_TECH_LEF = $(DECODER_WORK)/platform/asap7_tech.lef
DECODER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/decoder/config.mk \
  WORK_HOME=$(DECODER_WORK) NUM_CORES=$(DECODER_CORES) TECH_LEF=$(DECODER_TECH_LEF) \
  DONT_USE_CELLS='$(DECODER_DONT_USE)' FILL_CELLS=
DECODER_RESULTS = $(DECODER_WORK)/results/asap7/decoder/base
DECODER_HASH = $(DECODER_WORK)/hash

# each stage reruns only when the content of its inputs changed: a hash file is
# rewritten only when its sums differ, and make then compares its date
define decoder_hash
	@mkdir -p $(DECODER_HASH)
	@sha256sum $(2) > $(DECODER_HASH)/$(1).new
	@cmp -s $(DECODER_HASH)/$(1).new $(DECODER_HASH)/$(1).sha && rm $(DECODER_HASH)/$(1).new || mv $(DECODER_HASH)/$(1).new $(DECODER_HASH)/$(1).sha
endef

# a stage's settings are its sections of config.mk, hashed apart from the rest;
# a section starts at a comment after a blank line, so comments inside it stay
decoder_settings = $(DECODER_HASH)/$(1).settings
define decoder_section
	@mkdir -p $(DECODER_HASH)
	@awk '/^# / && (NR == 1 || previous == "") {keep = ($$0 ~ /$(2)/)} keep {print} {previous = $$0}' flow/decoder/config.mk > $(DECODER_HASH)/$(1).settings
endef

# synthesis writes the first database, which carries the technology LEF
DECODER_SYNTH_INPUTS = $(call decoder_settings,synth) $(DECODER_TECH_LEF) flow/decoder/flow.sdc constraints/decoder/func.sdc flow/decoder/synth_canonicalize.tcl \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/decoder.json"))["files"]))' 2>/dev/null) \
  $(wildcard designs/decoder.json $(SYNTH_NETLIST_FILES) build/decoder_tile/abstract/decoder_tile_*.lib \
  build/decoder_tile/abstract/decoder_tile.lef)
DECODER_FLOORPLAN_INPUTS = $(DECODER_RESULTS)/1_2_yosys.v $(DECODER_RESULTS)/1_synth.sdc $(call decoder_settings,floorplan) \
  $(wildcard flow/decoder/floorplan*.tcl) flow/decoder/notch_rows.tcl flow/decoder/keepout.tcl flow/decoder/keepout_grid.tcl flow/decoder/pins.tcl \
  flow/decoder/pdn.tcl flow/decoder/bumps.tcl flow/decoder/scan_swap.tcl flow/decoder/scan_util.tcl $(DECODER_TECH_LEF) \
  $(wildcard build/decoder_tile/abstract/decoder_tile.lef)
DECODER_PLACE_INPUTS = $(DECODER_RESULTS)/2_floorplan.odb $(call decoder_settings,place) flow/decoder/global_place_pre.tcl \
  flow/decoder/global_place_post.tcl flow/decoder/detail_place_pre.tcl flow/decoder/detail_place_post.tcl \
  flow/decoder/scan_stitch.tcl flow/decoder/scan_util.tcl flow/decoder/pins.tcl \
  flow/decoder/pair_slices.tcl

DECODER_CTS_INPUTS = $(DECODER_RESULTS)/3_place.odb $(call decoder_settings,cts) flow/decoder/cts_pre.tcl \
  flow/decoder/post_cts.tcl flow/decoder/notch_cells.tcl flow/decoder/floorplan_util.tcl flow/decoder/flow.sdc \
  flow/decoder/scan_restitch.tcl flow/decoder/clock_split.tcl flow/decoder/clock_balance.tcl \
  constraints/decoder/func.sdc
DECODER_ROUTE_INPUTS = $(DECODER_RESULTS)/4_cts.odb $(call decoder_settings,route) flow/decoder/route_fill.tcl flow/decoder/fill_util.tcl \
  flow/decoder/global_route_pre.tcl flow/decoder/global_route_stage.tcl flow/decoder/global_route_post.tcl
DECODER_FINAL_INPUTS = $(DECODER_RESULTS)/5_route.odb $(call decoder_settings,final) flow/decoder/final_report_pre.tcl flow/decoder/via_pads.tcl \
  $(wildcard build/decoder_tile/results/6_final.gds)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-vt-hold top-final decoder-force
decoder-force:

# the kit's technology LEF with M1's end-of-line rule and the OVERLAP layer
# that the tile's L outline needs (flow/asap7_tech.py)
$(DECODER_TECH_LEF): flow/asap7_tech.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	python3 flow/asap7_tech.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $@ --overlap

$(DECODER_HASH)/synth.sha: decoder-force $(DECODER_TECH_LEF)
	$(call decoder_section,synth,sources|corners|synthesis)
	$(call decoder_hash,synth,$(DECODER_SYNTH_INPUTS))

$(DECODER_WORK)/synth.done: $(DECODER_HASH)/synth.sha | $(DECODER_TECH_LEF)
	$(DECODER_ORFS) clean_synth
	$(DECODER_ORFS) synth
	touch $@

top-synth: $(DECODER_WORK)/synth.done

$(DECODER_HASH)/floorplan.sha: $(DECODER_WORK)/synth.done decoder-force
	$(call decoder_section,floorplan,sources|corners|floorplan)
	$(call decoder_hash,floorplan,$(DECODER_FLOORPLAN_INPUTS))

$(DECODER_WORK)/floorplan.done: $(DECODER_HASH)/floorplan.sha
	$(DECODER_ORFS) do-floorplan
	touch $@

top-floorplan: $(DECODER_WORK)/floorplan.done

$(DECODER_HASH)/place.sha: $(DECODER_WORK)/floorplan.done decoder-force
	$(call decoder_section,place,sources|corners|placement)
	$(call decoder_hash,place,$(DECODER_PLACE_INPUTS))

$(DECODER_WORK)/place.done: $(DECODER_HASH)/place.sha
	$(DECODER_ORFS) do-place
	touch $@

top-place: $(DECODER_WORK)/place.done

$(DECODER_HASH)/cts.sha: $(DECODER_WORK)/place.done decoder-force
	$(call decoder_section,cts,sources|corners|clock tree)
	$(call decoder_hash,cts,$(DECODER_CTS_INPUTS))

$(DECODER_WORK)/cts.done: $(DECODER_HASH)/cts.sha
	$(DECODER_ORFS) clean_cts
	$(DECODER_ORFS) do-cts
	touch $@

top-cts: $(DECODER_WORK)/cts.done

# detailed routing starts only from a global route without overflow: the
# global router stops with an error on overflow, and its congestion report
# must not exist
$(DECODER_HASH)/route.sha: $(DECODER_WORK)/cts.done decoder-force
	$(call decoder_section,route,sources|corners|global route|detailed route)
	$(call decoder_hash,route,$(DECODER_ROUTE_INPUTS))

$(DECODER_WORK)/route.done: $(DECODER_HASH)/route.sha
	$(DECODER_ORFS) clean_route
	rm -f $(DECODER_WORK)/reports/asap7/decoder/base/congestion.rpt
	$(DECODER_ORFS) do-5_1_grt
	test ! -s $(DECODER_WORK)/reports/asap7/decoder/base/congestion.rpt
	$(DECODER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(DECODER_RESULTS)/5_route.odb $(DECODER_RESULTS)/5_route_routed.odb
	touch $@

top-route: $(DECODER_WORK)/route.done

# timing ECO on the routed database (flow/decoder/eco_timing.tcl): hold and
# setup repair with extracted wires, the new and resized cells legalized and
# their nets routed again; it reads the route's own result, kept as
# 5_route_routed.odb, and writes 5_route_eco.odb; DECODER_ECO = 0 passes the
# route's result through unchanged. It is on: on the 46.08 um notch the
# route alone met setup (+12.70 ps at SS with extracted wires) and hold
# after the threshold-voltage swaps (+3.04 ps), but sign-off read 73.66 ps of
# clock slew at TT (limit 60) at 6 registers of one calibration word's gated
# clock (K42), whose nine sinks span 95 um; only a wire change mends that
# (the placement estimate of the final database puts the net at 46.9 ps at
# SS, under the tree stage's 50 ps split limit), and the ECO splits such
# nets with extracted wires
DECODER_ECO ?= 1
DECODER_ECO_HOLD_MARGIN ?= 10
DECODER_ECO_SETUP_MARGIN ?= 5
DECODER_ECO_CLOCK_SLEW ?= 50
DECODER_ECO_INPUTS = $(DECODER_RESULTS)/5_route_routed.odb $(DECODER_HASH)/eco.settings flow/decoder/eco_timing.tcl flow/decoder/eco_util.tcl flow/decoder/clock_split.tcl flow/decoder/fill_util.tcl flow/decoder/global_route_pre.tcl \
  flow/decoder/floorplan_util.tcl flow/decoder/notch_cells.tcl flow/decoder/flow.sdc \
  $(wildcard build/decoder_tile/abstract/decoder_tile_*.lib)

$(DECODER_HASH)/eco.sha: $(DECODER_WORK)/route.done decoder-force
	@mkdir -p $(DECODER_HASH)
	@echo "eco $(DECODER_ECO) hold $(DECODER_ECO_HOLD_MARGIN) setup $(DECODER_ECO_SETUP_MARGIN) clock slew $(DECODER_ECO_CLOCK_SLEW)" > $(DECODER_HASH)/eco.settings
	$(call decoder_hash,eco,$(DECODER_ECO_INPUTS))

$(DECODER_WORK)/eco.done: $(DECODER_HASH)/eco.sha
	rm -f $(DECODER_RESULTS)/5_route.odb $(DECODER_RESULTS)/5_route_eco.odb*
ifeq ($(DECODER_ECO),1)
	ECO_IN=$(DECODER_RESULTS)/5_route_routed.odb ECO_OUT=$(DECODER_RESULTS)/5_route_eco.odb \
	  ECO_THREADS=$(DECODER_CORES) ECO_HOLD_MARGIN=$(DECODER_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(DECODER_ECO_SETUP_MARGIN) \
	  ECO_CLOCK_SLEW_LIMIT=$(DECODER_ECO_CLOCK_SLEW) \
	  FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads $(DECODER_CORES) flow/decoder/eco_timing.tcl \
	  > $(DECODER_WORK)/logs/asap7/decoder/base/5_4_eco.log 2>&1 || { tail -20 $(DECODER_WORK)/logs/asap7/decoder/base/5_4_eco.log; exit 1; }
	grep '^eco_timing' $(DECODER_WORK)/logs/asap7/decoder/base/5_4_eco.log
else
	cp $(DECODER_RESULTS)/5_route_routed.odb $(DECODER_RESULTS)/5_route_eco.odb
endif
	touch $@

top-eco: $(DECODER_WORK)/eco.done

# hold ECO by threshold-voltage swaps on the routed database
# (flow/decoder/eco_vt_hold.tcl): no cell moves and no wire changes, so the
# route of the timing ECO stands; it reads 5_route_eco.odb and writes
# 5_route.odb in five sessions: the clock drivers of port registers outside
# the skew target, and the drivers of pins over a Liberty slew or capacitance
# limit, are swapped first (port, apply), then the hold swaps are
# chosen on that result and applied (plan, apply), and the result is judged
# (check: a setup miss fails the stage; the hold and port skew that are left
# are printed). DECODER_VT_HOLD = 0 passes the database through unchanged.
# The port skew limit is sign-off's for ASAP7: 5% of the period.
DECODER_VT_HOLD ?= 1
DECODER_VT_HOLD_MARGIN ?= 3
DECODER_VT_SETUP_GUARD ?= 100
# a leaf buffer's swap is judged by the setup slack of the leaf's registers
# read after the swap, so its guard is only the timer's own error
DECODER_VT_LEAF_SETUP_GUARD ?= 25
# each round swaps one cell on the worst path of each endpoint under the
# margin; an endpoint fed from many registers (a calibration lane's select
# of 48 shadow registers) gains 0.3 to 1.5 ps a round, and the clean build
# of commit 96ac41e ended its 6 rounds with one such endpoint at -0.80 ps
DECODER_VT_ROUNDS ?= 16
DECODER_VT_PORT_SKEW_PCT ?= 5
DECODER_VT_PORT_SKEW_MARGIN ?= 5
DECODER_VT_INPUTS = $(DECODER_RESULTS)/5_route_eco.odb $(DECODER_HASH)/vt_hold.settings flow/decoder/eco_vt_hold.tcl flow/decoder/eco_util.tcl \
  flow/decoder/fill_util.tcl flow/decoder/flow.sdc constraints/decoder/func.sdc $(wildcard build/decoder_tile/abstract/decoder_tile_*.lib)
# each step: mode, database read, swap list, database or SPEF prefix written
DECODER_VT_STEPS = \
  port:5_route_eco.odb:5_route_vt_port.swaps:5_route_vt_port \
  apply:5_route_eco.odb:5_route_vt_port.swaps:5_route_vt_port.odb \
  plan:5_route_vt_port.odb:5_route_vt.swaps:5_route_vt_plan \
  apply:5_route_vt_port.odb:5_route_vt.swaps:5_route_vt.odb \
  check:5_route_vt.odb:5_route_vt.swaps:5_route_vt_check

$(DECODER_HASH)/vt_hold.sha: $(DECODER_WORK)/eco.done decoder-force
	@mkdir -p $(DECODER_HASH)
	@echo "vt hold $(DECODER_VT_HOLD) margin $(DECODER_VT_HOLD_MARGIN) guard $(DECODER_VT_SETUP_GUARD) leaf guard $(DECODER_VT_LEAF_SETUP_GUARD) rounds $(DECODER_VT_ROUNDS) port skew $(DECODER_VT_PORT_SKEW_PCT)% less $(DECODER_VT_PORT_SKEW_MARGIN)" > $(DECODER_HASH)/vt_hold.settings
	$(call decoder_hash,vt_hold,$(DECODER_VT_INPUTS))

$(DECODER_WORK)/vt_hold.done: $(DECODER_HASH)/vt_hold.sha
	rm -f $(DECODER_RESULTS)/5_route.odb $(DECODER_RESULTS)/5_route_vt*
ifeq ($(DECODER_VT_HOLD),1)
	step=0; for entry in $(DECODER_VT_STEPS); do \
	  step=$$((step + 1)); \
	  IFS=: read mode in swaps out <<< "$$entry"; \
	  log=$(DECODER_WORK)/logs/asap7/decoder/base/5_5_vt_$${step}_$$mode.log; \
	  VT_MODE=$$mode VT_IN=$(DECODER_RESULTS)/$$in VT_OUT=$(DECODER_RESULTS)/$$out VT_SWAPS=$(DECODER_RESULTS)/$$swaps \
	    VT_HOLD_MARGIN=$(DECODER_VT_HOLD_MARGIN) VT_SETUP_GUARD=$(DECODER_VT_SETUP_GUARD) VT_LEAF_SETUP_GUARD=$(DECODER_VT_LEAF_SETUP_GUARD) VT_ROUNDS=$(DECODER_VT_ROUNDS) \
	    VT_PORT_SKEW_PCT=$(DECODER_VT_PORT_SKEW_PCT) VT_PORT_SKEW_MARGIN=$(DECODER_VT_PORT_SKEW_MARGIN) \
	    VT_KEEP=$(DECODER_RESULTS)/5_route_vt_port.swaps \
	    FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash -threads $(DECODER_CORES) flow/decoder/eco_vt_hold.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^eco_vt_hold' $$log | grep -v ': round '; \
	done
	cp $(DECODER_RESULTS)/5_route_vt.odb $(DECODER_RESULTS)/5_route.odb
else
	cp $(DECODER_RESULTS)/5_route_eco.odb $(DECODER_RESULTS)/5_route.odb
endif
	touch $@

top-vt-hold: $(DECODER_WORK)/vt_hold.done

$(DECODER_HASH)/final.sha: $(DECODER_WORK)/vt_hold.done decoder-force
	$(call decoder_section,final,sources|corners|final)
	$(call decoder_hash,final,$(DECODER_FINAL_INPUTS))

$(DECODER_WORK)/final.done: $(DECODER_HASH)/final.sha
	rm -f $(DECODER_RESULTS)/6_*
	$(DECODER_ORFS) do-finish
	$(DECODER_ORFS) do-gds
	touch $@

top-final: $(DECODER_WORK)/final.done

# the placement picture of the run records
.PHONY: top-picture
top-picture: $(DECODER_WORK)/place.done
	DECODER_PICTURE_SOURCE=$(DECODER_RESULTS)/3_place.odb DECODER_PICTURE=$(CURDIR)/runs/decoder/floorplan.png \
	  DECODER_PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/decoder/picture.tcl < /dev/null

# the routed picture of the run records
.PHONY: top-routed-picture
top-routed-picture: $(DECODER_WORK)/final.done
	DECODER_PICTURE_SOURCE=$(DECODER_RESULTS)/6_final.odb DECODER_PICTURE=$(CURDIR)/runs/decoder/routed.png \
	  DECODER_PICTURE_WIDTH=900 DECODER_PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/decoder/picture.tcl < /dev/null
