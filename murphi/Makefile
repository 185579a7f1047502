# Murphi models of the line-slot protocol

BUILD_DIR ?= ../build/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
LIMIT ?= 300

MODELS := messages messages_deep messages_pair pipeline pipeline_last_wait
SEEDED := messages_fault1 messages_fault2 messages_fault3 messages_fault4 \
          messages_fault5 messages_fault6 pipeline_fault1 pipeline_fault2 \
          pipeline_fault3

# Model sources and constant settings

source_messages := messages.m
source_messages_deep := messages.m
settings_messages_deep := READS=1 DEPTH=2
source_messages_pair := messages.m
settings_messages_pair := LANES=2 LINES=2 WORDS=1 READS=1 DEPTH=2
source_pipeline := pipeline.m
source_pipeline_last_wait := pipeline.m
settings_pipeline_last_wait := LAST_LINE_WAITS=1

source_messages_fault1 := messages.m
settings_messages_fault1 := FAULT=1
expect_messages_fault1 := invariant "valid entry describes its slot" failed
source_messages_fault2 := messages.m
settings_messages_fault2 := FAULT=2
expect_messages_fault2 := slot written while its entry is valid
source_messages_fault3 := messages.m
settings_messages_fault3 := FAULT=3
expect_messages_fault3 := invariant "valid entry describes its slot" failed
source_messages_fault4 := messages.m
settings_messages_fault4 := FAULT=4
expect_messages_fault4 := write completion before every word was queued
source_messages_fault5 := messages.m
settings_messages_fault5 := FAULT=5
expect_messages_fault5 := read word with no read open
source_messages_fault6 := messages.m
settings_messages_fault6 := FAULT=6 LANES=2 LINES=2 WORDS=1 READS=1 DEPTH=2
expect_messages_fault6 := halves of a pair line differ in validity
source_pipeline_fault1 := pipeline.m
settings_pipeline_fault1 := FAULT=1
expect_pipeline_fault1 := ping-pong buffer overwritten before its write-back took every word
source_pipeline_fault2 := pipeline.m
settings_pipeline_fault2 := FAULT=2
expect_pipeline_fault2 := entry changed after its read-ahead
source_pipeline_fault3 := pipeline.m
settings_pipeline_fault3 := FAULT=3
expect_pipeline_fault3 := abandoned frame left a line below y - 1 undecided

source_livelock := livelock.m

.PHONY: all check check-negative check-verdict clean
.SECONDARY:
.SECONDEXPANSION:

all: check

check: $(MODELS:%=run-%)

check-negative: $(SEEDED:%=seeded-%) check-verdict

$(BUILD_DIR):
	@mkdir -p $@

# Each setting must replace exactly one constant, or the variant would
# silently check the base model.
$(BUILD_DIR)/%.m: $$(source_$$*) Makefile | $(BUILD_DIR)
	@cp $< $@.tmp
	@for setting in $(settings_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name: .*;" $@.tmp)" = 1 || { echo "$@: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp || exit 1; \
	done
	@mv $@.tmp $@

# One thread gives the same, shortest counterexample on every run.
$(SEEDED:%=$(BUILD_DIR)/%.c): THREADS := 1

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	@$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%.bin: $(BUILD_DIR)/%.c
	@$(CC) $(CFLAGS) -o $@ $< -lpthread

run-%: $(BUILD_DIR)/%.bin
	@status=0; timeout $(LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	sh verdict.sh pass $* $(BUILD_DIR)/$*.log $$status

seeded-%: $(BUILD_DIR)/%.bin
	@status=0; timeout $(LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	sh verdict.sh fail $* $(BUILD_DIR)/$*.log $$status '$(expect_$*)'

# The verdict script itself must reject a livelock, a log that reports an
# error under status 0, a time-out, an empty log and a wrong message.
check-verdict: $(BUILD_DIR)/livelock.bin
	@status=0; timeout $(LIMIT) $< > $(BUILD_DIR)/livelock.log 2>&1 || status=$$?; \
	if sh verdict.sh pass livelock $(BUILD_DIR)/livelock.log $$status > /dev/null; then \
	  echo "verdict accepted a livelock"; exit 1; fi; \
	if sh verdict.sh pass livelock $(BUILD_DIR)/livelock.log 0 > /dev/null; then \
	  echo "verdict accepted an error under status 0"; exit 1; fi; \
	if sh verdict.sh pass livelock $(BUILD_DIR)/livelock.log 124 > /dev/null; then \
	  echo "verdict accepted a time-out"; exit 1; fi; \
	: > $(BUILD_DIR)/empty.log; \
	if sh verdict.sh pass empty $(BUILD_DIR)/empty.log 0 > /dev/null; then \
	  echo "verdict accepted an empty log"; exit 1; fi; \
	if sh verdict.sh fail livelock $(BUILD_DIR)/livelock.log $$status 'no such message' > /dev/null; then \
	  echo "verdict accepted a wrong failure"; exit 1; fi; \
	echo "verdict.sh              rejects livelock, error under status 0, time-out, empty log, wrong failure"

clean:
	rm -f $(BUILD_DIR)/*.m $(BUILD_DIR)/*.c $(BUILD_DIR)/*.bin $(BUILD_DIR)/*.log $(BUILD_DIR)/*.tmp
