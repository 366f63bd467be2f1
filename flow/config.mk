# dcoh block, ORFS design configuration

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DCOH_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = dcoh
export DESIGN_NICKNAME = dcoh
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# netlist from synthesis, handed over by the top-level Makefile
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(DCOH_ROOT)/constraints/func.sdc
# the stages unset SDC_FILE, and the hooks read the constraints again under this name
export DCOH_SDC = $(SDC_FILE)
# scan_en stays free in the flow's timing, so that its hold is repaired (setup is timed in shift mode)
export DCOH_SCAN_FREE = 1

# LVT first: flops, clock buffers, taps and ties come from it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# Outline fixed at RTL freeze: core 1.25:1 from the frozen base netlist at 61% utilization, 4080 sites
# by 653 rows; die edge 1.08 um outside the core for the pins. The final drop keeps it unchanged.
export DIE_AREA = 0 0 222.48 178.47
export CORE_AREA = 1.08 1.08 221.40 177.39

export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# macro placement (um)
export FILTER_SOUTH_BAND = 15.0
export FILTER_CHANNEL_DENSITY = 0.56
export FILTER_CHANNEL_MIN = 6.0
export LINE_BUFFER_CHANNEL = 8.0
export LINK_STRIP = 8.0
export MACRO_HALO = 1.0

# taps at most this far apart in every row (um)
export TAP_PITCH = 40.0

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl
export SCAN_CHAINS_CLK = 15
export SCAN_CHAINS_HCLK = 1

# routing layers, and the global router's share of each layer kept back for detailed routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTE_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15
