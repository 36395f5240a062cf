MODEL_DIR := $(BUILD)/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 600
MODEL_SOURCES := model/messages.m model/slice_pipeline.m

# each fault variant turns design rules off and must stop with its message.
# faults run on one thread, so the first error found is always the same
MODEL_FAULTS := skewed_core_reset cluster_not_reset axi_reset_stale_response \
  short_core_reset request_after_core_reset core_reset_replay \
  bucket_read_in_flight drop_with_credit_return

fault.skewed_core_reset.model := messages
fault.skewed_core_reset.rules := SAME_CYCLE_RESET
fault.skewed_core_reset.expect := link credit returned to a full counter

fault.cluster_not_reset.model := messages
fault.cluster_not_reset.rules := CLUSTERS_RESET_WITH_CORE
fault.cluster_not_reset.expect := cluster port overrun

fault.axi_reset_stale_response.model := messages
fault.axi_reset_stale_response.rules := AXI_WAITS_FOR_CORE_IDLE
fault.axi_reset_stale_response.expect := response belongs to another access

fault.short_core_reset.model := messages
fault.short_core_reset.rules := RESET_OUTLASTS_AXI_ACCESS
fault.short_core_reset.expect := deadlock

fault.request_after_core_reset.model := messages
fault.request_after_core_reset.rules := SEEN_LOW_SAMPLED_IN_RESET
fault.request_after_core_reset.expect := deadlock

fault.core_reset_replay.model := messages
fault.core_reset_replay.rules := RESET_OUTLASTS_AXI_ACCESS CORE_WAITS_FOR_REQUEST_LOW
fault.core_reset_replay.expect := access served twice

fault.bucket_read_in_flight.model := slice_pipeline
fault.bucket_read_in_flight.rules := READ_IN_FLIGHT_BLOCKS_CLUSTER
fault.bucket_read_in_flight.expect := no two lanes serve one cluster

fault.drop_with_credit_return.model := slice_pipeline
fault.drop_with_credit_return.rules := COUNTER_TAKES_BOTH_RETURNS
fault.drop_with_credit_return.expect := credits are conserved

# alternatives that the specification may choose; they must pass.
# the dispatcher alternative runs without register accesses, drops and with
# one credit, which keeps it within five minutes
MODEL_ALTERNATIVES := no_seen_low_rule same_lane_queue

alternative.no_seen_low_rule.model := messages
alternative.no_seen_low_rule.flip := CORE_WAITS_FOR_REQUEST_LOW:false

alternative.same_lane_queue.model := slice_pipeline
alternative.same_lane_queue.flip := SAME_LANE_MAY_QUEUE_CLUSTER:true REGISTER_ACCESSES:false \
  DROPPED_WORDS:false CREDITS:1

model_set = $(foreach rule,$(1),-e 's/^  $(word 1,$(subst :, ,$(rule))): [a-z0-9]*;/  $(word 1,$(subst :, ,$(rule))): $(word 2,$(subst :, ,$(rule)));/')

# model source, verifier name, sed edits, threads
define model_verifier
	mkdir -p $(MODEL_DIR)
	sed $(or $(3),-e '') model/$(1).m > $(MODEL_DIR)/$(2).m
	rumur --threads $(4) --colour off -o $(MODEL_DIR)/$(2).c $(MODEL_DIR)/$(2).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

.PHONY: model model-alternatives

model: $(MODEL_DIR)/messages.pass $(MODEL_DIR)/slice_pipeline.pass \
  $(foreach name,$(MODEL_FAULTS),$(MODEL_DIR)/fault_$(name).pass)

model-alternatives: $(foreach name,$(MODEL_ALTERNATIVES),$(MODEL_DIR)/alternative_$(name).pass)

$(MODEL_DIR)/messages.pass $(MODEL_DIR)/slice_pipeline.pass: $(MODEL_DIR)/%.pass: model/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	$(call model_verifier,$*,$*,,$(MODEL_THREADS))
	cd $(MODEL_DIR) && timeout $(MODEL_TIME_LIMIT) ./$* > $*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1
	touch $@

$(MODEL_DIR)/fault_%.pass: $(MODEL_SOURCES)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	$(call model_verifier,$(fault.$*.model),fault_$*,$(call model_set,$(addsuffix :false,$(fault.$*.rules))),1)
	cd $(MODEL_DIR) && { timeout $(MODEL_TIME_LIMIT) ./fault_$* > fault_$*.log 2>&1; test $$? = 1; }
	grep -q '$(fault.$*.expect)' $(MODEL_DIR)/fault_$*.log
	touch $@

$(MODEL_DIR)/alternative_%.pass: $(MODEL_SOURCES)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	$(call model_verifier,$(alternative.$*.model),alternative_$*,$(call model_set,$(alternative.$*.flip)),$(MODEL_THREADS))
	cd $(MODEL_DIR) && timeout $(MODEL_TIME_LIMIT) ./alternative_$* > alternative_$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/alternative_$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/alternative_$*.log | tail -1
	touch $@
