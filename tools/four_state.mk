# ----------------------------------------------------------------------
# four_state.mk    Four-state reset check of the routed netlists
# ----------------------------------------------------------------------

# The targets read the flow's netlists and build none, so the flow runs
# first. Each run starts from unknown state and passes only on the
# bench's pass line with exit 0.

FOUR_STATE_DIR          := $(BUILD)/four_state
FOUR_STATE_RESET_CYCLES ?= 16
FOUR_STATE_THREADS      ?= 4
FOUR_STATE_TIMEOUT      ?= 600

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Each level's final netlist. The top's four slices are the slice's
# hand-off netlist, on which the top was built.
FOUR_STATE_NETLIST.pf_slice ?= $(BUILD)/pf_slice/final.v
FOUR_STATE_NETLIST.pf_top   ?= $(BUILD)/pf_top/final.v
FOUR_STATE_SLICE_NETLIST    ?= $(BUILD)/pf_slice/views/pf_slice.v

FOUR_STATE_WORK.pf_slice ?= $(FOUR_STATE_DIR)/pf_slice
FOUR_STATE_WORK.pf_top   ?= $(FOUR_STATE_DIR)/pf_top

four_state_netlists.pf_slice = $(FOUR_STATE_NETLIST.pf_slice)
four_state_netlists.pf_top   = $(FOUR_STATE_NETLIST.pf_top) $(FOUR_STATE_SLICE_NETLIST)

FOUR_STATE_MODELS        := models/pf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeram_256x64.sv
four_state_models.pf_top := models/d2d_link_pkg.sv models/d2d_phy.sv
four_state_define.pf_top := +define+RESET_X_TOP

