# dcoh back end: clock tree, routing, finishing, ECO and GDS, from the saved placement

include tools/layout.mk

REPORTS := $(ORFS_WORK)/reports/asap7/dcoh/base
ECO_RESULTS := $(ORFS_WORK)/results/asap7/dcoh/eco
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/dcoh/eco
PLATFORM_LEF := $(PLATFORM_DIR)/lef

# Settings of each stage, handed to the flow on its command line. Every stage from the tree on times
# both corners, with the macros' typical views in each. Hold is repaired to 6 ps, since the level
# above reads hold inside a block a few ps worse in flat timing than the block alone.
corner_settings := CORNERS='slow fast' \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  SETUP_SLACK_MARGIN=0 \
  HOLD_SLACK_MARGIN=6

# clock tree
# The tree is built of SLVT buffers. Every picosecond of insertion delay carries 5% of derate on the
# branches that two registers do not share, and the port budgets count from the mean arrival, so the
# reset's assertion bound loses all of it too. LVT buffers gave 348 ps at the slow corner, SLVT 275.
# The scan_en check stops a placement that left the enable unbuffered. Slew on its nets is held by the
# repairs, and it switches only between shift and capture, so a net of 100 loads is acceptable.
# tree_settings(BUFFERS) gives the stage's settings with the tree built of BUFFERS.
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
tree_settings = $(corner_settings) \
  PRE_CTS_TCL=$(CURDIR)/flow/pre_cts.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/post_cts.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS) -buf_list {$(1)}' \
  CTS_WIRE_LAYER=M5 \
  CTS_MACRO_BUFFER=BUFx8_ASAP7_75t_SL \
  SCAN_ENABLE_MAX_FANOUT=100 \
  PORT_BUFFER=BUFx2_ASAP7_75t_L
cts_settings := $(call tree_settings,$(CTS_BUFFERS))

# global and detailed routing, filler cells
route_settings := $(corner_settings) \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route.tcl \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_post.tcl \
  MIN_CLK_ROUTING_LAYER=M4 \
  ROUTE_LAYER_ADJUSTMENTS='M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15' \
  DETAILED_ROUTE_END_ITERATION=64

# Supply at the slow corner, where the drop is judged
SUPPLY_VOLTAGE := 0.63

# final reports and the drop fed from the bumps
# The flow's stock drop analysis feeds the grid from an even spread of sources, so it is replaced by
# one fed from the package bumps.
final_settings := $(corner_settings) \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_rc.tcl \
  POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final_report.tcl \
  PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
  SUPPLY_VOLTAGE=$(SUPPLY_VOLTAGE) \
  MACRO_POWER_W=0.003 \
  DCOH_BUMPS=$(abspath $(LAYOUT))/bumps.tsv

# ECO on the routed design, timed on parasitics extracted as sign-off extracts them, unless
# ECO_SPEF_DIR names a folder of CORNER.spef files from the same layout
ECO_SPEF_DIR ?=
eco_settings := $(route_settings) \
  ECO_INPUT_DB=$(RESULTS)/6_final.odb \
  ECO_INPUT_SDC=$(RESULTS)/6_final.sdc \
  ECO_SPEF=$(RESULTS)/6_final_extracted.spef \
  ECO_SPEF_DIR=$(ECO_SPEF_DIR)

# A stage's settings are part of its inputs: each list is kept, as written here, in a file that
# changes only with it.
$(shell mkdir -p $(OUT)/sums)
define settings_file
$(OUT)/sums/$(1).settings: FORCE
	$$(file >$$@.new,$$(foreach name,$(2),$$(value $$(name))))
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call settings_file,cts,cts_settings))
$(eval $(call settings_file,route,route_settings))
$(eval $(call settings_file,final,final_settings))
$(eval $(call settings_file,eco,eco_settings final_settings))

.PHONY: cts grt route finish eco slew clock-report gds bumps views layout-picture drop-maps

# clock tree
CTS_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/reports.tcl
$(eval $(call content_sum,cts,$(RESULTS)/3_place.odb $(FUNC_SDC) $(FLOW_CONFIG) $(CTS_SCRIPTS) \
  $(OUT)/sums/cts.settings tools/tools.mk tools/layout.mk))

$(RESULTS)/4_cts.odb: $(OUT)/sums/cts.sum
	$(orfs) $(cts_settings) do-cts
	$(call write_def,$@,$(RESULTS)/4_cts.def)

