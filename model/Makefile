# Protocol models of the gateway, checked with rumur

BUILD ?= /var/cache/dcoh/model
THREADS ?= 2
FAULT ?= 0
CONSTANTS ?=
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16

MODELS := dcoh_messages dcoh_pipeline

# Seeded faults, each expected to be found. 1 to 9 belong to the message
# model, 11 to 19 to the pipeline model. Faults 13 and 18 need two answer
# slots and two snoop-response lines, since with one of each the snoop that
# holds an issue can never be in flight when the entry becomes ready.
MESSAGE_FAULTS := 1 2 3 4 5 6 7 8 9
PIPELINE_FAULTS := 12 14 15 16 17
WIDE_FAULTS := 13 18
WIDE := ANSWER_SLOTS=2 RSP_LINES=2

ifeq ($(FAULT),0)
OUT := $(BUILD)$(if $(CONSTANTS),/wide)
else
OUT := $(BUILD)/fault$(FAULT)
endif

.PHONY: all messages pipeline faults wide clean
.SECONDARY:

all: $(MODELS:%=$(OUT)/%.log)

messages: $(OUT)/dcoh_messages.log

pipeline: $(OUT)/dcoh_pipeline.log

$(OUT):
	mkdir -p $@

# The fault switch is a constant in each model. The substitution is checked,
# so a fault run never checks the real model by mistake.
# CONSTANTS overrides sizes, as NAME=VALUE words.
$(OUT)/%.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : $(FAULT);/' $< > $@
	grep -q '^  FAULT : $(FAULT);' $@
	for pair in $(CONSTANTS); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $@; \
	  grep -q "^  $$name : $$value;" $@ || exit 1; \
	done

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model that reports an error fails the target, and its trace stays in the log.
$(OUT)/%.log: $(OUT)/%
	$< > $@.part 2>&1 || { mv $@.part $@.fail; tail -n 5 $@.fail; exit 1; }
	mv $@.part $@
	tail -n 4 $@

# Every seeded fault must be found: a fault run that reports no error fails.
faults:
	@for fault in $(MESSAGE_FAULTS); do \
	  rm -f $(BUILD)/fault$$fault/dcoh_messages.log*; \
	  $(MAKE) --no-print-directory THREADS=1 FAULT=$$fault messages > /dev/null 2>&1; \
	  grep -q 'error(s) found' $(BUILD)/fault$$fault/dcoh_messages.log.fail \
	    || { echo "fault $$fault not found"; exit 1; }; \
	  printf 'fault %s: ' $$fault; \
	  grep -m 1 -A 2 'error trace for the error' $(BUILD)/fault$$fault/dcoh_messages.log.fail | tail -n 1; \
	done
	@for fault in $(PIPELINE_FAULTS); do \
	  rm -f $(BUILD)/fault$$fault/dcoh_pipeline.log*; \
	  $(MAKE) --no-print-directory THREADS=1 FAULT=$$fault pipeline > /dev/null 2>&1; \
	  grep -q 'error(s) found' $(BUILD)/fault$$fault/dcoh_pipeline.log.fail \
	    || { echo "fault $$fault not found"; exit 1; }; \
	  printf 'fault %s: ' $$fault; \
	  grep -m 1 -A 2 'error trace for the error' $(BUILD)/fault$$fault/dcoh_pipeline.log.fail | tail -n 1; \
	done
	@for fault in $(WIDE_FAULTS); do \
	  rm -f $(BUILD)/fault$$fault/dcoh_pipeline.log*; \
	  $(MAKE) --no-print-directory THREADS=1 FAULT=$$fault CONSTANTS="$(WIDE)" pipeline > /dev/null 2>&1; \
	  grep -q 'error(s) found' $(BUILD)/fault$$fault/dcoh_pipeline.log.fail \
	    || { echo "fault $$fault not found"; exit 1; }; \
	  printf 'fault %s: ' $$fault; \
	  grep -m 1 -A 2 'error trace for the error' $(BUILD)/fault$$fault/dcoh_pipeline.log.fail | tail -n 1; \
	done

# The pipeline model again with two answer slots and two snoop-response lines
wide:
	$(MAKE) --no-print-directory CONSTANTS="$(WIDE)" pipeline

clean:
	rm -rf $(BUILD)/dcoh_* $(BUILD)/fault*
