# Python with the klayout module; the machine names it in PYTHON_EXE
PYTHON_EXE ?= python3

CHECKS_TOP_OUT ?= build/signoff/decoder
CHECKS_TILE_OUT ?= build/signoff/decoder_tile
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_OUT)/layout/final.v
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_OUT)/layout/final.v

XCHECK_NETLISTS ?= $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST)
VT_SHARE_DESIGNS ?= $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST)
SCAN_SHIFT_OUT ?= build/scan_shift
SCAN_SHIFT_TIMEOUT ?= 7200
FLAT_TIMING_OUT ?= build/flat_timing
FLAT_TIMING_MODES ?= func shift mbist
FLAT_TIMING_CORNERS ?= SS FF
FLAT_TIMING_THREADS ?= 4
MBIST_NETLIST_OUT ?= build/mbist_netlist
MBIST_NETLIST_FAULT ?= 5
MBIST_NETLIST_TIMEOUT ?= 3600
IR_MAPS_DATABASE ?= $(DECODER_RESULTS)/6_final.odb
IR_MAPS_TILE_LEF ?= build/decoder_tile/abstract/decoder_tile.lef
IR_MAPS_OUT ?= runs/decoder/ir

.PHONY: checks xcheck vt-share scan-shift flat-timing ir-maps mbist-netlist floorplan-check clock-pins short-edges \
  short-edges-cases

checks: xcheck vt-share scan-shift flat-timing ir-maps mbist-netlist floorplan-check clock-pins short-edges

# four-state simulation out of reset, on the RTL and on the netlists unless
# XCHECK_NETLISTS is empty
xcheck:
	scripts/xcheck/run.sh -out build/xcheck/rtl
	$(if $(strip $(XCHECK_NETLISTS)),scripts/xcheck/run.sh -out build/xcheck/netlist $(addprefix -netlist ,$(XCHECK_NETLISTS)))

vt-share:
	@failed=0; \
	for design in $(VT_SHARE_DESIGNS); do \
	  $(PYTHON) scripts/vt_share.py $$design || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# every chain of the tile alone, then every chain of the top through the tiles
scan-shift:
	$(PYTHON) scripts/scan_shift/scan_shift.py --top decoder_tile --netlist $(CHECKS_TILE_NETLIST) \
	  --clock clk --set scan_en=1 --set test_mode=1 --timeout $(SCAN_SHIFT_TIMEOUT) --out $(SCAN_SHIFT_OUT)/decoder_tile
	$(PYTHON) scripts/scan_shift/scan_shift.py --top decoder --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_TILE_NETLIST) \
	  --clock clk --clock hclk --set scan_en=1 --set test_mode=1 --timeout $(SCAN_SHIFT_TIMEOUT) --out $(SCAN_SHIFT_OUT)/decoder

