# Scan shift through every chain of a stitched netlist, and the same on copies with one chain
# broken, which must fail on that chain
ROOT := ../..
include $(ROOT)/tools/tools.mk

NETLIST ?= $(ROOT)/build/layout/final.v
BUILD ?= $(ROOT)/build/scan
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BROKEN_CHAIN ?= 6
SIM_TIMEOUT ?= 600

CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES := $(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_*.v))
MODELS := $(abspath $(wildcard $(ROOT)/models/*.sv))

.PHONY: all scan scan-bad scan-bad-si scan-bad-se check-inputs
all: scan scan-bad
scan-bad: scan-bad-si scan-bad-se

check-inputs:
ifndef sim_netlist
	$(error tools/tools.mk defines no sim_netlist, so the scan shift simulation cannot run)
endif
	@test -f $(NETLIST) || { echo "SCAN FAIL no netlist $(NETLIST)"; exit 1; }
	@test $(words $(CELL_FILES)) -eq 5 || { echo "SCAN FAIL cell models missing in $(CELL_MODELS)"; exit 1; }
	@test $(words $(MODELS)) -ge 3 || { echo "SCAN FAIL macro and clock gate models missing in $(ROOT)/models"; exit 1; }

# cell models
# The kit models only the regular-threshold cells. The netlist uses the low and super-low ones,
# so each gets a renamed run-time copy, with its own primitive names and include guards to keep
# the two copies apart.
$(BUILD)/cells/asap7_%.v: $(CELL_FILES)
	test $(words $^) -eq 5
	mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/\baltos_/altos_$*_/g' \
	  -e 's/_udp_def_altos_/_udp_def_altos_$*_/g' > $@.tmp
	mv $@.tmp $@

CELL_COPIES = $(BUILD)/cells/asap7_L.v $(BUILD)/cells/asap7_SL.v

# trace, file list and shift of one netlist: $(1) netlist, $(2) folder
define shift
	mkdir -p $(2)
	rm -f $(2)/scan.log $(2)/chains.svh
	printf '%s\n' +incdir+$(abspath $(2)) $(addprefix -v ,$(abspath $(CELL_COPIES))) $(MODELS) \
	  $(abspath $(1)) $(abspath scan_tb.sv) > $(2)/scan.f
	{ $(PYTHON) trace_chains.py $(1) $(2) && timeout $(SIM_TIMEOUT) $(call sim_netlist,$(2)/scan.f,scan_tb); } \
	  > $(2)/scan.log 2>&1 || true
	grep -q '^SCAN' $(2)/scan.log || { tail -n 20 $(2)/scan.log; echo 'SCAN FAIL no verdict' >> $(2)/scan.log; }
	grep -E '^ *chain|^ *[0-9]+ +[0-9]+ |^note|^scan flops|^SCAN' $(2)/scan.log
endef

# the netlist: passes on SCAN PASS alone
scan: check-inputs $(CELL_COPIES)
	$(call shift,$(NETLIST),$(BUILD)/good)
	grep -q '^SCAN PASS' $(BUILD)/good/scan.log
	! grep -q '^SCAN FAIL' $(BUILD)/good/scan.log

$(BUILD)/trace/chains.txt: $(NETLIST)
	mkdir -p $(@D)
	$(PYTHON) trace_chains.py $(NETLIST) $(@D) > $(@D)/trace.log

# the broken copies: pass only when the check fails on the broken chain
scan-bad-si scan-bad-se: scan-bad-%: check-inputs $(CELL_COPIES) $(BUILD)/trace/chains.txt
	mkdir -p $(BUILD)/bad_$*
	$(PYTHON) $(ROOT)/tests/cases/scan_chain_broken.py $(NETLIST) $(BUILD)/trace/chains.txt \
	  $(BUILD)/bad_$*/netlist.v --chain $(BROKEN_CHAIN) --pin $(shell echo $* | tr a-z A-Z)
	$(call shift,$(BUILD)/bad_$*/netlist.v,$(BUILD)/bad_$*)
	grep -q '^SCAN FAIL chain $(BROKEN_CHAIN)\b' $(BUILD)/bad_$*/scan.log
	! grep -q '^SCAN PASS' $(BUILD)/bad_$*/scan.log
