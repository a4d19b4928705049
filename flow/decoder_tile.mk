TILE_BUILD ?= build/decoder_tile
TILE_RESULTS = $(TILE_BUILD)/results
TILE_CONFIG = flow/decoder_tile/config.mk
# pinned: a run repeats exactly at a fixed thread count. 14 threads: the
# build folder starts empty on a new machine, and the tile is the top's
# input, so it runs alone on all but one core (notch tile at 8 threads:
# about 3 h 20 min from synthesis to the abstract views)
TILE_CORES ?= 14
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/decoder_tile.json"))["files"]))')

# the platform overwrites DONT_USE_CELLS, so it goes on the command line;
# DFFHQx4 has no scan twin
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the kit's technology LEF with M1's end-of-line rule (flow/asap7_tech.py)
TILE_TECH_LEF = $(TILE_BUILD)/platform/asap7_tech.lef

# one flow at a time in a build folder
TILE_FLOW = mkdir -p $(TILE_BUILD) && flock $(TILE_BUILD)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) VERILOG_FILES='$(TILE_RTL)' TECH_LEF=$(TILE_TECH_LEF) \
	WORK_HOME=$(TILE_BUILD) RESULTS_DIR=$(TILE_RESULTS) LOG_DIR=$(TILE_BUILD)/logs \
	REPORTS_DIR=$(TILE_BUILD)/reports OBJECTS_DIR=$(TILE_BUILD)/objects \
	NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)' FILL_CELLS='$(TILE_FILL)'

# plain fillers of each flavour, since the filler placer matches the implant
# of the neighbours; decap cells carry M1 shapes that routed wires don't avoid
TILE_FILL = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-lef tile-abstract tile-check \
	tile-early tile-picture tile-routed-picture tile-always

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-lef: $(TILE_BUILD)/abstract/decoder_tile.lef
tile-abstract: tile-lef $(foreach corner,slow fast typical,$(TILE_BUILD)/abstract/decoder_tile_$(corner).lib)

# stage inputs by content: the checkout is laid anew each session, so file
# dates say nothing. A stamp is rewritten only when its inputs' hash changes,
# and each stage also follows the database of the stage before.
define tile_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# the settings of the stages ahead of the one labelled
tile_config_until = sed '/^\# $(1)$$/,$$d' $(TILE_CONFIG)

# synthesis writes the first database, which carries the technology LEF
$(TILE_BUILD)/stamps/synth: tile-always $(TILE_TECH_LEF)
	@test -n "$(TILE_RTL)" || { echo "no RTL files for decoder_tile in designs/decoder_tile.json"; exit 1; }
	$(call tile_stamp,cat $(TILE_RTL) $(TILE_TECH_LEF) flow/decoder_tile/synth_canonicalize.tcl; $(call tile_config_until,floorplan); \
		echo '$(TILE_DONT_USE)')

$(TILE_TECH_LEF): flow/asap7_tech.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	python3 flow/asap7_tech.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $@

$(TILE_BUILD)/stamps/floorplan: tile-always
	$(call tile_stamp,$(call tile_config_until,placement); cat flow/decoder_tile/floorplan.tcl \
		flow/decoder_tile/scan_swap.tcl flow/decoder_tile/pins.tcl flow/decoder_tile/pdn.tcl \
		flow/decoder_tile/flow.sdc constraints/decoder_tile/func.sdc)

$(TILE_BUILD)/stamps/place: tile-always
	$(call tile_stamp,$(call tile_config_until,clock tree); cat flow/decoder_tile/scan_stitch.tcl flow/decoder_tile/port_buffers.tcl)

$(TILE_BUILD)/stamps/cts: tile-always
	$(call tile_stamp,$(call tile_config_until,routing); cat flow/decoder_tile/parasitics.tcl \
		flow/decoder_tile/post_cts.tcl flow/decoder_tile/flow.sdc constraints/decoder_tile/func.sdc)

$(TILE_BUILD)/stamps/route: tile-always
	$(call tile_stamp,cat $(TILE_CONFIG))

$(TILE_BUILD)/stamps/fill: tile-always
	$(call tile_stamp,echo '$(TILE_FILL)')

$(TILE_BUILD)/stamps/abstract: tile-always
	$(call tile_stamp,cat $(TILE_CONFIG) flow/decoder_tile/abstract.tcl constraints/decoder_tile/func.sdc)

