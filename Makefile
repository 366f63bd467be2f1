# dcoh block

BUILD ?= build
THREADS ?= 8
OUT := $(BUILD)

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
FLOW_CONFIG := flow/config.mk

# Plain flops with no scan twin and scan flops stay out of synthesis and repair; the platform's own
# list is repeated because its config overwrites DONT_USE_CELLS.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: exceptions-table exceptions-case all synth floorplan place place-report check-floorplan check-cases early place-picture ci clean FORCE \
  model model-faults equiv equiv-layout equiv-case ci-function xcheck scan-flush equiv-final utilization slvt-share signoff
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
	SYNTH_THREADS=$(THREADS) $(synth_settings.base) SYNTH_MACROS="fakeram_256x128 fakeregfile_64x64" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(synth_run) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	scripts/slvt_share $@ | tee $(SYNTH_DIR)/slvt_share.txt

synth: $(NETLIST)

# layout stages in ORFS, each from the saved database of the one before
LAYOUT := $(BUILD)/layout
ORFS_WORK := $(abspath $(LAYOUT))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/dcoh/base
# The flow's stages are goals of one call with no order between them, so the call runs them one at a
# time (-j1) even when make runs other parts beside the layout.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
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

# placement review: slack, density by region, congestion and pin escape
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG))
$(LAYOUT)/place_report.txt: $(RESULTS)/3_place.odb flow/place_report.tcl $(FUNC_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$< DCOH_SDC=$(FUNC_SDC) REPORT_FILE=$@ \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	ROUTE_LAYER_ADJUSTMENTS="$(call flow_setting,ROUTE_LAYER_ADJUSTMENTS)" \
	$(pnr_run) flow/place_report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

place-report: $(LAYOUT)/place_report.txt

# checks of the placed design and of the checks themselves, in the place-and-route tool
check_floorplan = LAYOUT_TCL="$(pnr_run)" scripts/check_floorplan
check-floorplan: $(RESULTS)/3_place.odb
	$(if $(CI_RUN),scripts/listed_miss floorplan:base:utilization '^FAIL: utilization off its target') \
	env $(check_floorplan) $(LAYOUT)/placed.def $(LAYOUT)/floorplan.def
	scripts/slvt_share $(LAYOUT)/placed.def

# Each bad input must fail its check with the line that names it.
CASE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
check-cases: $(RESULTS)/3_place.odb
	@set -e; for case in macro_turned:"filter row" pin_wrong_edge:"lnk_rx_" chain_cut:"chains" \
	  cell_in_halo:"halo" supply_open:"supply pin" macros_overlap:"macros inside" grid_cut:"VDD grid"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(check_floorplan) $(LAYOUT)/placed.def $(LAYOUT)/floorplan.def tests/cases/$$name.tcl \
	    > $(LAYOUT)/case_$$name.txt 2>&1; then echo "FAIL: $$name passed"; exit 1; fi; \
	  grep "^FAIL: .*$$expected" $(LAYOUT)/case_$$name.txt > /dev/null || \
	    { echo "FAIL: $$name did not fail on $$expected"; cat $(LAYOUT)/case_$$name.txt; exit 1; }; \
	  echo "PASS: $$name fails on $$expected"; done
	@scripts/utilization tests/cases/utilization_crowded.def $(CASE_LEFS) | grep -q "^FAIL: utilization" && \
	  echo "PASS: utilization_crowded fails on utilization"
	@scripts/slvt_share tests/cases/slvt_heavy.v | grep -q "^FAIL: SLVT share" && \
	  echo "PASS: slvt_heavy fails on the SLVT share"
	@if scripts/clock_report tests/cases/clock_arrivals_late_port.tsv > $(LAYOUT)/case_clock_late_port.txt; then \
	  echo "FAIL: clock_arrivals_late_port passed"; exit 1; fi
	@grep -q "worst port register l2_tx_valid" $(LAYOUT)/case_clock_late_port.txt && \
	  echo "PASS: clock_arrivals_late_port fails on l2_tx_valid"

# utilization by the specification's definition, on the netlist handed to placement
UTILIZATION_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef)
utilization: $(RESULTS)/2_floorplan.odb
	scripts/utilization $(LAYOUT)/floorplan.def $(UTILIZATION_LEFS)

