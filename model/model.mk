MODEL_DIR := build/model
MODEL_TIME_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

$(MODEL_DIR)/sf_messages.c: model/sf_messages.m
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads 2 --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/sf_pipeline.c: model/sf_pipeline.m
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads 2 --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/sf_messages: $(MODEL_DIR)/sf_messages.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_DIR)/sf_pipeline: $(MODEL_DIR)/sf_pipeline.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# a verifier killed by the time limit exits with 124 and fails the target
model-messages: $(MODEL_DIR)/sf_messages
	rm -f $(MODEL_DIR)/sf_messages.log
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/sf_messages.log 2>&1 || { grep -v "states explored" $(MODEL_DIR)/sf_messages.log | tail -60; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/sf_messages.log
	grep -v "states explored" $(MODEL_DIR)/sf_messages.log | tail -4

model-pipeline: $(MODEL_DIR)/sf_pipeline
	rm -f $(MODEL_DIR)/sf_pipeline.log
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/sf_pipeline.log 2>&1 || { grep -v "states explored" $(MODEL_DIR)/sf_pipeline.log | tail -60; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/sf_pipeline.log
	grep -v "states explored" $(MODEL_DIR)/sf_pipeline.log | tail -4
