SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-test function top-early signoff views ci clean

all: ci

include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# sources of both levels: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run signoff/decoder_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_function/decoder_tile
	$(SIGNOFF) run signoff/decoder.toml --only lock,design,bench,coverage,mutants --out build/signoff_function/decoder

# the top is judged early on its synthesized netlist, with the tile's placed views
top-early: top-synth
	$(SIGNOFF) run signoff/decoder.toml --early $(DECODER_RESULTS)/1_2_yosys.v --out build/signoff_early/decoder

# every level from its sources to GDS, then the sign-off command and the
# project's own checks; each step runs even when one before it failed. The
# sign-off runs renew runs/signoff.csv (SIGNOFF_RECORD empty leaves it).
SIGNOFF_RECORD ?= --record
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory tile-final tile-abstract || failed=1; \
	$(SIGNOFF) run signoff/decoder_tile.toml $(SIGNOFF_RECORD) --out build/signoff/decoder_tile || failed=1; \
	$(MAKE) --no-print-directory top-final || failed=1; \
	$(SIGNOFF) run signoff/decoder.toml $(SIGNOFF_RECORD) --out build/signoff/decoder || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	test $$failed -eq 0

# hand-off views from the signed-off layouts: flow/views.mk

ci:
	bash .ci/run

clean:
	rm -rf build/*