# SLVT share of the routed cells, clock tree and repair buffers included
slvt-share: gds
	scripts/slvt_share $(LAYOUT)/final.def

# constraints and taps of the placed design, by the sign-off command
early: $(RESULTS)/3_place.odb
	signoff run signoff/dcoh.toml --early $(LAYOUT)/placed.def -j $(THREADS) --out $(BUILD)/signoff_early

# Placement picture for runs/. Cells show only when drawn large, so the picture is drawn at 2400
# pixels and then scaled down.
place-picture: $(RESULTS)/3_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LAYOUT)/placed.def PICTURE_FILE=$(LAYOUT)/placed_large.png \
	PICTURE_WIDTH=2400 PICTURE_LAYERS="M1" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT)/place_picture.log 2>&1
	convert $(LAYOUT)/placed_large.png -resize 600x -colors 32 PNG8:runs/dcoh_placed.png

# equivalence to the RTL: the synthesized netlist, and the placed one with its scan outputs left out
EQUIV := $(OUT)/equiv
equiv: $(NETLIST)
	$(equiv_run) $(EQUIV)/synth $(NETLIST) $(SYNTH_DIR)/stages

$(LAYOUT)/placed.v: $(RESULTS)/3_place.odb
	$(call write_netlist,$<,$@)

equiv-layout: $(LAYOUT)/placed.v
	$(equiv_run) $(EQUIV)/layout $< $(SYNTH_DIR)/stages scan_out

# the routed netlist after the ECO, the last netlist of the flow
equiv-final: gds
	$(equiv_run) $(EQUIV)/final $(LAYOUT)/final.v $(SYNTH_DIR)/stages scan_out

# Two changed netlists that must not pass. An inverted output port must be proved different (exit 1),
# which shows that the checker finds a difference. One gate changed deep in free registers is either
# proved different or left without a proof (exit 2), so that case shows only that the check does not
# pass; a crash or a refused job fails both.
equiv-case: $(NETLIST)
	@mkdir -p $(EQUIV)/case_inverted $(EQUIV)/case
	tests/cases/equiv_output_inverted $(NETLIST) $(EQUIV)/case_inverted/output_inverted.v
	@$(equiv_run) $(EQUIV)/case_inverted $(EQUIV)/case_inverted/output_inverted.v $(SYNTH_DIR)/stages \
	  > $(EQUIV)/case_inverted.txt 2>&1; \
	  status=$$?; cat $(EQUIV)/case_inverted.txt; \
	  if [ $$status -ne 1 ]; then echo "FAIL: output_inverted ended with exit $$status, not proved different"; exit 1; fi; \
	  echo "PASS: output_inverted proved different"
	tests/cases/equiv_gate_changed $(NETLIST) $(EQUIV)/case/gate_changed.v
	@$(equiv_run) $(EQUIV)/case $(EQUIV)/case/gate_changed.v $(SYNTH_DIR)/stages > $(EQUIV)/case.txt 2>&1; \
	  status=$$?; cat $(EQUIV)/case.txt; \
	  if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "FAIL: gate_changed ended with exit $$status"; exit 1; fi; \
	  echo "PASS: gate_changed does not pass equivalence (exit $$status)"

# Parts of the sign-off run. A part passes CI on PASS, OPEN (every miss listed in tb/pending) or
# PARTIAL; FAIL or any other verdict stops CI.
comma := ,
define signoff_part
	@mkdir -p $(BUILD)
	@signoff run signoff/dcoh.toml --only $(2) -j $(THREADS) --out $(BUILD)/ci_$(1) > $(BUILD)/ci_$(1).log 2>&1; \
	  status=$$?; tail -25 $(BUILD)/ci_$(1).log; \
	  verdict=$$(grep '^SIGNOFF ' $(BUILD)/ci_$(1).log | tail -1); \
	  case "$$status:$$verdict" in \
	    "0:SIGNOFF OPEN"*|"0:SIGNOFF PASS"*|"0:SIGNOFF PARTIAL"*) echo "$(1): $$verdict" ;; \
	    *) echo "FAIL: $(1) sign-off ended with exit $$status and '$$verdict'"; exit 1 ;; \
	  esac
