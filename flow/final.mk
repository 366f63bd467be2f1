# dcoh final revision: the base RTL and bench patched by eco/, laid out in the base floorplan

FINAL := $(BUILD)/final
FINAL_SRC := $(FINAL)/src
FINAL_DESIGN := $(FINAL)/design.json
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
# With no patch the copy is the base design, which is held to the base's 61%.
FINAL_UTILIZATION ?= $(if $(FINAL_PATCHES),66,61)
# The specification's band for the drop is 64.5 to 67.5%, which covers the spread of its area estimates.
FINAL_UTILIZATION_TOLERANCE ?= $(if $(FINAL_PATCHES),1.5,1.0)

# Read when a recipe runs, after the patched copy exists
FINAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINAL_DESIGN)"))["files"]))')

.PHONY: final-src final-synth final-floorplan final-place final-cts final-grt final-route final-finish \
  final-eco final-slew final-gds final-views final-equiv final-equiv-routed final-check-floorplan final-check-cases \
  final-early final-scan-flush final-ci-function final-ci-routed final-ci-layout final-ci final-clean \
  compare-abstracts final-layout-picture final-utilization final-slvt-share final-clock-report final-xcheck base-views \
  check-views final-check-views

# Inputs by content, as the base's stages are, with the sums kept under build/final
define final_sum
$(FINAL)/sums/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# patched copy of the sources
FINAL_BASE_SOURCES := design.json $(sort $(wildcard rtl/* tb/*))
$(eval $(call final_sum,src,$(FINAL_BASE_SOURCES) $(FINAL_PATCHES) scripts/final_design))

$(FINAL_DESIGN): $(FINAL)/sums/src.sum
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb design.json $(FINAL_SRC)/
	@echo "eco: $(words $(FINAL_PATCHES)) patches"
	@for patch in $(FINAL_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC) -i $(CURDIR)/$$patch || \
	    { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	scripts/final_design $(FINAL_SRC) > $@.new
	mv $@.new $@

final-src: $(FINAL_DESIGN)

# synthesis, with the final revision's own settings (tools/tools.mk)
FINAL_SYNTH := $(FINAL)/synth
FINAL_NETLIST := $(FINAL_SYNTH)/dcoh.v

$(FINAL)/sums/synth.sum: $(FINAL_DESIGN) FORCE
	@sha256sum $(FINAL_DESIGN) $(FINAL_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_NETLIST): $(FINAL)/sums/synth.sum
	@mkdir -p $(FINAL_SYNTH)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=dcoh SYNTH_OUT=$@ SYNTH_REPORTS=$(FINAL_SYNTH) \
	SYNTH_THREADS=$(THREADS) $(synth_settings.final) SYNTH_MACROS="fakeram_256x128 fakeregfile_64x64" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(FINAL_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(FINAL_SYNTH)/stages \
	$(synth_run) > $(FINAL_SYNTH)/synth.log 2>&1 || (tail -20 $(FINAL_SYNTH)/synth.log; exit 1)
	scripts/slvt_share $@ | tee $(FINAL_SYNTH)/slvt_share.txt

final-synth: $(FINAL_NETLIST)

# layout in ORFS, in a work folder of its own
FINAL_LAYOUT := $(FINAL)/layout
FINAL_ORFS := $(abspath $(FINAL_LAYOUT))/orfs
FINAL_RESULTS := $(FINAL_ORFS)/results/asap7/dcoh/final
FINAL_REPORTS := $(FINAL_ORFS)/reports/asap7/dcoh/final
FINAL_ECO_RESULTS := $(FINAL_ORFS)/results/asap7/dcoh/eco
FINAL_ECO_REPORTS := $(FINAL_ORFS)/reports/asap7/dcoh/eco
# As for the base, the flow's stages in one call have no order between them: -j1.
final_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(FINAL_ORFS) $(ORFS_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# Floorplan: the base's floorplan stage takes the final netlist through its own netlist steps (ties,
# sizing, scan flops), and flow/final_floorplan.tcl puts the result into the base's saved floorplan,
# whose die, rows, pins, macros, taps and grid stay as they are.
FINAL_FLOORPLAN_SCRIPTS := flow/netlist_list.tcl flow/final_floorplan.tcl flow/scan_swap.tcl flow/pins.tcl
$(eval $(call final_sum,floorplan,$(FINAL_NETLIST) $(RESULTS)/2_floorplan.odb $(FUNC_SDC) $(FLOW_CONFIG) \
  $(FINAL_FLOORPLAN_SCRIPTS) tools/tools.mk))

$(FINAL_RESULTS)/2_floorplan.odb: $(FINAL)/sums/floorplan.sum
	@mkdir -p $(FINAL_RESULTS)
	cp $(FINAL_NETLIST) $(FINAL_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FINAL_RESULTS)/1_2_yosys.sdc
	$(final_orfs) FLOW_VARIANT=final do-1_synth do-2_1_floorplan do-2_floorplan.sdc
	$(final_orfs) FLOW_VARIANT=final NETLIST_DB=$(FINAL_RESULTS)/2_1_floorplan.odb \
	  NETLIST_LIST=$(FINAL_RESULTS)/2_1_netlist.tcl RUN_SCRIPT=$(CURDIR)/flow/netlist_list.tcl \
	  RUN_LOG_NAME_STEM=2_2_netlist_list run
	$(final_orfs) FLOW_VARIANT=final BASE_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
	  NETLIST_LIST=$(FINAL_RESULTS)/2_1_netlist.tcl RUN_SCRIPT=$(CURDIR)/flow/final_floorplan.tcl \
	  RUN_LOG_NAME_STEM=2_3_final_floorplan run
	$(call write_def,$@,$(FINAL_RESULTS)/2_floorplan.def)
	@mkdir -p $(FINAL_LAYOUT)
	cp $(FINAL_RESULTS)/2_floorplan.def $(FINAL_LAYOUT)/floorplan.def

final-floorplan: $(FINAL_RESULTS)/2_floorplan.odb

# placement, clock tree and routing, with the base's hooks and settings but for the placement density
# The final netlist fills about 77% of the area that the placer can use, above the base's 0.70, so the
# placer would fall back to an even spread and leave no room to open up crowded places. At 0.82 it
# keeps about five points for that.
FINAL_PLACE_DENSITY ?= 0.82
final_place_settings := PLACE_DENSITY=$(FINAL_PLACE_DENSITY)

$(FINAL)/sums/place.settings: FORCE
	$(file >$@.new,$(value final_place_settings) $(FINAL_PLACE_DENSITY))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call final_sum,place,$(FINAL_RESULTS)/2_floorplan.odb $(FLOW_CONFIG) flow/scan_stitch.tcl \
  flow/place_repair.tcl flow/place_finish.tcl $(FINAL)/sums/place.settings tools/tools.mk))

$(FINAL_RESULTS)/3_place.odb: $(FINAL)/sums/place.sum
	$(final_orfs) FLOW_VARIANT=final $(final_place_settings) do-place
	$(call write_def,$@,$(FINAL_RESULTS)/3_place.def)
	cp $(FINAL_RESULTS)/3_place.def $(FINAL_LAYOUT)/placed.def

final-place: $(FINAL_RESULTS)/3_place.odb

# Clock tree
# The tree may also use BUFx16f. With the base's three sizes, the east branch over the tracker
# (clkbuf_4_7_0_clk, clkbuf_5_31__f_clk) came out of routing up to 41 ps later than the tree had
# planned, on a level-5 net routed a third longer than its spanning tree, and the port registers
# under it lay 55 ps from the mean. With BUFx16f the tree covers the east end with fewer and shorter
# nets, and no leaf comes out more than 16 ps late (run record Physical items of release 1.1).
FINAL_CTS_BUFFERS := $(CTS_BUFFERS) BUFx16f_ASAP7_75t_SL
final_cts_settings := $(call tree_settings,$(FINAL_CTS_BUFFERS))

$(FINAL)/sums/cts.settings: FORCE
	$(file >$@.new,$(value final_cts_settings))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call final_sum,cts,$(FINAL_RESULTS)/3_place.odb $(FUNC_SDC) $(FLOW_CONFIG) $(CTS_SCRIPTS) \
  $(FINAL)/sums/cts.settings tools/tools.mk tools/layout.mk))

$(FINAL_RESULTS)/4_cts.odb: $(FINAL)/sums/cts.sum
	$(final_orfs) FLOW_VARIANT=final $(final_cts_settings) do-cts
	$(call write_def,$@,$(FINAL_RESULTS)/4_cts.def)

$(FINAL_LAYOUT)/4_cts_clock_report.txt: $(FINAL_RESULTS)/4_cts.odb scripts/clock_report
	scripts/clock_report $(FINAL_REPORTS)/4_cts_clock_arrivals.tsv > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

final-cts: $(FINAL_LAYOUT)/4_cts_clock_report.txt

$(eval $(call final_sum,grt,$(FINAL_RESULTS)/4_cts.odb flow/route.tcl $(OUT)/sums/route.settings tools/tools.mk))

$(FINAL_RESULTS)/5_1_grt.odb: $(FINAL)/sums/grt.sum
	$(final_orfs) FLOW_VARIANT=final $(route_settings) do-5_1_grt

final-grt: $(FINAL_RESULTS)/5_1_grt.odb

$(eval $(call final_sum,route,$(FINAL_RESULTS)/5_1_grt.odb flow/route_post.tcl flow/route_clean.tcl \
  $(OUT)/sums/route.settings tools/tools.mk))

$(FINAL_RESULTS)/5_route.odb: $(FINAL)/sums/route.sum
	$(final_orfs) FLOW_VARIANT=final $(route_settings) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(FINAL_RESULTS)/5_route.def)

final-route: $(FINAL_RESULTS)/5_route.odb

# Final reports. The grid is the base's, so the base's bump list feeds the drop analysis.
$(eval $(call final_sum,finish,$(FINAL_RESULTS)/5_route.odb $(FINAL_SCRIPTS) $(LAYOUT)/bumps.tsv \
  $(OUT)/sums/final.settings tools/tools.mk))

$(FINAL_RESULTS)/6_final.odb: $(FINAL)/sums/finish.sum
	$(final_orfs) FLOW_VARIANT=final $(final_settings) do-finish

final-finish: $(FINAL_RESULTS)/6_final.odb

# ECO on the routed database, then its own final reports
FINAL_ECO_SPEF_DIR ?=
# Hold margin of the ECO's repair, in ps, as in every stage unless given (run record Whole sign-off
# of the final revision, Hold margin trial).
FINAL_ECO_HOLD_MARGIN ?= 6
# Hold margin of the ECO's repair at the input ports, in ps (flow/eco_sdc.tcl). With the port delays
# counted from sign-off's own reference register, a 6 ps repair took 2,932 hold buffers, most on the
# link's inputs in the crowded north-east corner, and the router left 3,266 violations there. With
# 3 ps at the inputs and 6 ps elsewhere the ECO routed clean and sign-off read +2.4 ps at FF, on
# those inputs (run record Input-port hold of the final revision).
FINAL_ECO_PORT_HOLD_MARGIN ?= 3
final_eco_settings := $(route_settings) \
  ECO_INPUT_DB=$(FINAL_RESULTS)/6_final.odb \
  ECO_INPUT_SDC=$(FINAL_RESULTS)/6_final_eco.sdc \
  ECO_SPEF=$(FINAL_RESULTS)/6_final_extracted.spef \
  ECO_SPEF_DIR=$(FINAL_ECO_SPEF_DIR) \
  HOLD_SLACK_MARGIN=$(FINAL_ECO_HOLD_MARGIN)

$(shell mkdir -p $(FINAL)/sums)
$(FINAL)/sums/eco.settings: FORCE
	$(file >$@.new,$(value final_eco_settings)$(value final_settings) FINAL_ECO_HOLD_MARGIN=$(FINAL_ECO_HOLD_MARGIN) \
	  FINAL_ECO_PORT_HOLD_MARGIN=$(FINAL_ECO_PORT_HOLD_MARGIN))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_RESULTS)/6_final_extracted.spef: $(FINAL_RESULTS)/6_final.odb flow/extract.tcl
	$(call extract,$(FINAL_RESULTS)/6_final.def,$@)

# The ECO's constraints name the reference registers of the port delays as sign-off chooses them at
# the fast corner, where hold binds (flow/eco_sdc.tcl).
$(eval $(call final_sum,eco_sdc,$(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final_extracted.spef \
  flow/eco_sdc.tcl constraints/func.sdc $(FINAL)/sums/eco.settings tools/tools.mk))

$(FINAL_RESULTS)/6_final_eco.sdc: $(FINAL)/sums/eco_sdc.sum
	$(final_orfs) FLOW_VARIANT=final CORNERS=fast FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  ECO_SDC_DB=$(FINAL_RESULTS)/6_final.odb ECO_SDC_SPEF=$(FINAL_RESULTS)/6_final_extracted.spef ECO_SDC_OUT=$@ \
	  HOLD_SLACK_MARGIN=$(FINAL_ECO_HOLD_MARGIN) ECO_SDC_PORT_MARGIN=$(FINAL_ECO_PORT_HOLD_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_sdc.tcl RUN_LOG_NAME_STEM=6_eco_sdc run

$(eval $(call final_sum,eco,$(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final_extracted.spef \
  $(FINAL_RESULTS)/6_final_eco.sdc flow/eco.tcl flow/route_clean.tcl \
  $(FINAL_SCRIPTS) $(LAYOUT)/bumps.tsv $(FINAL)/sums/eco.settings tools/tools.mk))

$(FINAL_ECO_RESULTS)/6_final.odb: $(FINAL)/sums/eco.sum
	$(final_orfs) $(final_eco_settings) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	$(final_orfs) $(final_settings) FLOW_VARIANT=eco do-6_report
	cp $(FINAL_ECO_RESULTS)/6_1_fill.sdc $(FINAL_ECO_RESULTS)/6_final.sdc

# Slew repair on the ECO's routed database, outside the build as for the base
FINAL_SLEW_RESULTS := $(FINAL_ORFS)/results/asap7/dcoh/slew
FINAL_SLEW_REPORTS := $(FINAL_ORFS)/reports/asap7/dcoh/slew
FINAL_SLEW_SPEF_DIR ?=
final_slew_settings := $(route_settings) \
  SLEW_INPUT_DB=$(FINAL_ECO_RESULTS)/6_final.odb \
  SLEW_INPUT_SDC=$(FINAL_ECO_RESULTS)/6_final.sdc \
  SLEW_SPEF=$(FINAL_ECO_RESULTS)/6_final_extracted.spef \
  SLEW_SPEF_DIR=$(FINAL_SLEW_SPEF_DIR) \
  SLEW_DRIVER_BUFFER=BUFx4_ASAP7_75t_L

$(FINAL)/sums/slew.settings: FORCE
	$(file >$@.new,$(value final_slew_settings)$(value final_settings))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_ECO_RESULTS)/6_final_extracted.spef: $(FINAL_ECO_RESULTS)/6_final.odb flow/extract.tcl
	$(call extract,$(FINAL_ECO_RESULTS)/6_final.def,$@)

$(eval $(call final_sum,slew,$(FINAL_ECO_RESULTS)/6_final.odb $(FINAL_ECO_RESULTS)/6_final_extracted.spef \
  flow/slew_repair.tcl flow/route_clean.tcl $(FINAL_SCRIPTS) $(LAYOUT)/bumps.tsv $(FINAL)/sums/slew.settings \
  tools/tools.mk))

$(FINAL_SLEW_RESULTS)/6_final.odb: $(FINAL)/sums/slew.sum
	$(final_orfs) $(final_slew_settings) FLOW_VARIANT=slew RUN_SCRIPT=$(CURDIR)/flow/slew_repair.tcl \
	  RUN_LOG_NAME_STEM=8_slew run
	$(final_orfs) $(final_settings) FLOW_VARIANT=slew do-6_report
	cp $(FINAL_SLEW_RESULTS)/6_1_fill.sdc $(FINAL_SLEW_RESULTS)/6_final.sdc

final-slew: $(FINAL_SLEW_RESULTS)/6_final.odb

$(FINAL_LAYOUT)/6_final_clock_report.txt: $(FINAL_ECO_RESULTS)/6_final.odb scripts/clock_report
	scripts/clock_report $(FINAL_ECO_REPORTS)/6_final_clock_arrivals.tsv > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

final-eco: $(FINAL_LAYOUT)/6_final_clock_report.txt

# GDS streamed from the ECO's results folder, as for the base
$(FINAL_LAYOUT)/final.gds: $(FINAL_ECO_RESULTS)/6_final.odb
	$(final_orfs) FLOW_VARIANT=eco do-gds
	cp $(FINAL_ECO_RESULTS)/6_final.def $(FINAL_LAYOUT)/final.def
	cp $(FINAL_ECO_RESULTS)/6_final.v $(FINAL_LAYOUT)/final.v
	cp $(FINAL_ECO_RESULTS)/6_final.spef $(FINAL_LAYOUT)/final.spef
	cp $(FINAL_ECO_RESULTS)/6_final.sdc $(FINAL_LAYOUT)/final.sdc
	cp $(FINAL_ECO_RESULTS)/6_final.gds $@

final-gds: $(FINAL_LAYOUT)/final.gds

# Abstract and timing views, each corner in a session of its own as for the base
FINAL_VIEWS_RESULTS := $(FINAL_ORFS)/results/asap7/dcoh/views
$(FINAL_LAYOUT)/dcoh.lef: $(FINAL_ECO_RESULTS)/6_final.odb
	@mkdir -p $(FINAL_VIEWS_RESULTS)
	cp $(FINAL_ECO_RESULTS)/6_final.odb $(FINAL_ECO_RESULTS)/6_final.spef $(FINAL_VIEWS_RESULTS)/
	grep -v '^set_driving_cell' $(FINAL_ECO_RESULTS)/6_final.sdc > $(FINAL_VIEWS_RESULTS)/6_final.sdc
	$(final_orfs) FLOW_VARIANT=views CORNERS=slow SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	$(final_orfs) FLOW_VARIANT=views CORNERS=fast FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	cp $(FINAL_VIEWS_RESULTS)/dcoh_slow.lib $(FINAL_VIEWS_RESULTS)/dcoh_fast.lib $(@D)/
	cp $(FINAL_VIEWS_RESULTS)/dcoh.lef $@

# Constraints of each mode for the hand-off, written from the mode's own SDC on the final layout.
# mode_sdc(WORK, VARIANT, MODE, OUTPUT)
mode_sdc = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(1) $(ORFS_TOOL) NUM_CORES=$(THREADS) FLOW_VARIANT=$(2) MODE_SDC=$(CURDIR)/constraints/$(3).sdc \
  MODE_SDC_OUT=$(abspath $(4)) RUN_SCRIPT=$(CURDIR)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=8_sdc_$(3) run > $(4).log 2>&1 \
  || (tail -20 $(4).log; exit 1)

$(FINAL_LAYOUT)/dcoh_%.sdc: $(FINAL_ECO_RESULTS)/6_final.odb constraints/%.sdc flow/mode_sdc.tcl
	$(call mode_sdc,$(FINAL_ORFS),eco,$*,$@)

$(LAYOUT)/dcoh_%.sdc: $(ECO_RESULTS)/6_final.odb constraints/%.sdc flow/mode_sdc.tcl
	$(call mode_sdc,$(ORFS_WORK),eco,$*,$@)

# Hand-off views of each revision, copied to a folder of their own once the routed netlist is proved
# equal to that revision's RTL. handoff(FOLDER, LAYOUT)
VIEWS := $(BUILD)/views
define handoff
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2)/final.gds $(1)/dcoh.gds
	cp $(2)/final.v $(1)/dcoh.v
	cp $(2)/final.spef $(1)/dcoh.spef
	cp $(2)/dcoh.lef $(2)/dcoh_slow.lib $(2)/dcoh_fast.lib $(2)/dcoh_func.sdc $(2)/dcoh_shift.sdc $(1)/
	@ls $(1)
endef

base-views: equiv-final check-views $(LAYOUT)/dcoh.lef $(LAYOUT)/dcoh_func.sdc $(LAYOUT)/dcoh_shift.sdc
	$(call handoff,$(VIEWS)/base,$(LAYOUT))

final-views: final-equiv-routed final-check-views $(FINAL_LAYOUT)/dcoh.lef $(FINAL_LAYOUT)/dcoh_func.sdc \
  $(FINAL_LAYOUT)/dcoh_shift.sdc
	$(call handoff,$(VIEWS)/final,$(FINAL_LAYOUT))

views: base-views final-views

# The slow and fast timing views of each revision against each other: the same pins and arcs, a
# clock-to-output arc at every output that the routed netlist does not tie to a constant, and the fast
# view's clock-to-output well below the slow one's, which a view written with both corners loaded
# does not have.
check-views: gds $(LAYOUT)/dcoh.lef
	scripts/check_views $(LAYOUT)/dcoh_slow.lib $(LAYOUT)/dcoh_fast.lib $(LAYOUT)/final.v

final-check-views: final-gds $(FINAL_LAYOUT)/dcoh.lef
	scripts/check_views $(FINAL_LAYOUT)/dcoh_slow.lib $(FINAL_LAYOUT)/dcoh_fast.lib $(FINAL_LAYOUT)/final.v

# the two abstracts: outline, and every pin's name, direction, layer and shapes
compare-abstracts: $(LAYOUT)/dcoh.lef $(FINAL_LAYOUT)/dcoh.lef
	scripts/compare_abstracts $(LAYOUT)/dcoh.lef $(FINAL_LAYOUT)/dcoh.lef

# equivalence to the patched RTL: the synthesized netlist, and the routed one after the ECO
FINAL_EQUIV := $(FINAL)/equiv
final-equiv: $(FINAL_NETLIST)
	$(call equiv_rtl_run,$(FINAL_RTL)) $(FINAL_EQUIV)/synth $(FINAL_NETLIST) $(FINAL_SYNTH)/stages

final-equiv-routed: final-gds
	$(call equiv_rtl_run,$(FINAL_RTL)) $(FINAL_EQUIV)/routed $(FINAL_LAYOUT)/final.v $(FINAL_SYNTH)/stages scan_out

# floorplan and scan targets of the placed final design, at the drop's utilization
final-check-floorplan: $(FINAL_RESULTS)/3_place.odb
	$(if $(CI_RUN),scripts/listed_miss floorplan:final:utilization '^FAIL: utilization off its target') \
	env UTILIZATION_TARGET=$(FINAL_UTILIZATION) UTILIZATION_TOLERANCE=$(FINAL_UTILIZATION_TOLERANCE) $(check_floorplan) \
	  $(FINAL_LAYOUT)/placed.def $(FINAL_LAYOUT)/floorplan.def
	scripts/slvt_share $(FINAL_LAYOUT)/placed.def

# utilization of the netlist handed to placement, SLVT share of the routed cells, and the clock report
# at the port registers after the ECO
final-utilization: $(FINAL_RESULTS)/2_floorplan.odb
	scripts/utilization --target=$(FINAL_UTILIZATION) --tolerance=$(FINAL_UTILIZATION_TOLERANCE) $(FINAL_LAYOUT)/floorplan.def $(UTILIZATION_LEFS)

final-slvt-share: final-gds
	scripts/slvt_share $(FINAL_LAYOUT)/final.def

final-clock-report: $(FINAL_ECO_RESULTS)/6_final.odb
	scripts/clock_report $(FINAL_ECO_REPORTS)/6_final_clock_arrivals.tsv

# four-state check of the patched RTL (its unreset stand-in runs with the base's check)
final-xcheck: $(FINAL_DESIGN)
	$(MAKE) -C tests/xcheck SOURCES=$(abspath $(FINAL_SRC)) BUILD=$(abspath $(FINAL))/xcheck xcheck

# Each bad input must fail its check with the line that names it.
final-check-cases: gds $(LAYOUT)/dcoh.lef $(FINAL_RESULTS)/2_floorplan.odb
	@mkdir -p $(FINAL)/cases
	@tests/cases/abstract_pin_moved $(LAYOUT)/dcoh.lef $(FINAL)/cases/pin_moved.lef
	@if scripts/compare_abstracts $(LAYOUT)/dcoh.lef $(FINAL)/cases/pin_moved.lef > $(FINAL)/cases/pin_moved.txt 2>&1; then \
	  echo "FAIL: abstract_pin_moved passed"; exit 1; fi
	@grep -q '^FAIL: pin lnk_rx_data\[0\] ' $(FINAL)/cases/pin_moved.txt || \
	  { echo "FAIL: abstract_pin_moved did not fail on lnk_rx_data[0]"; cat $(FINAL)/cases/pin_moved.txt; exit 1; }
	@echo "PASS: abstract_pin_moved fails on lnk_rx_data[0]"
	@tests/cases/netlist_port_renamed $(FINAL_RESULTS)/2_1_netlist.tcl $(FINAL)/cases/port_renamed.tcl
	@if BASE_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb NETLIST_LIST=$(FINAL)/cases/port_renamed.tcl \
	  RESULTS_DIR=$(FINAL)/cases $(pnr_run) flow/final_floorplan.tcl > $(FINAL)/cases/port_renamed.txt 2>&1; then \
	  echo "FAIL: netlist_port_renamed passed"; exit 1; fi
	@grep -q 'port hresp of the base is not in the final netlist' $(FINAL)/cases/port_renamed.txt || \
	  { echo "FAIL: netlist_port_renamed did not fail on hresp"; tail -5 $(FINAL)/cases/port_renamed.txt; exit 1; }
	@echo "PASS: netlist_port_renamed fails on hresp"
	@tests/cases/listed_miss $(FINAL)/cases/listed_miss
	@cp $(LAYOUT)/dcoh_slow.lib $(FINAL)/cases/fast_is_slow.lib
	@if scripts/check_views $(LAYOUT)/dcoh_slow.lib $(FINAL)/cases/fast_is_slow.lib $(LAYOUT)/final.v \
	  > $(FINAL)/cases/fast_is_slow.txt 2>&1; then \
	  echo "FAIL: views_fast_is_slow passed"; exit 1; fi
	@grep -q '^FAIL: fast clock-to-output' $(FINAL)/cases/fast_is_slow.txt || \
	  { echo "FAIL: views_fast_is_slow did not fail on the clock-to-output"; cat $(FINAL)/cases/fast_is_slow.txt; exit 1; }
	@echo "PASS: views_fast_is_slow (the slow view given as the fast one) fails on the clock-to-output"

# constraints and taps of the placed final design, by the sign-off command
final-early: $(FINAL_RESULTS)/3_place.odb
	signoff run signoff/dcoh_final.toml --early $(FINAL_LAYOUT)/placed.def -j $(THREADS) --out $(FINAL)/signoff_early

# scan shift through every chain of the final routed netlist
final-scan-flush: final-gds
	$(MAKE) -C tests/scan NETLIST=$(abspath $(FINAL_LAYOUT))/final.v BUILD=$(abspath $(FINAL))/scan all

# Parts of the final revision's sign-off run, judged as the base's parts are
define final_signoff_part
	@mkdir -p $(FINAL)
	@signoff run signoff/dcoh_final.toml --only $(2) -j $(THREADS) --out $(FINAL)/ci_$(1) > $(FINAL)/ci_$(1).log 2>&1; \
	  status=$$?; tail -25 $(FINAL)/ci_$(1).log; \
	  verdict=$$(grep '^SIGNOFF ' $(FINAL)/ci_$(1).log | tail -1); \
	  case "$$status:$$verdict" in \
	    "0:SIGNOFF OPEN"*|"0:SIGNOFF PASS"*|"0:SIGNOFF PARTIAL"*) echo "final $(1): $$verdict" ;; \
	    *) echo "FAIL: final $(1) sign-off ended with exit $$status and '$$verdict'"; exit 1 ;; \
	  esac
endef

final-ci-function: $(FINAL_DESIGN)
	$(call final_signoff_part,function,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

# routed layout: router DRC, opens and shorts, slack in every mode and corner, and the frozen outline
# and pins against the base's routed layout
final-ci-routed: final-gds gds
	$(call final_signoff_part,routed,routing$(comma)slack$(comma)frozen)
ifdef CI_RUN
final-ci-routed: | ci-routed
endif

# The final revision's part of CI, in the order of the base's: function, synthesis and equivalence, the
# layout with its checks, the abstracts against the base's, then equivalence of the routed netlist.
final-ci-layout:
	$(MAKE) final-synth
	$(MAKE) final-equiv
	$(MAKE) final-check-floorplan final-early final-ci-routed final-scan-flush
	$(MAKE) final-check-cases compare-abstracts
	$(MAKE) final-equiv-routed

final-ci:
	$(MAKE) final-ci-function
	$(MAKE) final-ci-layout

final-clean:
	rm -rf $(FINAL)

# Routed picture of the final revision for runs/, as the base's (make final-layout-picture RUN=NAME)
final-layout-picture: $(FINAL_LAYOUT)/final.gds flow/picture.tcl
	@test -n "$(RUN)" || { echo "final-layout-picture: give the run's name, as in RUN=signoff-4"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_LAYOUT)/final.def PICTURE_FILE=$(FINAL_LAYOUT)/final_large.png \
	PICTURE_WIDTH=2400 PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_LAYOUT)/layout_picture.log 2>&1 || \
	  (tail -20 $(FINAL_LAYOUT)/layout_picture.log; exit 1)
	convert $(FINAL_LAYOUT)/final_large.png -resize 600x -colors 32 PNG8:runs/$(RUN)-final-layout.png