$(LAYOUT)/4_cts_clock_report.txt: $(RESULTS)/4_cts.odb scripts/clock_report
	@mkdir -p $(@D)
	scripts/clock_report $(REPORTS)/4_cts_clock_arrivals.tsv > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

cts: $(LAYOUT)/4_cts_clock_report.txt

# Global routing is judged on its own (overflow, congestion, slack) before detailed routing starts.
$(eval $(call content_sum,grt,$(RESULTS)/4_cts.odb flow/route.tcl $(OUT)/sums/route.settings tools/tools.mk))

$(RESULTS)/5_1_grt.odb: $(OUT)/sums/grt.sum
	$(orfs) $(route_settings) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

$(eval $(call content_sum,route,$(RESULTS)/5_1_grt.odb flow/route_post.tcl flow/route_clean.tcl $(OUT)/sums/route.settings \
  tools/tools.mk))

$(RESULTS)/5_route.odb: $(OUT)/sums/route.sum
	$(orfs) $(route_settings) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$@,$(RESULTS)/5_route.def)

route: $(RESULTS)/5_route.odb

# package bumps, from the floorplan's die, register files and M9 straps
BUMP_SOURCES := signoff/dcoh.power.toml
# The floorplan's DEF is written by the rule of its database, so make waits on the database.
$(LAYOUT)/bumps.tsv: $(RESULTS)/2_floorplan.odb scripts/bumps
	@mkdir -p $(@D)
	scripts/bumps --toml=$(BUMP_SOURCES) --list=$@ $(RESULTS)/2_floorplan.def $(PLATFORM_LEF)/fakeregfile_64x64.lef

bumps: $(LAYOUT)/bumps.tsv

# final reports: extraction, timing by corner, clock arrivals, drop
FINAL_SCRIPTS := flow/final_rc.tcl flow/final_report.tcl flow/reports.tcl
$(eval $(call content_sum,finish,$(RESULTS)/5_route.odb $(FINAL_SCRIPTS) $(LAYOUT)/bumps.tsv \
  $(OUT)/sums/final.settings tools/tools.mk))

$(RESULTS)/6_final.odb: $(OUT)/sums/finish.sum
	$(orfs) $(final_settings) do-finish

finish: $(RESULTS)/6_final.odb

# Parasitics of the routed layout for the ECO's timing, from the final report's DEF by OpenROAD's
# extractor with the kit's via resistance, which is how sign-off extracts them. The router's own
# extraction gives about 13% more capacitance, so the ECO read hold about 2 ps better than sign-off
# (run record Physical items of release 1.1).
EXTRACT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(UTILIZATION_LEFS)
extract = PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_LEFS="$(EXTRACT_LEFS)" \
  EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; exit 1)

$(RESULTS)/6_final_extracted.spef: $(RESULTS)/6_final.odb flow/extract.tcl
	$(call extract,$(RESULTS)/6_final.def,$@)

# ECO on the routed database, then its own final reports
$(eval $(call content_sum,eco,$(RESULTS)/6_final.odb $(RESULTS)/6_final_extracted.spef flow/eco.tcl flow/route_clean.tcl $(FINAL_SCRIPTS) \
  $(LAYOUT)/bumps.tsv $(OUT)/sums/eco.settings tools/tools.mk))

$(ECO_RESULTS)/6_final.odb: $(OUT)/sums/eco.sum
	$(orfs) $(eco_settings) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	$(orfs) $(final_settings) FLOW_VARIANT=eco do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Slew repair on the ECO's routed database, timed on parasitics extracted from the ECO's own wires.
# The ECO routes its hold buffers after its repair has judged them, and a net that the router takes
# round congestion can come out several times its bounding box, too long for a weak driver. Where
# nothing is over its limit the stage changes no cell and routes nothing. The stage stands outside
# the build: the layouts of release 1.3's second RTL have no pin over the limit, and GDS, netlist and
# views take the ECO's database (run record Slew repair after the ECO).
SLEW_RESULTS := $(ORFS_WORK)/results/asap7/dcoh/slew
SLEW_REPORTS := $(ORFS_WORK)/reports/asap7/dcoh/slew
SLEW_SPEF_DIR ?=
slew_settings := $(route_settings) \
  SLEW_INPUT_DB=$(ECO_RESULTS)/6_final.odb \
  SLEW_INPUT_SDC=$(ECO_RESULTS)/6_final.sdc \
  SLEW_SPEF=$(ECO_RESULTS)/6_final_extracted.spef \
  SLEW_SPEF_DIR=$(SLEW_SPEF_DIR) \
  SLEW_DRIVER_BUFFER=BUFx4_ASAP7_75t_L