endef

ci-function:
	$(call signoff_part,function,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

# routed layout: router DRC, opens and shorts, and slack in every mode and corner
ci-routed: gds
	$(call signoff_part,routed,routing$(comma)slack)

# scan shift through every chain of the routed netlist, and two broken copies that must fail
scan-flush: gds
	$(MAKE) -C tests/scan NETLIST=$(abspath $(LAYOUT))/final.v BUILD=$(abspath $(BUILD))/scan all

# four-state check of the control outputs after reset, and its unreset stand-in that must fail
xcheck:
	$(MAKE) -C tests/xcheck BUILD=$(abspath $(BUILD))/xcheck all

# CI
# The function parts need only the sources, so they run beside synthesis and the layouts, and
# equivalence of the synthesized netlists beside the layouts. Once a GDS is written, the routed part of
# the sign-off command, the scan shift and equivalence of the routed netlist run side by side. Make
# starts the parts in the order listed, so the layouts, the longest chains after the function parts,
# come first, the base's ahead of the final revision's, which starts from the base's floorplan. CI_JOBS
# parts run at a time, each on THREADS threads, about 16 threads in all. With no patch in eco/ the
# final revision's parts run on the unpatched copy.
CI_JOBS ?= $(shell expr 16 / $(THREADS) \| 1)
CI_PARTS := ci-function final-ci-function ci-routed final-ci-routed scan-flush final-scan-flush equiv-final \
  final-equiv-routed compare-abstracts check-floorplan final-check-floorplan check-cases final-check-cases \
  early final-early equiv final-equiv equiv-case xcheck final-xcheck check-views final-check-views
# CI lets a miss of our own checks that tb/pending lists stand as open, as the sign-off command does;
# make signoff does not. The two routed sign-off parts take turns in CI, since each holds up to 24 GB
# (the router's rule check and four timing sessions beside its main process) and two side by side
# were killed for lack of memory. Every part runs even after another has failed, and the end of the
# output names each target that failed, so that a short excerpt of a failed run still shows the cause.
ci:
	@mkdir -p $(BUILD)
	@{ $(MAKE) -k -j $(CI_JOBS) --output-sync=target $(CI_PARTS) CI_RUN=1; echo $$? > $(BUILD)/ci.status; } 2>&1 \
	  | tee $(BUILD)/ci.log
	@status=$$(cat $(BUILD)/ci.status); \
	  echo "CI: make ended with exit $$status"; \
	  grep -E '^make(\[[0-9]+\])?: \*\*\* ' $(BUILD)/ci.log | sed 's/^/CI failed: /'; \
	  [ "$$status" -eq 0 ] && ! grep -q -E '^make(\[[0-9]+\])?: \*\*\* ' $(BUILD)/ci.log

# protocol models and their seeded faults, outside CI (model/Makefile)
MODEL_THREADS ?= 2

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model THREADS=$(MODEL_THREADS) all

model-faults:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model faults

include flow/backend.mk
include flow/final.mk

# whole sign-off
# Every configuration is built to GDS with its ECO, then judged by the sign-off command and by our own
# checks. Each part runs even after another has failed, so one run shows every failure, and a part whose
# build failed counts as failed. Only SIGNOFF PASS passes the command's part: an open item, which CI
# accepts, fails here.
SIGNOFF_CONFIGS := dcoh dcoh_final
SIGNOFF_LOGS := $(BUILD)/signoff_all

# what each configuration builds, and our checks of that build
signoff_build.dcoh := gds bumps
signoff_checks.dcoh := check-floorplan check-cases utilization slvt-share clock-report scan-flush equiv-final xcheck \
  check-views
# The final revision starts from the base's floorplan, and its pins and abstract are compared with the
# base's routed layout, so its build also holds both abstracts.
signoff_build.dcoh_final := gds final-gds $(LAYOUT)/dcoh.lef $(FINAL_LAYOUT)/dcoh.lef
signoff_checks.dcoh_final := compare-abstracts final-check-floorplan final-check-cases final-utilization \
  final-slvt-share final-clock-report final-scan-flush final-equiv-routed final-xcheck final-check-views

signoff_parts = $(foreach config,$(SIGNOFF_CONFIGS),$(addprefix $(config)/,build signoff $(signoff_checks.$(config))))

# The sign-off command's runs of the two configurations take turns, because each holds 12 to 15 GB in
# its main process and 3 GB in each timing session, and two side by side were killed for lack of
# memory (run signoff-4); our own checks run in turn beside them. RELEASE=1 judges against the release bars, under which nothing may stay open, and
# compares the figures with the record in place of writing it.
signoff_runs = $(SIGNOFF_CONFIGS:%=$(SIGNOFF_LOGS)/%/signoff.pass)
signoff_checks = $(patsubst %,$(SIGNOFF_LOGS)/%.pass,$(filter-out %/build %/signoff,$(signoff_parts)))
RELEASE ?=

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(addprefix $(SIGNOFF_LOGS)/,$(SIGNOFF_CONFIGS))
	-@for config in $(SIGNOFF_CONFIGS); do $(MAKE) --no-print-directory $(SIGNOFF_LOGS)/$$config/build.pass; done
	-@$(MAKE) --no-print-directory -k $(signoff_runs) & \
	  $(MAKE) --no-print-directory -k $(signoff_checks); \
	  wait
	@echo "whole sign-off:"; failed=0; \
	for part in $(signoff_parts); do \
	  if [ -e $(SIGNOFF_LOGS)/$$part.pass ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s  %-32s  %s\n' $$verdict $$part "$$(cat $(SIGNOFF_LOGS)/$$part.note 2>/dev/null)"; \
	done; \
	exit $$failed

$(SIGNOFF_LOGS)/%/build.pass:
	@echo "$$(date +%T) $*: build ($(signoff_build.$*))"
	@echo "log $(@D)/build.log" > $(@D)/build.note
	@$(MAKE) $(signoff_build.$*) > $(@D)/build.log 2>&1
	@touch $@

$(SIGNOFF_LOGS)/%/signoff.pass:
	@echo "$$(date +%T) $*: signoff run signoff/$*.toml"
	@test -e $(@D)/build.pass || { echo "not run, the build failed" > $(@D)/signoff.note; exit 1; }
	@signoff run signoff/$*.toml -j $(THREADS) --out $(BUILD)/signoff/$* $(if $(RELEASE),--release,--record) \
	  > $(@D)/signoff.log 2>&1; \
	  status=$$?; \
	  grep '^SIGNOFF ' $(@D)/signoff.log | tail -1 > $(@D)/signoff.note; \
	  [ -s $(@D)/signoff.note ] || echo "no verdict, exit $$status" > $(@D)/signoff.note; \
	  [ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' $(@D)/signoff.note
	@touch $@

$(SIGNOFF_LOGS)/%.pass:
	@echo "$$(date +%T) $(*D): $(*F)"
	@test -e $(SIGNOFF_LOGS)/$(*D)/build.pass || { echo "not run, the build failed" > $(SIGNOFF_LOGS)/$*.note; exit 1; }
	@echo "log $(SIGNOFF_LOGS)/$*.log" > $(SIGNOFF_LOGS)/$*.note
	@$(MAKE) $(*F) > $(SIGNOFF_LOGS)/$*.log 2>&1
	@touch $@

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT) $(OUT)/sums

# Table of the exceptions that a whole sign-off run audited, with the endpoints and written reason of
# each, for the run record; the case is an exception with no comment, which must stop the table.
CONFIG ?= dcoh
exceptions-table:
	scripts/exceptions_table $(BUILD)/signoff/$(CONFIG) > $(BUILD)/signoff/$(CONFIG)/exceptions.rst
	@tail -1 $(BUILD)/signoff/$(CONFIG)/exceptions.rst

exceptions-case:
	@if scripts/exceptions_table tests/cases/exceptions_no_reason > /dev/null 2> $(BUILD)/exceptions_case.txt; then \
	  echo "FAIL: the table passed an exception with no reason"; exit 1; fi
	@grep -q "has no comment above it" $(BUILD)/exceptions_case.txt || { cat $(BUILD)/exceptions_case.txt; exit 1; }
	@echo "exceptions table case: an exception with no reason stops the table"
