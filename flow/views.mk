VIEWS ?= build/views
VIEWS_WORK ?= $(VIEWS).work
VIEWS_TILE_SIGNOFF ?= build/signoff/decoder_tile
VIEWS_TOP_SIGNOFF ?= build/signoff/decoder
VIEWS_TILE_ABSTRACT ?= build/decoder_tile/abstract
VIEWS_THREADS ?= 1

# one SDC a mode, and func at least
VIEWS_TILE_MODES = $(or $(notdir $(wildcard constraints/decoder_tile/*.sdc)),func.sdc)
VIEWS_TOP_MODES = $(or $(notdir $(wildcard constraints/decoder/*.sdc)),func.sdc)
VIEWS_TILE_FILES = decoder_tile.gds decoder_tile.lef $(foreach corner,slow typical fast,decoder_tile_$(corner).lib) \
  decoder_tile.v $(foreach corner,SS TT FF,decoder_tile.$(corner).spef) $(VIEWS_TILE_MODES)
VIEWS_TOP_FILES = decoder.gds decoder.lef $(foreach corner,slow typical fast,decoder_$(corner).lib) \
  decoder.v $(foreach corner,SS TT FF,decoder.$(corner).spef) $(VIEWS_TOP_MODES) decoder_pins.csv decoder_bumps.csv
VIEWS_FILES = $(addprefix decoder_tile/,$(VIEWS_TILE_FILES)) $(addprefix decoder/,$(VIEWS_TOP_FILES))

.PHONY: views views-inputs

# every view is written afresh from the databases that sign-off judged
views: $(addprefix $(VIEWS)/,$(VIEWS_FILES))
	$(PYTHON) scripts/views_release.py manifest --folder $(VIEWS) \
	  --report $(VIEWS_TILE_SIGNOFF)/report.json --report $(VIEWS_TOP_SIGNOFF)/report.json $(VIEWS_FILES)

views-inputs:
	$(PYTHON) scripts/views_release.py inputs --report $(VIEWS_TILE_SIGNOFF)/report.json \
	  $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(wildcard constraints/decoder_tile/*.sdc)
	$(PYTHON) scripts/views_release.py inputs --report $(VIEWS_TOP_SIGNOFF)/report.json \
	  $(DECODER_RESULTS)/6_final.odb $(DECODER_RESULTS)/6_final.gds $(wildcard constraints/decoder/*.sdc) \
	  $(TILE_RESULTS)/6_final.gds $(VIEWS_TILE_ABSTRACT)/decoder_tile.lef $(wildcard $(VIEWS_TILE_ABSTRACT)/decoder_tile_*.lib)
	rm -f $(addprefix $(VIEWS)/,$(VIEWS_FILES) MANIFEST)
	mkdir -p $(VIEWS)/decoder_tile $(VIEWS)/decoder $(VIEWS_WORK)

# tile copies
$(VIEWS)/decoder_tile/decoder_tile.gds: views-inputs
	cp $(TILE_RESULTS)/6_final.gds $@

$(VIEWS)/decoder_tile/decoder_tile.lef: views-inputs
	cp $(VIEWS_TILE_ABSTRACT)/decoder_tile.lef $@

$(VIEWS)/decoder_tile/decoder_tile_%.lib: views-inputs
	cp $(VIEWS_TILE_ABSTRACT)/decoder_tile_$*.lib $@

$(VIEWS)/decoder_tile/decoder_tile.v: views-inputs
	cp $(VIEWS_TILE_SIGNOFF)/layout/final.v $@

$(VIEWS)/decoder_tile/decoder_tile.%.spef: views-inputs
	cp $(VIEWS_TILE_SIGNOFF)/parasitics/$*.spef $@

$(VIEWS)/decoder_tile/%.sdc: views-inputs
	cp constraints/decoder_tile/$*.sdc $@

# top copies
$(VIEWS)/decoder/decoder.gds: views-inputs
	cp $(DECODER_RESULTS)/6_final.gds $@

$(VIEWS)/decoder/decoder.v: views-inputs
	cp $(VIEWS_TOP_SIGNOFF)/layout/final.v $@

$(VIEWS)/decoder/decoder.%.spef: views-inputs
	cp $(VIEWS_TOP_SIGNOFF)/parasitics/$*.spef $@

$(VIEWS)/decoder/%.sdc: views-inputs
	cp constraints/decoder/$*.sdc $@

# top views written by openroad, one session each, timed
views_session = start=$$(date +%s); \
  $(1) openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(2) > $(VIEWS_WORK)/$(@F).log 2>&1 \
    || { tail -20 $(VIEWS_WORK)/$(@F).log; exit 1; }; \
  echo "$(@F): $$(($$(date +%s) - start)) s"

$(VIEWS)/decoder/decoder.lef: views-inputs
	@$(call views_session,VIEWS_DIR=$(@D) VIEWS_WORK=$(VIEWS_WORK) VIEWS_VIEW=lef VIEWS_ODB=$(DECODER_RESULTS)/6_final.odb,flow/decoder/views.tcl)

views_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
$(VIEWS)/decoder/decoder_%.lib: views-inputs
	@$(call views_session,VIEWS_DIR=$(@D) VIEWS_WORK=$(VIEWS_WORK) VIEWS_VIEW=$* VIEWS_ODB=$(VIEWS_TOP_SIGNOFF)/layout/final.odb \
	  VIEWS_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(call views_corner,$*).spef VIEWS_TILE_DIR=$(VIEWS_TILE_ABSTRACT),flow/decoder/views.tcl)

$(VIEWS)/decoder/decoder_pins.csv $(VIEWS)/decoder/decoder_bumps.csv &: views-inputs
	@$(call views_session,VIEWS_DIR=$(@D) VIEWS_ODB=$(DECODER_RESULTS)/6_final.odb,flow/decoder/pin_map.tcl)
