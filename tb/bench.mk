BENCH_OUT ?= build/bench
BENCH_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = tb/fakeram_256x64.sv $(BENCH_RTL) tb/decoder_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_RUNS ?= burst_workload latency random model_cases backpressure malformed flush_full registers \
	jtag_mbist mbist_traffic reset_core reset_fabric_tap
BENCH_PERIOD ?= 1.25
BENCH_JOBS ?= 4

.PHONY: bench bench-build

bench-build: $(BENCH_OUT)/decoder_tb

$(BENCH_OUT)/decoder_tb: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+BENCH_NODE_PROBE \
		-Itb --top-module decoder_tb --build-jobs $(BENCH_JOBS) \
		--Mdir $(BENCH_OUT)/obj -o ../decoder_tb \
		-v $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_OUT)/build.log 2>&1 \
		|| { tail -40 $(BENCH_OUT)/build.log; exit 1; }

# Each run passes when its last line of its own (Verilator's report lines
# start with "- ") is BENCH PASS.
bench: $(BENCH_OUT)/decoder_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_OUT)/decoder_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_OUT)/$$test.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_OUT)/$$test.log | tail -1); \
	  figures=$$(grep '^FIGURE' $(BENCH_OUT)/$$test.log | tr '\n' ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_OUT)/$$test.log; then \
	    printf '%-18s pass %6.2f s  %s\n' $$test $$seconds "$$figures"; \
	  else \
	    printf '%-18s FAIL %6.2f s  %s\n' $$test $$seconds "$$last"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0
