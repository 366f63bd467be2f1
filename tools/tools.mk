# Tools behind the flow's steps (see tools/README.rst)

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# layout: ORFS drives the place-and-route tool in place of openroad
ORFS_TOOL := OPENROAD_EXE=$(PNR_EXE)

# one script in the place-and-route tool
pnr_run = $(PNR_EXE) -threads $(THREADS) -exit