# The kit models the RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones renamed, in the build folder.
FOUR_STATE_CELL_DIR    := $(PLATFORM)/verilog/stdcell
FOUR_STATE_KIT_CELLS   := $(addprefix $(FOUR_STATE_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v \
                            INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v \
                            SIMPLE_RVT_TT_201020.v) $(FOUR_STATE_CELL_DIR)/empty.v
FOUR_STATE_CELL_COPIES := $(FOUR_STATE_DIR)/cells/cells_L.v $(FOUR_STATE_DIR)/cells/cells_SL.v

$(FOUR_STATE_DIR)/cells/cells_%.v: $(FOUR_STATE_KIT_CELLS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# ----------------------------------------------------------------------
# Checked outputs
# ----------------------------------------------------------------------

# Each entry is RULE:PATTERN, and every pattern must match an output of
# the netlist. CORE and AXI outputs must be low in that reset and known
# after it, and KNOWN outputs known from the last cycle of the reset on.
# INFO outputs are only shown. The scan outputs follow the last flop of
# each chain, which the layout picks by place and which is often a data
# register without reset, so they are not checked.
FOUR_STATE_PORTS.pf_slice := CORE:^(mesh|d2d)_[a-z_]+_valid$$ CORE:^(mesh|d2d)_[a-z_]+_ready$$ \
                             CORE:^bank_cmd_valid$$ KNOWN:^status_(ready|ce|ue|stray)$$ \
                             INFO:^scan_out$$

FOUR_STATE_PORTS.pf_top := CORE:^mesh[0-3]_[a-z_]+_valid$$ CORE:^mesh[0-3]_[a-z_]+_ready$$ \
                           CORE:^bank[0-3]_cmd_valid$$ AXI:^axi_[a-z]+valid$$ AXI:^axi_[a-z]+ready$$ \
                           KNOWN:^axi_[br]resp$$ KNOWN:^irq_error$$ INFO:^scan_out$$

# PHY pins, named by its abstract and checked at the top's instance
FOUR_STATE_PHY_LEF       := views/d2d_phy.lef
FOUR_STATE_PHY_PINS      := CORE:^(tx|rx)_valid$$ CORE:^(tx|rx)_credit$$ CORE:^rst_n$$
four_state_inputs.pf_top := $(FOUR_STATE_PHY_LEF)

# Output names of the first module of netlist $(1), one a line
four_state_outputs = sed -n -E '/^ *wire /q; s/^ *output +(\[[0-9]+:[0-9]+\] +)?([A-Za-z0-9_]+) *;.*/\2/p' $(1)

# Rule and name of each name of file $(1) that a pattern of $(2) matches,
# with $(3) before the name
four_state_select = for entry in $(foreach pattern,$(2),'$(pattern)'); do \
      rule=$$(echo "$$entry" | cut -d: -f1); pattern=$$(echo "$$entry" | cut -d: -f2-); \
      grep -E "$$pattern" $(1) | sed "s/^/$$rule $(3)/" | grep . \
        || { echo "four-state: nothing in $(1) matches $$pattern" >&2; exit 1; }; \
    done

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

.PHONY: four-state-pf_slice four-state-pf_top four-state-selftest

four-state-pf_slice four-state-pf_top: four-state-%: $(FOUR_STATE_CELL_COPIES)
	@mkdir -p $(FOUR_STATE_WORK.$*)
	@rm -f $(FOUR_STATE_WORK.$*)/sim.log $(FOUR_STATE_WORK.$*)/reset_x_ports.svh
	@for input in $(four_state_netlists.$*) $(four_state_inputs.$*); do \
	  test -s $$input || { echo "four-state: $$input is missing"; exit 1; }; \
	done

# Port list
	@work=$(FOUR_STATE_WORK.$*); \
	$(call four_state_outputs,$(FOUR_STATE_NETLIST.$*)) > $$work/outputs.txt; \
	declared=$$(sed -n -E '/^ *wire /q; /^ *output /p' $(FOUR_STATE_NETLIST.$*) | wc -l); \
	test $$declared -eq $$(wc -l < $$work/outputs.txt) \
	  || { echo "four-state: $$declared outputs declared in $(FOUR_STATE_NETLIST.$*), $$(wc -l < $$work/outputs.txt) read"; exit 1; }; \
	{ $(call four_state_select,$$work/outputs.txt,$(FOUR_STATE_PORTS.$*)); } > $$work/ports.txt || exit 1; \
	if [ $* = pf_top ]; then \
	  phy=$$(sed -n -E 's/^ *d2d_phy +\\?([^ ]+) .*/\1/p' $(FOUR_STATE_NETLIST.pf_top) | head -1); \
	  test -n "$$phy" || { echo "four-state: no PHY instance in $(FOUR_STATE_NETLIST.pf_top)"; exit 1; }; \
	  sed -n -E 's/^ *PIN +([A-Za-z0-9_]+)(\[[0-9]+\])? *$$/\1/p' $(FOUR_STATE_PHY_LEF) | sort -u > $$work/phy_pins.txt; \
	  { $(call four_state_select,$$work/phy_pins.txt,$(FOUR_STATE_PHY_PINS),$$phy.); } >> $$work/ports.txt || exit 1; \
	fi; \
	awk '!seen[$$2]++ { printf "`RESET_X_PORT(\"%s\", dut.%s, %s)\n", $$2, $$2, $$1 }' $$work/ports.txt \
	  > $$work/reset_x_ports.svh; \
	echo "four-state: $* checks $$(grep -vc ^INFO $$work/ports.txt) outputs"

# Simulation
	@echo "run: four-state $*"
	@start=$$(date +%s); \
	timeout $(FOUR_STATE_TIMEOUT) $(SIMULATE) --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) \
	  -nospecify --timescale 1ns/1ps --seed 1 --top reset_x_tb +incdir+$(FOUR_STATE_WORK.$*) \
	  $(four_state_define.$*) $(FOUR_STATE_MODELS) $(four_state_models.$*) \
	  $(addprefix -v ,$(FOUR_STATE_KIT_CELLS) $(FOUR_STATE_CELL_COPIES)) $(four_state_netlists.$*) tb/gate/reset_x_tb.sv \
	  +reset_cycles=$(FOUR_STATE_RESET_CYCLES) > $(FOUR_STATE_WORK.$*)/sim.log 2>&1; \
	status=$$?; \
	echo "four-state: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^(ERROR|power-up|open|unknown|not checked|checked):|^FOUR-STATE' $(FOUR_STATE_WORK.$*)/sim.log | head -60; \
	test $$status -eq 0 && [ "$$(grep '^FOUR-STATE' $(FOUR_STATE_WORK.$*)/sim.log | tail -1)" = "FOUR-STATE PASS" ]

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# Each case is a small slice netlist whose line "// expect" gives the
# outcome, pass or fail, and for a failure a text of the log.
FOUR_STATE_CASES := $(wildcard tests/cases/four_state/*.v)

four-state-selftest:
	@test -n "$(FOUR_STATE_CASES)" || { echo "four-state: no cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(FOUR_STATE_CASES); do \
	  name=$$(basename $$case .v); work=$(FOUR_STATE_DIR)/cases/$$name; \
	  expect=$$(sed -n -E 's:^// expect +::p' $$case); \
	  outcome=$${expect%% *}; says=$$(echo "$$expect" | sed -E 's/^[a-z]+ *//'); \
	  mkdir -p $$work; \
	  if $(MAKE) --no-print-directory four-state-pf_slice FOUR_STATE_NETLIST.pf_slice=$$case \
	       FOUR_STATE_WORK.pf_slice=$$work > $$work/make.log 2>&1; then result=pass; else result=fail; fi; \
	  if [ -n "$$outcome" ] && [ $$result = $$outcome ] && { [ -z "$$says" ] || grep -qF "$$says" $$work/make.log; }; then \
	    passed=$$((passed + 1)); echo "pass  $$name: $$result as expected"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name: $$result, expected $$expect"; tail -5 $$work/make.log; \
	  fi; \
	done; \
	echo "four-state-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
