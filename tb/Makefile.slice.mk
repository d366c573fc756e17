# ----------------------------------------------------------------------
# Makefile.slice.mk    Slice testbench builds and runs
# ----------------------------------------------------------------------

# Run from the root of the checkout, alone or included by the Makefile:
#   make -f tb/Makefile.slice.mk sim-slice              Verilator
#   make -f tb/Makefile.slice.mk sim-slice-banks2       Verilator, two lookup banks
#   make -f tb/Makefile.slice.mk sim-slice-waiting-20   one run (test-seed)
#   make -f tb/Makefile.slice.mk sim-slice-tool         the team's simulator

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

# Added to every run, for example +max_failures=20 or +case=NAME
SLICE_PLUSARGS ?=

.PHONY: sim-slice sim-slice-banks2 sim-slice-tool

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

# $(1): file list, $(2): output folder
define slice_verilate
	verilator --binary --timing -j $(SLICE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module pf_slice_tb \
	    -f $(1) -Mdir $(2) -o pf_slice_tb \
	    > $(2).log 2>&1 || (tail -30 $(2).log; false)
endef

# Every run is kept; a run passes when its last line is BENCH PASS.
# $(1): bench, $(2): runs, $(3): log folder, $(4): plusargs
define slice_runs
	@mkdir -p $(3)
	@failed=0; \
	for run in $(2); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    log=$(3)/$$test-$$seed.log; \
	    $(1) +test=$$test +seed=$$seed $(4) $(SLICE_PLUSARGS) +period_ns=$(SLICE_PERIOD) \
	        > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "pass  $$test seed $$seed"; \
	    else \
	        echo "FAIL  $$test seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed
endef

$(SLICE_TB_DIR)/verilator/pf_slice_tb: $(SLICE_TB_DIR)/slice_all.f $(SLICE_SOURCES)
	$(call slice_verilate,$<,$(SLICE_TB_DIR)/verilator)

sim-slice: $(SLICE_TB_DIR)/verilator/pf_slice_tb
	$(call slice_runs,$<,$(SLICE_RUNS),$(SLICE_TB_DIR)/logs,)

sim-slice-%: $(SLICE_TB_DIR)/verilator/pf_slice_tb
	$(call slice_runs,$<,$(subst -,:,$*),$(SLICE_TB_DIR)/logs,)

# ----------------------------------------------------------------------
# Two lookup banks
# ----------------------------------------------------------------------

# The bench instantiates the slice without a parameter, so two banks are
# built from a copy of the RTL whose only change is the default of
# LOOKUP_BANKS; +lookup_banks tells the bench.
SLICE_BANKS2_DIR  := $(SLICE_TB_DIR)/banks2
SLICE_BANKS2_RUNS ?= $(SLICE_RUNS)

$(SLICE_BANKS2_DIR)/pf_slice.sv: rtl/slice/pf_slice.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int LOOKUP_BANKS = \)1$$/\12/' $< > $@
	grep -q '^  parameter int LOOKUP_BANKS = 2$$' $@

$(SLICE_BANKS2_DIR)/slice_all.f: $(SLICE_TB_DIR)/slice_all.f $(SLICE_BANKS2_DIR)/pf_slice.sv
	sed 's|^rtl/slice/pf_slice.sv$$|$(SLICE_BANKS2_DIR)/pf_slice.sv|' $< > $@
	grep -q '^$(SLICE_BANKS2_DIR)/pf_slice.sv$$' $@

$(SLICE_BANKS2_DIR)/verilator/pf_slice_tb: $(SLICE_BANKS2_DIR)/slice_all.f $(SLICE_SOURCES)
	$(call slice_verilate,$<,$(SLICE_BANKS2_DIR)/verilator)

sim-slice-banks2: $(SLICE_BANKS2_DIR)/verilator/pf_slice_tb
	$(call slice_runs,$<,$(SLICE_BANKS2_RUNS),$(SLICE_BANKS2_DIR)/logs,+lookup_banks=2)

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
