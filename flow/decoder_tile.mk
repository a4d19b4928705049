TILE_BUILD ?= build/decoder_tile
TILE_RESULTS = $(TILE_BUILD)/results
TILE_CONFIG = flow/decoder_tile/config.mk
TILE_CORES ?= 4
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/decoder_tile.json"))["files"]))')

# the platform overwrites DONT_USE_CELLS, so it goes on the command line;
# DFFHQx4 has no scan twin
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# one flow at a time in a build folder
TILE_FLOW = mkdir -p $(TILE_BUILD) && flock $(TILE_BUILD)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) VERILOG_FILES='$(TILE_RTL)' \
	WORK_HOME=$(TILE_BUILD) RESULTS_DIR=$(TILE_RESULTS) LOG_DIR=$(TILE_BUILD)/logs \
	REPORTS_DIR=$(TILE_BUILD)/reports OBJECTS_DIR=$(TILE_BUILD)/objects \
	NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-lef tile-abstract tile-check tile-early tile-picture tile-always

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-lef: $(TILE_BUILD)/abstract/decoder_tile.lef
tile-abstract: tile-lef $(TILE_BUILD)/abstract/decoder_tile_slow.lib $(TILE_BUILD)/abstract/decoder_tile_fast.lib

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

$(TILE_BUILD)/stamps/synth: tile-always
	@test -n "$(TILE_RTL)" || { echo "no RTL files for decoder_tile in designs/decoder_tile.json"; exit 1; }
	$(call tile_stamp,cat $(TILE_RTL); $(call tile_config_until,floorplan); echo '$(TILE_DONT_USE)')

$(TILE_BUILD)/stamps/floorplan: tile-always
	$(call tile_stamp,$(call tile_config_until,placement); cat flow/decoder_tile/floorplan.tcl \
		flow/decoder_tile/scan_swap.tcl flow/decoder_tile/pins.tcl flow/decoder_tile/pdn.tcl \
		flow/decoder_tile/flow.sdc constraints/decoder_tile/func.sdc)

$(TILE_BUILD)/stamps/place: tile-always
	$(call tile_stamp,$(call tile_config_until,clock tree); cat flow/decoder_tile/scan_stitch.tcl)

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

$(TILE_BUILD)/abstract/decoder_tile.lef: $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/stamps/abstract
	$(TILE_FLOW) run RUN_SCRIPT=flow/decoder_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_lef \
		TILE_VIEW=lef TILE_LEF_SOURCE=$< TILE_ABSTRACT_DIR=$(@D)

$(TILE_BUILD)/abstract/decoder_tile_%.lib: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/stamps/abstract
	$(TILE_FLOW) run RUN_SCRIPT=flow/decoder_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
		TILE_VIEW=$* TILE_LIB_SOURCE=$< TILE_ABSTRACT_DIR=$(@D)

tile-check: $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/3_place.odb
	openroad -exit -no_splash -python scripts/check_floorplan_tile.py \
		--config $(TILE_CONFIG) --floorplan $(TILE_RESULTS)/2_floorplan.odb --placed $(TILE_RESULTS)/3_place.odb

tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/decoder_tile.toml --early $< --out build/signoff_early_tile

# the placement picture of the run records
tile-picture: $(TILE_RESULTS)/3_place.odb
	TILE_PICTURE_SOURCE=$< TILE_PICTURE=runs/decoder_tile/placement.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/decoder_tile/picture.tcl < /dev/null
