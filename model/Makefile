# Protocol models of the gateway, checked with rumur

BUILD ?= /var/cache/dcoh/model
THREADS ?= 2
FAULT ?= 0
CONFIG ?= base
CONSTANTS ?=
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16

MODELS := dcoh_messages dcoh_pipeline

# Sizes of each run, as NAME=VALUE words over the models' own constants,
# which are the base revision's. The final revision's runs meet a victim, a
# snoop and a request on one line in one set of one way with one victim
# entry; the full runs add a third line, so that a set conflict can find the
# victim entry busy. In the toggle run software may write VICTIM_CTRL[0]
# at any time. The pipeline model's final runs keep rule 11's answer count.
WIDE := ANSWER_SLOTS=2 RSP_LINES=2
VICTIM_MESSAGES := VICTIM_ENABLE=1 REQUEST_BUDGET=3
TOGGLE_MESSAGES := VICTIM_ENABLE=1 VICTIM_TOGGLE=1 REQUEST_BUDGET=3
FULL_MESSAGES := VICTIM_ENABLE=1 LINES=3 REQUEST_BUDGET=3 SNOOP_BUDGET=1
VICTIM_PIPELINE := WAYS=1 ANSWER_ORDER=1
FULL_PIPELINE := WAYS=1 LINES=3 SNOOP_BUDGET=1 ANSWER_ORDER=1

# The entry lifetime runs have one EVICT slot, one write-back slot, one early
# credit and R1 alone in front of allocation, and the pipeline model has one
# way and no victim buffer, so that every set conflict takes the base path
# through a write-back slot. The victim runs add the final revision's buffer.
LIFETIME_MESSAGES := LIFETIME=1 SNOOP_BUDGET=2
LIFETIME_PIPELINE := LIFETIME=1 WAYS=1 VICTIM_ENABLE=0
LIFETIME_VICTIM_MESSAGES := LIFETIME=1 VICTIM_ENABLE=1 REQUEST_BUDGET=3
LIFETIME_VICTIM_PIPELINE := LIFETIME=1 WAYS=1 ANSWER_ORDER=1

# Four L2 requests and no host snoops, so no answers to count, which is
# enough for a read to meet a victim whose line also waits in an EVICT slot
LIFETIME_REQUESTS_PIPELINE := LIFETIME=1 WAYS=1 REQUEST_BUDGET=4 SNOOP_BUDGET=0

# Seeded faults, each expected to be found. 1 to 10 belong to the message
# model and 11 to 20 to the pipeline model (base revision), 21 to 29 to the
# message model and 31 to 39 to the pipeline model (final revision). Faults
# 13 and 18 need two answer slots and two snoop-response lines, since with
# one of each the snoop that holds an issue can never be in flight when the
# entry becomes ready. Fault 36 needs a busy victim entry at a set conflict.
# Faults 11 and 26 are not found at these sizes and are left out (see the
# specification's findings). 41 to 49 belong to the message model and 51 to
# 59 to the pipeline model with the entry lifetime tables. Fault 46 is the
# write-back slot taken as the design first stated it, which deadlocks, and
# fault 47 needs the victim buffer. Fault 56 is not found at these sizes.
# Fault 57 is R1's victim match as the design first stood, and needs a
# fourth request.
MESSAGE_FAULTS := 1 2 3 4 5 6 7 8 9 10
PIPELINE_FAULTS := 12 14 15 16 17 19 20
WIDE_FAULTS := 13 18
VICTIM_MESSAGE_FAULTS := 21 22 23 24 25 27 28 29
VICTIM_PIPELINE_FAULTS := 31 32 33 34 35 37 38 39
FULL_PIPELINE_FAULTS := 36
LIFETIME_MESSAGE_FAULTS := 41 42 43 44 45 46
LIFETIME_VICTIM_MESSAGE_FAULTS := 47
LIFETIME_PIPELINE_FAULTS := 51 52 54 55
LIFETIME_VICTIM_PIPELINE_FAULTS := 58
LIFETIME_REQUESTS_FAULTS := 57

ifeq ($(FAULT),0)
OUT := $(BUILD)/$(CONFIG)
else
OUT := $(BUILD)/fault$(FAULT)
endif

.PHONY: all messages pipeline base wide victim full toggle lifetime lifetime-victim lifetime-requests faults clean
.SECONDARY:

all: base wide victim full toggle lifetime lifetime-victim lifetime-requests

messages: $(OUT)/dcoh_messages.log

pipeline: $(OUT)/dcoh_pipeline.log

base:
	$(MAKE) --no-print-directory CONFIG=base messages pipeline

# the pipeline model again with two answer slots and two snoop-response lines
wide:
	$(MAKE) --no-print-directory CONFIG=wide CONSTANTS="$(WIDE)" pipeline

victim:
	$(MAKE) --no-print-directory CONFIG=victim CONSTANTS="$(VICTIM_MESSAGES)" messages
	$(MAKE) --no-print-directory CONFIG=victim CONSTANTS="$(VICTIM_PIPELINE)" pipeline

full:
	$(MAKE) --no-print-directory CONFIG=full CONSTANTS="$(FULL_MESSAGES)" messages
	$(MAKE) --no-print-directory CONFIG=full CONSTANTS="$(FULL_PIPELINE)" pipeline

