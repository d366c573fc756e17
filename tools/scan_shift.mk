# ----------------------------------------------------------------------
# scan_shift.mk    Scan shift simulation of the routed netlists
# ----------------------------------------------------------------------

# Run from the root of the checkout, alone or included by the Makefile:
#   make -f tools/scan_shift.mk scan-shift-pf_slice scan-shift-pf_top
# The targets build nothing of the flow, so each level must have reached
# its final stage. SCAN_FLOW can point them at another build's outputs.

ifndef SIMULATE
include tools/tools.mk
endif
include tools/gate_sim.mk

BUILD    ?= build
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

SCAN_FLOW       ?= $(BUILD)
SCAN_OUT        := $(BUILD)/scan
SCAN_CASES      := tests/cases/scan
SCAN_TIME_LIMIT ?= 600
SCAN_SEED       ?= 1

SCAN_NETLIST.pf_slice ?= $(SCAN_FLOW)/pf_slice/final.v
SCAN_CHAINS.pf_slice  ?= $(SCAN_FLOW)/pf_slice/reports/5_cts.scan_chains.txt
SCAN_NETLIST.pf_top   ?= $(SCAN_FLOW)/pf_top/final.v
SCAN_CHAINS.pf_top    ?= $(SCAN_FLOW)/pf_top/reports/5_cts.scan_chains.txt
SCAN_SLICE_VIEW       ?= $(SCAN_FLOW)/pf_slice/views/pf_slice.v

SCAN_BENCH      := tb/gate/scan_shift_tb.sv
SCAN_MODELS     := models/pf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeram_256x64.sv
SCAN_TOP_MODELS := models/d2d_link_pkg.sv models/d2d_phy.sv

.PHONY: scan-shift-pf_slice scan-shift-pf_top scan-shift-selftest \
        scan-shift-broken-pf_slice scan-shift-broken-pf_top

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones renamed, without the table
# primitives, which the RVT files define once.
SCAN_KIT_CELLS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_CELLS     := $(SCAN_KIT_CELLS) $(SCAN_OUT)/cells/asap7_L.v $(SCAN_OUT)/cells/asap7_SL.v

