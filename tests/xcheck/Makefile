# Four-state check of the gateway's control outputs after reset, and the same check
# on a stand-in with an unreset valid flop, which must fail
ROOT := ../..
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/xcheck
# the design's sources, or a patched copy of them
SOURCES ?= $(ROOT)
RTL := $(shell sed -n '/"files"/,/]/p' $(SOURCES)/design.json | grep -o 'rtl/[a-z0-9_]*\.sv')
MODELS := $(wildcard $(ROOT)/models/*.sv)

.PHONY: xcheck xcheck-bad all
all: xcheck xcheck-bad

$(BUILD):
	mkdir -p $@

check-sim:
ifndef sim_4state
	$(error tools/tools.mk defines no sim_4state, so the four-state check cannot run)
endif

$(BUILD)/rtl.f: $(SOURCES)/design.json | $(BUILD)
	printf '%s\n' $(addprefix $(abspath $(SOURCES))/,$(RTL)) $(abspath $(MODELS)) $(abspath dcoh_xcheck_tb.sv) > $@

$(BUILD)/bad.f: | $(BUILD)
	printf '%s\n' $(abspath $(ROOT)/rtl/dcoh_pkg.sv) $(abspath $(ROOT)/tests/cases/xcheck_unreset_valid.sv) $(abspath dcoh_xcheck_tb.sv) > $@

# the design: passes when the simulator ends with XCHECK PASS
xcheck: check-sim $(BUILD)/rtl.f
	$(call sim_4state,$(BUILD)/rtl.f,dcoh_xcheck_tb) > $(BUILD)/xcheck.log 2>&1 || true
	grep '^XCHECK' $(BUILD)/xcheck.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck.log

# the bad input: passes only when the check fails on l2_tx_valid
xcheck-bad: check-sim $(BUILD)/bad.f
	$(call sim_4state,$(BUILD)/bad.f,dcoh_xcheck_tb) > $(BUILD)/xcheck_bad.log 2>&1 || true
	grep '^XCHECK' $(BUILD)/xcheck_bad.log
	grep -q '^XCHECK l2_tx_valid unknown' $(BUILD)/xcheck_bad.log
	grep -q '^XCHECK FAIL' $(BUILD)/xcheck_bad.log
