# ----------------------------------------------------------------------
# model.mk    Model checking of the protocol and lookup pipeline
# ----------------------------------------------------------------------

MODEL_SOURCE   := protocol
MODEL_DIR      := build/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CFLAGS   := -O2 -mcx16
RUMUR          ?= rumur

MODEL_MESSAGES := $(MODEL_SOURCE)/pf_messages.m
MODEL_PIPELINE := $(MODEL_SOURCE)/pf_pipeline.m

# Verifier options of each model. The pipeline's clock rule is always
# enabled, and once its acknowledgements stop a state may only repeat
# itself, so it is checked for states with no rule enabled, not for
# repeating ones; while acknowledgements arrive, its liveness property
# rules those out.
MODEL_FLAGS_pf_messages :=
MODEL_FLAGS_pf_pipeline := --deadlock-detection stuck

.PHONY: model model-faults model-rumur

model-rumur:
	@command -v $(RUMUR) > /dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found; install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# ----------------------------------------------------------------------
# Generate, compile and run one verifier
# ----------------------------------------------------------------------

# $(1) model source, $(2) run name, $(3) verifier options
define model_build
	@$(RUMUR) --threads $(MODEL_THREADS) $(3) --output $(MODEL_DIR)/$(2).c $(1) > $(MODEL_DIR)/$(2).rumur.log 2>&1 || \
	  { cat $(MODEL_DIR)/$(2).rumur.log; echo "model $(2): rumur failed"; exit 1; }
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

# $(1) model source, $(2) run name, $(3) verifier options
define model_pass
	$(call model_build,$(1),$(2),$(3))
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(2): FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(2).log; then \
	  sed -n '/error trace for/,/^Startstate/p' $(MODEL_DIR)/$(2).log | sed '$$d'; \
	  grep 'not hit\|violated' $(MODEL_DIR)/$(2).log; \
	  echo "model $(2): FAIL, see $(MODEL_DIR)/$(2).log"; exit 1; \
	fi; \
	echo "model $(2): pass, $$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$(2).log | tr -d '\t')"
endef

# $(1) model name, $(2) switch, $(3) expected error, $(4) other edits
define model_fault
	@sed -e 's/^\(  $(2) *: \)true;/\1false;/' $(4) $(MODEL_SOURCE)/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	@grep -q '^  $(2) *: false;' $(MODEL_DIR)/$(1)_$(2).m || \
	  { echo "fault $(1)_$(2): switch not found"; exit 1; }
	$(call model_build,$(MODEL_DIR)/$(1)_$(2).m,$(1)_$(2),$(MODEL_FLAGS_$(1)))
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "fault $(1)_$(2): FAIL, not detected (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q '$(3)' $(MODEL_DIR)/$(1)_$(2).log; then \
	  echo "fault $(1)_$(2): FAIL, stopped without '$(3)'"; exit 1; \
	fi; \
	echo "fault $(1)_$(2): caught, $(3)"
endef

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# The pipeline runs twice. Six conflict buffer entries never hold back a
# request, and three let its reservation rule bind and an overflow happen.
MODEL_CB_SMALL := -e 's/^\(  CB_ENTRIES *: \)6;/\13;/'

# With release 1.0's wake no read stays waiting, so the two cover
# statements of a waiting read are taken out of its fault run, which
# ends in the liveness property that they would otherwise stop.
MODEL_WAIT_COVERS := -e '/cover "request chosen while a read waits/d' \
                     -e '/cover "waiting read woken by a freed entry"/d'

model: model-rumur
	$(call model_pass,$(MODEL_MESSAGES),messages,$(MODEL_FLAGS_pf_messages))
	$(call model_pass,$(MODEL_PIPELINE),pipeline,$(MODEL_FLAGS_pf_pipeline))
	@sed $(MODEL_CB_SMALL) $(MODEL_PIPELINE) > $(MODEL_DIR)/pipeline_cb3.m
	@grep -q '^  CB_ENTRIES *: 3;' $(MODEL_DIR)/pipeline_cb3.m || \
	  { echo "model pipeline_cb3: CB_ENTRIES not found in $(MODEL_PIPELINE)"; exit 1; }
	$(call model_pass,$(MODEL_DIR)/pipeline_cb3.m,pipeline_cb3,$(MODEL_FLAGS_pf_pipeline))

# Each rule switch, set false, must bring back its counterexample.
model-faults: model-rumur
	$(call model_fault,pf_messages,ACK_PATH_SEPARATE,deadlock)
	$(call model_fault,pf_messages,HOLD_UNTIL_COMPLETION,probe to an agent that holds nothing)
	$(call model_fault,pf_messages,VICTIM_NOT_HELD,probe to an agent that holds nothing)
	$(call model_fault,pf_messages,VICTIM_WRITEBACK,reader sees a stale copy)
	$(call model_fault,pf_messages,DOWNGRADE_WRITEBACK,reader sees a stale copy)
	$(call model_fault,pf_messages,STALE_EVICT_DROPPED,reader sees a stale copy)
	$(call model_fault,pf_pipeline,PENDING_UNTIL_WRITE,lookup reads a set whose update is pending)
	$(call model_fault,pf_pipeline,SLOT_RESERVED,lookup and update in one cycle)
	$(call model_fault,pf_pipeline,CB_COUNTS_CHOSEN,conflict buffer overflow,$(MODEL_CB_SMALL))
	$(call model_fault,pf_pipeline,VICTIM_NOT_HELD,victim is an address in flight)
	$(call model_fault,pf_pipeline,MESH_FIRST,remote request served before the mesh request of its cycle)
	$(call model_fault,pf_pipeline,WAKE_ONLY_ON_FREEING,requests to other sets pass a waiting read,$(MODEL_CB_SMALL) $(MODEL_WAIT_COVERS))
	$(call model_fault,pf_pipeline,WINDOW_RELEASE_WAKES,a read waits only while its set has no eligible victim)
	$(call model_fault,pf_pipeline,WAIT_GIVES_BACK,a waiting read holds no reservation and no entry)