$(eval $(call settings_file,slew,slew_settings final_settings))

$(ECO_RESULTS)/6_final_extracted.spef: $(ECO_RESULTS)/6_final.odb flow/extract.tcl
	$(call extract,$(ECO_RESULTS)/6_final.def,$@)

$(eval $(call content_sum,slew,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_extracted.spef flow/slew_repair.tcl \
  flow/route_clean.tcl $(FINAL_SCRIPTS) $(LAYOUT)/bumps.tsv $(OUT)/sums/slew.settings tools/tools.mk))

$(SLEW_RESULTS)/6_final.odb: $(OUT)/sums/slew.sum
	$(orfs) $(slew_settings) FLOW_VARIANT=slew RUN_SCRIPT=$(CURDIR)/flow/slew_repair.tcl RUN_LOG_NAME_STEM=8_slew run
	$(orfs) $(final_settings) FLOW_VARIANT=slew do-6_report
	cp $(SLEW_RESULTS)/6_1_fill.sdc $(SLEW_RESULTS)/6_final.sdc

slew: $(SLEW_RESULTS)/6_final.odb

$(LAYOUT)/6_final_clock_report.txt: $(ECO_RESULTS)/6_final.odb scripts/clock_report
	@mkdir -p $(@D)
	scripts/clock_report $(ECO_REPORTS)/6_final_clock_arrivals.tsv > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

eco: $(LAYOUT)/6_final_clock_report.txt

# the same report, run afresh
clock-report: $(ECO_RESULTS)/6_final.odb
	scripts/clock_report $(ECO_REPORTS)/6_final_clock_arrivals.tsv

# GDS streamed from the ECO's own results folder, where the technology file finds its LEFs
$(LAYOUT)/final.gds: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	$(orfs) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.def $(LAYOUT)/final.def
	cp $(ECO_RESULTS)/6_final.v $(LAYOUT)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(LAYOUT)/final.spef
	cp $(ECO_RESULTS)/6_final.sdc $(LAYOUT)/final.sdc
	cp $(ECO_RESULTS)/6_final.gds $@

gds: $(LAYOUT)/final.gds

# Abstract and timing views of the final layout for the level above, each corner in a session of its
# own: with both loaded, the fast view takes the slow corner's clock-to-output. The views' constraints
# drop set_driving_cell, which would count the clock port's driver into every arc.
VIEWS_RESULTS := $(ORFS_WORK)/results/asap7/dcoh/views
$(LAYOUT)/dcoh.lef: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS_RESULTS) $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(VIEWS_RESULTS)/
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(VIEWS_RESULTS)/6_final.sdc
	$(orfs) FLOW_VARIANT=views CORNERS=slow SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	$(orfs) FLOW_VARIANT=views CORNERS=fast FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	cp $(VIEWS_RESULTS)/dcoh_slow.lib $(VIEWS_RESULTS)/dcoh_fast.lib $(@D)/
	cp $(VIEWS_RESULTS)/dcoh.lef $@

# Routed picture for runs/, named after its run (make layout-picture RUN=route-6): the signal layers M1
# to M7 without the supply nets, drawn large and scaled down as the placement picture is.
RUN ?=
layout-picture: $(LAYOUT)/final.gds flow/picture.tcl
	@test -n "$(RUN)" || { echo "layout-picture: give the run's name, as in RUN=route-6"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LAYOUT)/final.def PICTURE_FILE=$(LAYOUT)/final_large.png \
	PICTURE_WIDTH=2400 PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT)/layout_picture.log 2>&1 || \
	  (tail -20 $(LAYOUT)/layout_picture.log; exit 1)
	convert $(LAYOUT)/final_large.png -resize 600x -colors 32 PNG8:runs/$(RUN)-layout.png

# static drop maps of the final layout, red at the specification's 3%
DROP_MAPS := $(LAYOUT)/drop_VDD.png $(LAYOUT)/drop_VSS.png
$(LAYOUT)/drop_%.png: $(ECO_RESULTS)/6_final.odb scripts/drop_map
	scripts/drop_map $* $(SUPPLY_VOLTAGE) $(ECO_REPORTS)/6_final_$*.voltage.csv $(LAYOUT)/bumps.tsv $@

drop-maps: $(DROP_MAPS)