toggle:
	$(MAKE) --no-print-directory CONFIG=toggle CONSTANTS="$(TOGGLE_MESSAGES)" messages

lifetime:
	$(MAKE) --no-print-directory CONFIG=lifetime CONSTANTS="$(LIFETIME_MESSAGES)" messages
	$(MAKE) --no-print-directory CONFIG=lifetime CONSTANTS="$(LIFETIME_PIPELINE)" pipeline

lifetime-victim:
	$(MAKE) --no-print-directory CONFIG=lifetime-victim CONSTANTS="$(LIFETIME_VICTIM_MESSAGES)" messages
	$(MAKE) --no-print-directory CONFIG=lifetime-victim CONSTANTS="$(LIFETIME_VICTIM_PIPELINE)" pipeline

lifetime-requests:
	$(MAKE) --no-print-directory CONFIG=lifetime-requests CONSTANTS="$(LIFETIME_REQUESTS_PIPELINE)" pipeline

$(OUT):
	mkdir -p $@

# The fault switch is a constant in each model. Each substitution is
# checked, so a run never checks other sizes or the real design by mistake.
$(OUT)/%.m: %.m FORCE | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : $(FAULT);/' $< > $@.new
	grep -q '^  FAULT : $(FAULT);' $@.new
	for pair in $(CONSTANTS); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $@.new; \
	  grep -q "^  $$name : $$value;" $@.new || exit 1; \
	done
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model that reports an error fails the target, and its trace stays in the
# log. A run must also end with the checker's own verdict of no error.
$(OUT)/%.log: $(OUT)/%
	$< > $@.part 2>&1 || { mv $@.part $@.fail; tail -n 5 $@.fail; exit 1; }
	grep -q 'No error found' $@.part || { mv $@.part $@.fail; echo "no verdict in $@.fail"; exit 1; }
	mv $@.part $@
	tail -n 4 $@

# Every seeded fault must be found with an error trace. A fault run that
# ends without one, as when only the pipeline model's cover is missed, fails.
# find MODEL FAULTS CONSTANTS
define find
	@for fault in $(2); do \
	  rm -f $(BUILD)/fault$$fault/$(1).log*; \
	  $(MAKE) --no-print-directory THREADS=1 FAULT=$$fault CONSTANTS="$(3)" $(subst dcoh_,,$(1)) > /dev/null 2>&1; \
	  grep -q 'error trace for the error' $(BUILD)/fault$$fault/$(1).log.fail \
	    || { echo "fault $$fault not found"; exit 1; }; \
	  printf 'fault %s: ' $$fault; \
	  grep -m 1 -A 2 'error trace for the error' $(BUILD)/fault$$fault/$(1).log.fail | tail -n 1; \
	done
endef

FAULT_GROUPS := messages pipeline wide victim-messages victim-pipeline full-pipeline lifetime-messages \
  lifetime-victim-messages lifetime-pipeline lifetime-victim-pipeline lifetime-requests

.PHONY: $(addprefix faults-,$(FAULT_GROUPS))

# one target a group, so that make -j2 runs two groups at a time
faults: $(addprefix faults-,$(FAULT_GROUPS))

faults-messages:
	$(call find,dcoh_messages,$(MESSAGE_FAULTS),)

faults-pipeline:
	$(call find,dcoh_pipeline,$(PIPELINE_FAULTS),)

faults-wide:
	$(call find,dcoh_pipeline,$(WIDE_FAULTS),$(WIDE))

faults-victim-messages:
	$(call find,dcoh_messages,$(VICTIM_MESSAGE_FAULTS),$(VICTIM_MESSAGES))

faults-victim-pipeline:
	$(call find,dcoh_pipeline,$(VICTIM_PIPELINE_FAULTS),$(VICTIM_PIPELINE))

faults-full-pipeline:
	$(call find,dcoh_pipeline,$(FULL_PIPELINE_FAULTS),$(FULL_PIPELINE))

faults-lifetime-messages:
	$(call find,dcoh_messages,$(LIFETIME_MESSAGE_FAULTS),$(LIFETIME_MESSAGES))

faults-lifetime-victim-messages:
	$(call find,dcoh_messages,$(LIFETIME_VICTIM_MESSAGE_FAULTS),$(LIFETIME_VICTIM_MESSAGES))

faults-lifetime-pipeline:
	$(call find,dcoh_pipeline,$(LIFETIME_PIPELINE_FAULTS),$(LIFETIME_PIPELINE))

faults-lifetime-victim-pipeline:
	$(call find,dcoh_pipeline,$(LIFETIME_VICTIM_PIPELINE_FAULTS),$(LIFETIME_VICTIM_PIPELINE))

faults-lifetime-requests:
	$(call find,dcoh_pipeline,$(LIFETIME_REQUESTS_FAULTS),$(LIFETIME_REQUESTS_PIPELINE))

clean:
	rm -rf $(BUILD)/base $(BUILD)/wide $(BUILD)/victim $(BUILD)/full $(BUILD)/toggle $(BUILD)/lifetime \
	  $(BUILD)/lifetime-victim $(BUILD)/lifetime-requests $(BUILD)/fault*