# offered SLVT, the mapper took it for 31% of the cells, over the
# specification's 28%: synthesis maps to LVT and RVT, and SLVT is left to the
# repair steps
$(TILE_RESULTS)/1_synth.odb: TILE_DONT_USE += *_ASAP7_75t_SL
$(TILE_RESULTS)/1_synth.odb: $(TILE_BUILD)/stamps/synth
	$(TILE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

# synthesis takes only the period from the constraints, so they enter here
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/stamps/floorplan
	cp flow/decoder_tile/flow.sdc $(TILE_RESULTS)/1_synth.sdc
	$(TILE_FLOW) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/stamps/place
	$(TILE_FLOW) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/stamps/cts
	$(TILE_FLOW) do-cts

# detailed routing starts only from a global route without overflow (the
# global router stops on one) and with setup nearly met; a slower one is set
# aside, so that the next run routes it again
TILE_ROUTE_MIN_SLACK ?= -20
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/stamps/route
	$(TILE_FLOW) do-5_1_grt
	@python3 -c 'import json, sys; slack = json.load(open("$(TILE_BUILD)/logs/5_1_grt.json"))["globalroute__timing__setup__ws"]; \
		print(f"global route: worst setup slack {slack:.1f} ps, least to go on $(TILE_ROUTE_MIN_SLACK) ps"); \
		sys.exit(slack < $(TILE_ROUTE_MIN_SLACK))' || { mv $@ $(TILE_RESULTS)/5_1_grt-slow.odb; exit 1; }

$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) do-5_2_route

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_route.odb $(TILE_BUILD)/stamps/fill
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# the stream's LEF paths count from the DEF's folder, so it is written beside
# the DEF; its vias and pins are counted against the database
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-finish do-gds
	$(PYTHON_EXE) flow/decoder_tile/gds_check.py $(TILE_RESULTS)/6_final.def $@ || { mv $@ $@.failed; exit 1; }

$(TILE_BUILD)/abstract/decoder_tile.lef: $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/stamps/abstract
	$(TILE_FLOW) run RUN_SCRIPT=flow/decoder_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_lef \
		TILE_VIEW=lef TILE_SOURCE=$(TILE_RESULTS)/6_final.odb TILE_ABSTRACT_DIR=$(@D)

$(TILE_BUILD)/abstract/decoder_tile_%.lib: $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/stamps/abstract
	$(TILE_FLOW) run RUN_SCRIPT=flow/decoder_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
		TILE_VIEW=$* TILE_SOURCE=$(TILE_RESULTS)/6_final.odb TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
		TILE_ABSTRACT_DIR=$(@D)

tile-check: $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/3_place.odb
	openroad -exit -no_splash -python scripts/check_floorplan_tile.py \
		--config $(TILE_CONFIG) --floorplan $(TILE_RESULTS)/2_floorplan.odb --placed $(TILE_RESULTS)/3_place.odb

tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/decoder_tile.toml --early $< --out build/signoff_early_tile

# the placement picture of the run records
tile-picture: $(TILE_RESULTS)/3_place.odb
	TILE_PICTURE_SOURCE=$< TILE_PICTURE=runs/decoder_tile/placement.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/decoder_tile/picture.tcl < /dev/null

tile-routed-picture: $(TILE_RESULTS)/6_final.gds
	TILE_PICTURE_SOURCE=$(TILE_RESULTS)/6_final.odb TILE_PICTURE=runs/decoder_tile/routed.png TILE_PICTURE_ROUTED=1 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/decoder_tile/picture.tcl < /dev/null

# views of the placed tile, for a top synthesized before the tile is routed (CI)
TILE_PLACED_VIEWS = $(TILE_BUILD)/abstract_placed
tile-placed-views: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) run RUN_SCRIPT=flow/decoder_tile/abstract.tcl RUN_LOG_NAME_STEM=placed_abstract_lef \
		TILE_VIEW=lef TILE_SOURCE=$< TILE_ABSTRACT_DIR=$(TILE_PLACED_VIEWS)
	for corner in slow fast typical; do \
	  $(TILE_FLOW) run RUN_SCRIPT=flow/decoder_tile/abstract.tcl RUN_LOG_NAME_STEM=placed_abstract_$$corner \
	    TILE_VIEW=$$corner TILE_SOURCE=$< TILE_SPEF= TILE_ABSTRACT_DIR=$(TILE_PLACED_VIEWS) || exit 1; \
	done
