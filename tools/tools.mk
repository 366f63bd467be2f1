# Tools behind the flow's steps (see tools/README.rst)

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Settings of each revision's synthesis. Both revisions are mapped at high effort with area as the
# goal, which takes about 1.5% off the cell area. High effort alone leaves the tracker's paths about
# 10 ps closer to the clock by synthesis's own estimate, so synthesis also aims at 0.975 of each
# period (22 ps of clk). The base took these settings with the entry lifetime tables, which put it
# at 62.06% utilization at medium effort, over its band of 61 +- 1.
synth_settings.base := SYNTH_EFFORT=high SYNTH_GOAL=area SYNTH_AIM=0.975
synth_settings.final := SYNTH_EFFORT=high SYNTH_GOAL=area SYNTH_AIM=0.975

# layout: ORFS drives the place-and-route tool in place of openroad
ORFS_TOOL := OPENROAD_EXE=$(PNR_EXE)

# one script in the place-and-route tool
pnr_run = $(PNR_EXE) -threads $(THREADS) -exit

# equivalence: tools/equiv WORK NETLIST STAGES [SCAN_PORT..], on the slow-corner Liberty that synthesis read
EQUIV_LIBS = $(foreach vt,L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
equiv_run = $(call equiv_rtl_run,$(RTL))
# the same against another revision's RTL: $(call equiv_rtl_run,FILES) WORK NETLIST STAGES [SCAN_PORT..]
equiv_rtl_run = EQUIV_ROOT=$(CURDIR) EQUIV_TOP=dcoh EQUIV_RTL="$(1)" EQUIV_LIBS="$(EQUIV_LIBS)" \
  EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv
EQUIV_THREADS ?= 4

# netlist of a saved layout database
write_netlist = ODB_FILE=$(1) NETLIST_FILE=$(2) $(PNR_EXE) -threads $(THREADS) -exit tools/write_netlist.tcl > $(2).log 2>&1

# four-state simulation of a file list and its top, for tests/xcheck
sim_4state = poppy sim -f $(1) --top $(2) --seed 1

# zero-delay simulation of a gate-level netlist with the kit's cell models, for tests/scan
sim_netlist = poppy sim -nospecify --threads 4 --build-threads 4 -f $(1) --top $(2) --seed 1
