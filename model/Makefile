BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := messages pipeline

# the message model proves progress with a liveness property, so only a state
# with no rule enabled is a deadlock; the pipeline model has no liveness
# property, and a clock edge that changes nothing counts as a deadlock
messages_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "model $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "State Space Explored" $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $* failed (exit $$status), trace in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(MODELS:%=$(BUILD)/%.c)

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