$(SCAN_OUT)/cells/asap7_%.v: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || { echo "scan: no cell models in $(PLATFORM)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ----------------------------------------------------------------------
# Check of one netlist
# ----------------------------------------------------------------------

# Copy of a netlist without its fill and tap cells, which have no
# function, and the names of its scan flops, one a line.
# $(1): netlist, $(2): copy without .v
scan_copy = sed -E '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d' $(1) > $(2).v && \
    sed -nE 's/^ *SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ \\?([^ ]+) +\(.*/\1/p' $(2).v > $(2).flops

# Shell steps of a check, in a subshell that fails on any fault. The
# simulator's output goes to scan_shift.log, its result lines to stdout.
# $(1): output folder, $(2): slice netlist, $(3): slice chain report,
# $(4): top netlist, $(5): top chain report (both empty at the slice)
define scan_check
( mkdir -p $(1) || exit 1; \
  rm -f $(1)/scan_shift.log; \
  for input in $(2) $(3) $(4) $(5); do \
    test -s $$input || { echo "ERROR no input $$input"; exit 1; }; \
  done; \
  $(call scan_copy,$(2),$(1)/pf_slice) || exit 1; \
  $(if $(4),$(call scan_copy,$(4),$(1)/pf_top) || exit 1;) \
  status=0; \
  timeout $(SCAN_TIME_LIMIT) $(SIMULATE) $(GATE_SIM_OPTIONS) --top scan_shift_tb \
    $(SCAN_MODELS) $(if $(4),$(SCAN_TOP_MODELS) -DSCAN_TOP $(1)/pf_top.v) $(1)/pf_slice.v \
    $(SCAN_BENCH) $(addprefix -v ,$(SCAN_CELLS)) \
    +slice_flops=$(1)/pf_slice.flops +slice_chains=$(3) \
    $(if $(4),+top_flops=$(1)/pf_top.flops +top_chains=$(5)) +seed=$(SCAN_SEED) \
    > $(1)/scan_shift.log 2>&1 || status=$$?; \
  grep -E '^(shift:|pass |ERROR |scan-shift:|[0-9]+ errors)' $(1)/scan_shift.log; \
  if [ $$status -eq 124 ]; then echo "ERROR simulation stopped after $(SCAN_TIME_LIMIT) s"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' $(1)/scan_shift.log; then \
    tail -3 $(1)/scan_shift.log; exit 1; \
  fi )
endef

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# The top's netlist places the slice as a block, and the slice's hand-off
# netlist, on which the top was built, joins it.
scan_slice_netlist.pf_slice = $(SCAN_NETLIST.pf_slice)
scan_slice_netlist.pf_top   = $(SCAN_SLICE_VIEW)
scan_top_netlist.pf_top     = $(SCAN_NETLIST.pf_top)
scan_top_chains.pf_top      = $(SCAN_CHAINS.pf_top)

scan-shift-pf_slice scan-shift-pf_top: scan-shift-%: $(SCAN_OUT)/cells/asap7_L.v $(SCAN_OUT)/cells/asap7_SL.v
	@echo "run: scan shift of $*, $(SCAN_OUT)/$*/scan_shift.log"
	@$(call scan_check,$(SCAN_OUT)/$*,$(scan_slice_netlist.$*),$(SCAN_CHAINS.pf_slice),$(scan_top_netlist.$*),$(scan_top_chains.$*))
	@echo "scan-shift-$*: every chain passes"

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# The netlist of a level with the scan input of one flop of its own chain
# moved to the net before the previous flop. The chain is then one flop
# shorter than its report says, and the check must fail on it.
SCAN_BROKEN_CHAIN.pf_slice := 0
SCAN_BROKEN_CHAIN.pf_top   := 16
SCAN_BROKEN_FLOP           := 100

# $(1): chain report, $(2): chain, $(3): netlist, $(4): changed copy
define scan_move_input
awk -v chain=$(2) -v position=$(SCAN_BROKEN_FLOP) ' \
  pass == 1 && $$1 == "chain" { current = $$2; count = 0; next } \
  pass == 1 && current == chain { count++; if (count == position) first = $$1; if (count == position + 1) second = $$1; next } \
  pass == 1 { next } \
  /^ [^ ]/ { instance = $$2; sub(/^\\/, "", instance) } \
  pass == 2 && instance == first && match($$0, /\.SI\([^)]*\)/) { moved = substr($$0, RSTART, RLENGTH) } \
  pass == 3 && instance == second && /\.SI\(/ { sub(/\.SI\([^)]*\)/, moved); changed = 1 } \
  pass == 3 { print } \
  END { if (moved == "" || !changed) { print "scan: no flop " position " in chain " chain > "/dev/stderr"; exit 1 } } \
  ' pass=1 $(1) pass=2 $(3) pass=3 $(3) > $(4)
endef

scan-shift-broken-pf_slice: $(SCAN_OUT)/cells/asap7_L.v $(SCAN_OUT)/cells/asap7_SL.v
	@mkdir -p $(SCAN_OUT)/pf_slice.broken
	$(call scan_move_input,$(SCAN_CHAINS.pf_slice),$(SCAN_BROKEN_CHAIN.pf_slice),$(SCAN_NETLIST.pf_slice),$(SCAN_OUT)/pf_slice.broken/moved.v)
	@if $(call scan_check,$(SCAN_OUT)/pf_slice.broken,$(SCAN_OUT)/pf_slice.broken/moved.v,$(SCAN_CHAINS.pf_slice)); then \
	  echo "scan-shift-broken-pf_slice: FAIL, the moved scan input passed"; exit 1; \
	fi
	@echo "scan-shift-broken-pf_slice: the moved scan input fails, as it must"

scan-shift-broken-pf_top: $(SCAN_OUT)/cells/asap7_L.v $(SCAN_OUT)/cells/asap7_SL.v
	@mkdir -p $(SCAN_OUT)/pf_top.broken
	$(call scan_move_input,$(SCAN_CHAINS.pf_top),$(SCAN_BROKEN_CHAIN.pf_top),$(SCAN_NETLIST.pf_top),$(SCAN_OUT)/pf_top.broken/moved.v)
	@if $(call scan_check,$(SCAN_OUT)/pf_top.broken,$(SCAN_SLICE_VIEW),$(SCAN_CHAINS.pf_slice),$(SCAN_OUT)/pf_top.broken/moved.v,$(SCAN_CHAINS.pf_top)); then \
	  echo "scan-shift-broken-pf_top: FAIL, the moved scan input passed"; exit 1; \
	fi
	@echo "scan-shift-broken-pf_top: the moved scan input fails, as it must"

# ----------------------------------------------------------------------
# Self-test on small netlists
# ----------------------------------------------------------------------

# The small slice and top of the cases folder must pass. Each case then
# edits one of their files with its sed lines, or removes it, and must
# fail with every line that it expects in the output.
SCAN_BASE_FILES := slice.v slice_chains.txt top.v top_chains.txt

# Check of the level named by $$level
# $(1): output folder, $(2): folder of the base files or their changes
define scan_case_check
if [ "$$level" = slice ]; then \
  $(call scan_check,$(1),$(2)/slice.v,$(2)/slice_chains.txt); \
else \
  $(call scan_check,$(1),$(2)/slice.v,$(2)/slice_chains.txt,$(2)/top.v,$(2)/top_chains.txt); \
fi
endef

scan-shift-selftest: $(SCAN_OUT)/cells/asap7_L.v $(SCAN_OUT)/cells/asap7_SL.v
	@mkdir -p $(SCAN_OUT)/selftest; passed=0; failed=0; \
	for level in slice top; do \
	  work=$(SCAN_OUT)/selftest/clean_$$level; \
	  $(call scan_case_check,$$work,$(SCAN_CASES)) > $$work.out 2>&1; \
	  if [ $$? -eq 0 ]; then \
	    echo "PASS  clean $$level"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  clean $$level"; sed 's/^/      /' $$work.out; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for case in $(SCAN_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  work=$(SCAN_OUT)/selftest/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  for file in $(SCAN_BASE_FILES); do cp $(SCAN_CASES)/$$file $$work/; done; \
	  level=$$(sed -n 's/^level  *//p' $$case); \
	  file=$$(sed -n 's/^file  *//p' $$case); \
	  remove=$$(sed -n 's/^remove  *//p' $$case); \
	  expected=$$(sed -n 's/^expect  *//p' $$case); \
	  sed -n 's/^sed  *//p' $$case > $$work/edit.sed; \
	  unread=$$(grep -vE '^(#.*|)$$' $$case | grep -vE '^(level|file|sed|remove|expect) +[^ ]' | head -1); \
	  problem=; \
	  if [ -n "$$unread" ]; then problem="line \"$$unread\" can't be read"; \
	  elif [ "$$level" != slice ] && [ "$$level" != top ]; then problem="level \"$$level\" is neither slice nor top"; \
	  elif [ -z "$$expected" ]; then problem="it expects nothing"; \
	  elif [ -n "$$file" ]; then \
	    sed -f $$work/edit.sed $(SCAN_CASES)/$$file > $$work/$$file; \
	    if cmp -s $(SCAN_CASES)/$$file $$work/$$file; then problem="its edit changes nothing"; fi; \
	  fi; \
	  if [ -n "$$remove" ]; then rm -f $$work/$$remove; fi; \
	  if [ -z "$$problem" ]; then \
	    $(call scan_case_check,$$work/run,$$work) > $$work/out 2>&1; \
	    if [ $$? -eq 0 ]; then \
	      problem="it passed"; \
	    else \
	      missing=$$(echo "$$expected" | while IFS= read -r line; do grep -qF -- "$$line" $$work/out || echo "$$line"; done | head -1); \
	      if [ -n "$$missing" ]; then problem="no line \"$$missing\""; fi; \
	    fi; \
	  fi; \
	  if [ -z "$$problem" ]; then \
	    echo "PASS  $$name: $$(echo "$$expected" | head -1)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name: $$problem"; test -f $$work/out && sed 's/^/      /' $$work/out; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan-shift-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 2
