# ----------------------------------------------------------------------
# Makefile.top.mk    Build and run the top-level testbench
# ----------------------------------------------------------------------

# Included from the Makefile, or used alone from the root of the checkout:
#   make -f tb/Makefile.top.mk tb-top

ifndef SIMULATE
include tools/tools.mk
endif

BUILD          ?= build
TB_TOP_BUILD   := $(BUILD)/tb_top
TB_TOP_PERIOD  := 0.952
TB_TOP_THREADS ?= 2

TB_TOP_MODELS  := models/d2d_link_pkg.sv models/pf_sram_fault_pkg.sv \
                  models/fakeram_256x128.sv models/fakeram_256x64.sv models/d2d_phy.sv
TB_TOP_LISTS   := rtl/slice.f rtl/top.f tb/top.f
TB_TOP_SOURCES  = $(TB_TOP_MODELS) $(shell sed -e 's://.*::' $(TB_TOP_LISTS))
TB_TOP_FILES   := $(TB_TOP_MODELS) $(addprefix -f ,$(TB_TOP_LISTS))

# The clock gate wrapper instantiates a kit cell; its model comes from the kit as a library.
TB_TOP_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One entry per run; commas separate plusargs. The first twelve are the
# runs that the sign-off configuration lists, which allows no more. The
# last two run here only.
TB_TOP_RUNS := test=registers test=traffic test=traffic,sets=4,tags=40,seed=2 test=remote \
               test=probes test=same_addr test=errors test=resets test=link_reset \
               test=test_mode test=stalls test=workload test=eligibility test=broadcast

.PHONY: tb-top tb-top-build tb-top-sim tb-top-saturate

# ----------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------

$(TB_TOP_BUILD)/obj/Vpf_top_tb: $(TB_TOP_SOURCES) $(TB_TOP_LISTS)
	@mkdir -p $(TB_TOP_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_TOP_THREADS) \
	  --timescale 1ns/1ps --top-module pf_top_tb -Mdir $(TB_TOP_BUILD)/obj \
	  $(TB_TOP_FILES) -v $(TB_TOP_CELLS) \
	  > $(TB_TOP_BUILD)/verilator.log 2>&1 || { tail -30 $(TB_TOP_BUILD)/verilator.log; exit 1; }

tb-top-build: $(TB_TOP_BUILD)/obj/Vpf_top_tb

# Every run, each with its own log; a run passes when its last line is BENCH PASS.
tb-top: $(TB_TOP_BUILD)/obj/Vpf_top_tb
	@pass=0; fail=0; \
	for run in $(TB_TOP_RUNS); do \
	  name=$$(echo $$run | tr '=' '_'); \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(TB_TOP_PERIOD) > $(TB_TOP_BUILD)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_TOP_BUILD)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_TOP_BUILD)/$$name.log; then \
	    pass=$$((pass + 1)); result=pass; \
	  else \
	    fail=$$((fail + 1)); result=FAIL; \
	  fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE' $(TB_TOP_BUILD)/$$name.log)"; \
	done; \
	echo "tb-top: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The errors run with the error counters filled to saturation: some 131,000 cycles,
# too long for the sign-off runs, so it is run on its own.
tb-top-saturate: $(TB_TOP_BUILD)/obj/Vpf_top_tb
	@$< +test=errors +saturate +period_ns=$(TB_TOP_PERIOD) > $(TB_TOP_BUILD)/test_errors_saturate.log 2>&1; \
	last=$$(grep -v '^- ' $(TB_TOP_BUILD)/test_errors_saturate.log | tail -1); \
	grep -h '^NOTE.*saturation' $(TB_TOP_BUILD)/test_errors_saturate.log; \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_TOP_BUILD)/test_errors_saturate.log; then \
	  echo "tb-top-saturate: pass"; \
	else \
	  echo "tb-top-saturate: FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------

# One run, four-state from power-up: make -f tb/Makefile.top.mk tb-top-sim TB_TOP_RUN=test=registers
TB_TOP_RUN ?= test=registers

tb-top-sim:
	@mkdir -p $(TB_TOP_BUILD)
	$(SIMULATE) $(TB_TOP_FILES) -v $(TB_TOP_CELLS) --timescale 1ns/1ps --top pf_top_tb \
	  $$(echo $(TB_TOP_RUN) | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=$(TB_TOP_PERIOD) \
	  2>&1 | tee $(TB_TOP_BUILD)/sim_$$(echo $(TB_TOP_RUN) | tr '=,' '__').log | tail -5