# one session for each mode and corner, as sign-off times them
flat-timing:
	@mkdir -p $(FLAT_TIMING_OUT); failed=0; \
	for mode in $(FLAT_TIMING_MODES); do \
	  for corner in $(FLAT_TIMING_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(CHECKS_TOP_OUT) FLAT_BLOCK_OUT=$(CHECKS_TILE_OUT) \
	      sta -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit scripts/flat_timing.tcl \
	      > $(FLAT_TIMING_OUT)/$$mode-$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    grep -h '^flat\|^FLAT' $(FLAT_TIMING_OUT)/$$mode-$$corner.log || echo "$$mode $$corner: no result, see $(FLAT_TIMING_OUT)/$$mode-$$corner.log"; \
	  done; \
	done; \
	test $$failed -eq 0

# the tile run's static drop over each tile placement, added to the top run's
# drop at that tile's supply pins; the LEF gives the outline when the database
# is a DEF
ir-maps:
	openroad -exit -no_splash -threads 1 -python scripts/ir_maps.py --top-out $(CHECKS_TOP_OUT) --tile-out $(CHECKS_TILE_OUT) \
	  --placement $(IR_MAPS_DATABASE) --tile-lef $(IR_MAPS_TILE_LEF) --out $(IR_MAPS_OUT)

# March C- through the TAP on the top's netlist with the tile's, once on good
# SRAMs and once with a stuck cell in SRAM MBIST_NETLIST_FAULT
mbist-netlist:
	scripts/mbist_netlist/run.sh -top $(CHECKS_TOP_NETLIST) -tile $(CHECKS_TILE_NETLIST) \
	  -fault $(MBIST_NETLIST_FAULT) -timeout $(MBIST_NETLIST_TIMEOUT) -out $(MBIST_NETLIST_OUT)

# the top's floorplan rules on the final database (tiles, notches, ports,
# layers), then once on a copy with a cell moved onto a tile's L, where the
# check must fail
FLOORPLAN_CHECK_OUT ?= build/floorplan_check
floorplan-check:
	@mkdir -p $(FLOORPLAN_CHECK_OUT)
	ODB=$(IR_MAPS_DATABASE) openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan_top.tcl \
	  > $(FLOORPLAN_CHECK_OUT)/final.log 2>&1; status=$$?; tail -3 $(FLOORPLAN_CHECK_OUT)/final.log; test $$status -eq 0
	ODB=$(IR_MAPS_DATABASE) ODB_OUT=$(FLOORPLAN_CHECK_OUT)/bad.odb openroad -exit -no_init -no_splash -threads 1 \
	  scripts/check_floorplan_top_bad.tcl > $(FLOORPLAN_CHECK_OUT)/bad_write.log 2>&1 || { tail -3 $(FLOORPLAN_CHECK_OUT)/bad_write.log; exit 1; }
	ODB=$(FLOORPLAN_CHECK_OUT)/bad.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan_top.tcl \
	  > $(FLOORPLAN_CHECK_OUT)/bad.log 2>&1; status=$$?; grep 'over the L' $(FLOORPLAN_CHECK_OUT)/bad.log | head -2; \
	  if [ $$status -eq 0 ]; then echo "floorplan-check: the check passed a cell moved onto a tile's L"; exit 1; fi
	rm -f $(FLOORPLAN_CHECK_OUT)/bad.odb

# slew at every tile clock pin at TT, held to the kit's clock slew limit, and
# the arrival of each SRAM and tile against its registers at SS and FF
CLOCK_PINS_OUT ?= build/clock_pins
clock-pins:
	@mkdir -p $(CLOCK_PINS_OUT); failed=0; \
	for corner in TT SS FF; do \
	  CLOCK_PINS_CORNER=$$corner CLOCK_PINS_TOP_OUT=$(CHECKS_TOP_OUT) sta -no_init -no_splash -exit scripts/clock_pins.tcl \
	    > $(CLOCK_PINS_OUT)/$$corner.log 2>&1; status=$$?; \
	  grep -h '^clock_pins: worst\|^CLOCK PINS' $(CLOCK_PINS_OUT)/$$corner.log || echo "$$corner: no result, see $(CLOCK_PINS_OUT)/$$corner.log"; \
	  if [ $$corner = TT ] && [ $$status -ne 0 ]; then failed=1; fi; \
	  if [ $$corner != TT ] && ! grep -q '^clock_pins: worst' $(CLOCK_PINS_OUT)/$$corner.log; then failed=1; fi; \
	done; \
	test $$failed -eq 0

# gaps at short edges (scripts/short_edges.py) over the whole GDS of each
# level, after the check has been seen to fail on a layout with one gap under
# each rule and to pass the same gaps at the rule, and has measured the kit's
# cell layouts, which hold none
SHORT_EDGES_OUT ?= build/short_edges
SHORT_EDGES_LEVELS ?= decoder_tile:$(TILE_RESULTS)/6_final.gds decoder:$(DECODER_RESULTS)/6_final.gds
SHORT_EDGES_LIBRARIES = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
short-edges: short-edges-cases
	@failed=0; \
	for level in $(SHORT_EDGES_LEVELS); do \
	  name=$${level%%:*}; gds=$${level#*:}; \
	  $(PYTHON_EXE) scripts/short_edges.py $$gds --report $(SHORT_EDGES_OUT)/$$name.tsv \
	    > $(SHORT_EDGES_OUT)/$$name.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h '^VIOLATION\|^SHORT EDGES' $(SHORT_EDGES_OUT)/$$name.log || \
	    { echo "$$name: no result, see $(SHORT_EDGES_OUT)/$$name.log"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

short-edges-cases:
	@mkdir -p $(SHORT_EDGES_OUT)
	$(PYTHON_EXE) scripts/short_edges_cases.py $(SHORT_EDGES_OUT)/cases.gds $(SHORT_EDGES_OUT)/cases.expected
	@$(PYTHON_EXE) scripts/short_edges.py $(SHORT_EDGES_OUT)/cases.gds --report $(SHORT_EDGES_OUT)/cases.tsv \
	  > $(SHORT_EDGES_OUT)/cases.log 2>&1; status=$$?; tail -1 $(SHORT_EDGES_OUT)/cases.log; \
	if [ $$status -ne 1 ]; then echo "short-edges: exit $$status on the cases, not 1"; exit 1; fi; \
	awk -F'\t' 'NR > 1 {print $$1 "\t" $$2}' $(SHORT_EDGES_OUT)/cases.tsv | sort | uniq -c | \
	  awk '{print $$2 "\t" $$3 "\t" $$1}' > $(SHORT_EDGES_OUT)/cases.found; \
	if ! cmp -s $(SHORT_EDGES_OUT)/cases.expected $(SHORT_EDGES_OUT)/cases.found; then \
	  echo "short-edges: the cases' gaps found differ from those drawn:"; \
	  diff $(SHORT_EDGES_OUT)/cases.expected $(SHORT_EDGES_OUT)/cases.found; exit 1; fi; \
	echo "short-edges: every drawn gap under its rule found, none at its rule"
	@for gds in $(SHORT_EDGES_LIBRARIES); do \
	  $(PYTHON_EXE) scripts/short_edges.py $$gds --each-top > $(SHORT_EDGES_OUT)/$$(basename $$gds .gds).log 2>&1 || \
	    { tail -3 $(SHORT_EDGES_OUT)/$$(basename $$gds .gds).log; exit 1; }; \
	  tail -1 $(SHORT_EDGES_OUT)/$$(basename $$gds .gds).log; \
	done
