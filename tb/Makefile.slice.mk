# ----------------------------------------------------------------------
# Makefile.slice.mk    Slice testbench builds and runs
# ----------------------------------------------------------------------

# Run from the root of the checkout, alone or included by the Makefile:
#   make -f tb/Makefile.slice.mk sim-slice         Verilator
#   make -f tb/Makefile.slice.mk sim-slice-tool    the team's simulator

ifndef SIMULATE
include tools/tools.mk
endif

SLICE_TB_DIR   ?= build/tb_slice
SLICE_PERIOD   := 0.952
SLICE_JOBS     ?= 2
SLICE_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLICE_MODELS   := models/pf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeram_256x64.sv
SLICE_SOURCES  := $(SLICE_MODELS) $(shell cat rtl/slice.f tb/slice.f)

# Runs as test:seed, each one bench run with its plusargs
SLICE_RUNS := directed:1 protocol:2 random:11 random:12 hotset:13 backpressure:14 \
              reset:15 errors:16 errors:19 broadcast:17 workload:18 waiting:20

.PHONY: sim-slice sim-slice-tool

# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------

$(SLICE_TB_DIR)/slice_all.f: rtl/slice.f tb/slice.f
	@mkdir -p $(@D)
	printf '%s\n' $(SLICE_MODELS) $(SLICE_CELLS) > $@
	cat rtl/slice.f tb/slice.f >> $@

# ----------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------

$(SLICE_TB_DIR)/verilator/pf_slice_tb: $(SLICE_TB_DIR)/slice_all.f $(SLICE_SOURCES)
	verilator --binary --timing -j $(SLICE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module pf_slice_tb \
	    -f $(SLICE_TB_DIR)/slice_all.f -Mdir $(SLICE_TB_DIR)/verilator -o pf_slice_tb \
	    > $(SLICE_TB_DIR)/verilator.log 2>&1 || (tail -30 $(SLICE_TB_DIR)/verilator.log; false)

# Every run is kept; a run passes when its last line is BENCH PASS.
sim-slice: $(SLICE_TB_DIR)/verilator/pf_slice_tb
	@mkdir -p $(SLICE_TB_DIR)/logs
	@failed=0; \
	for run in $(SLICE_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    log=$(SLICE_TB_DIR)/logs/$$test-$$seed.log; \
	    $< +test=$$test +seed=$$seed +period_ns=$(SLICE_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "pass  $$test seed $$seed"; \
	    else \
	        echo "FAIL  $$test seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------

sim-slice-tool: $(SLICE_TB_DIR)/slice_all.f
	@mkdir -p $(SLICE_TB_DIR)/logs
	@failed=0; \
	for run in $(SLICE_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    log=$(SLICE_TB_DIR)/logs/$$test-$$seed.tool.log; \
	    $(SIMULATE) -f $< --top pf_slice_tb +test=$$test +seed=$$seed \
	        +period_ns=$(SLICE_PERIOD) > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$test seed $$seed"; \
	    else \
	        echo "FAIL  $$test seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
