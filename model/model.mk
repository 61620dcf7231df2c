MODEL_DIR := build/model
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-messages model-pipeline model-negative

model: model-messages model-pipeline model-negative

$(MODEL_DIR)/.rumur:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	touch $@

$(MODEL_DIR)/sf_messages.c: model/sf_messages.m $(MODEL_DIR)/.rumur
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/sf_pipeline.c: model/sf_pipeline.m $(MODEL_DIR)/.rumur
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# broken copies: the victim table switched off, and the send issued before the primary write
$(MODEL_DIR)/sf_messages_no_victim_table.c: model/sf_messages.m $(MODEL_DIR)/.rumur
	sed 's/VICTIM_TABLE: true/VICTIM_TABLE: false/' $< > $(MODEL_DIR)/sf_messages_no_victim_table.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $(MODEL_DIR)/sf_messages_no_victim_table.m

$(MODEL_DIR)/sf_pipeline_early_send.c: model/sf_pipeline.m $(MODEL_DIR)/.rumur
	sed 's/SEND_AFTER_PRIMARY: true/SEND_AFTER_PRIMARY: false/' $< > $(MODEL_DIR)/sf_pipeline_early_send.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $(MODEL_DIR)/sf_pipeline_early_send.m

MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,sf_messages sf_pipeline sf_messages_no_victim_table sf_pipeline_early_send)

$(MODEL_BINARIES): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# a verifier killed by the time limit exits with 124 and fails the target
model-messages model-pipeline: model-%: $(MODEL_DIR)/sf_%
	rm -f $<.log
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1 || { grep -v "states explored" $<.log | tail -60; exit 1; }
	grep -q "No error found" $<.log
	grep -v "states explored" $<.log | tail -4

# each broken copy must fail on its own check
model-negative: $(MODEL_DIR)/sf_messages_no_victim_table $(MODEL_DIR)/sf_pipeline_early_send
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/sf_messages_no_victim_table > $(MODEL_DIR)/sf_messages_no_victim_table.log 2>&1
	grep -q 'invariant "no line has two owners" failed' $(MODEL_DIR)/sf_messages_no_victim_table.log
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/sf_pipeline_early_send > $(MODEL_DIR)/sf_pipeline_early_send.log 2>&1
	grep -q "mirror row written before its primary write" $(MODEL_DIR)/sf_pipeline_early_send.log
	@echo "broken copies fail as expected"
