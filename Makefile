# dcoh block

BUILD ?= build
THREADS ?= 8
OUT := $(BUILD)

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_CONFIG := flow/config.mk

# Plain flops with no scan twin and scan flops stay out of synthesis and repair; the platform's own
# list is repeated because its config overwrites DONT_USE_CELLS.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: all synth floorplan place check clean FORCE
all: place

# Each stage's inputs by content: a .sum file is rewritten only when the bytes it covers change,
# so a stage reruns after a real edit and not after a touch or a fresh checkout.
define content_sum
$(OUT)/sums/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
SYNTH_DIR := $(OUT)/synth
NETLIST := $(SYNTH_DIR)/dcoh.v
$(eval $(call content_sum,synth,$(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) tools/tools.mk))

$(NETLIST): $(OUT)/sums/synth.sum
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=dcoh SYNTH_OUT=$@ SYNTH_REPORTS=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium SYNTH_MACROS="fakeram_256x128 fakeregfile_64x64" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(synth_run) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	scripts/slvt_share $@ | tee $(SYNTH_DIR)/slvt_share.txt

synth: $(NETLIST)

# layout stages in ORFS, each from the saved database of the one before
LAYOUT := $(BUILD)/layout
ORFS_WORK := $(abspath $(LAYOUT))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/dcoh/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_WORK) $(ORFS_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(pnr_run) flow/write_def.tcl > $(2).log 2>&1

FLOORPLAN_SCRIPTS := flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl
$(eval $(call content_sum,floorplan,$(NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS) tools/tools.mk))

$(RESULTS)/2_floorplan.odb: $(OUT)/sums/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(orfs) do-1_synth do-floorplan
	$(call write_def,$@,$(RESULTS)/2_floorplan.def)
	cp $(RESULTS)/2_floorplan.def $(LAYOUT)/floorplan.def

floorplan: $(RESULTS)/2_floorplan.odb

$(eval $(call content_sum,place,$(RESULTS)/2_floorplan.odb $(FLOW_CONFIG) flow/scan_stitch.tcl flow/place_repair.tcl flow/place_finish.tcl tools/tools.mk))

$(RESULTS)/3_place.odb: $(OUT)/sums/place.sum
	$(orfs) do-place
	$(call write_def,$@,$(RESULTS)/3_place.def)
	cp $(RESULTS)/3_place.def $(LAYOUT)/placed.def

place: $(RESULTS)/3_place.odb

include flow/backend.mk

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT) $(OUT)/sums
