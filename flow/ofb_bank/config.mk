# Bank partition flow settings
BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ofb_bank
export DESIGN_NICKNAME = ofb_bank
export PLATFORM = asap7

export BANK_BUILD = $(BANK_ROOT)/build/ofb_bank
export BANK_SCRIPTS = $(BANK_ROOT)/flow/scripts
export WORK_HOME = $(BANK_BUILD)/flow

# Netlist and constraints
# SDC_FILE is gone by the clock tree stage, so the hooks read the constraints as BANK_SDC.
export SYNTH_NETLIST_FILES = $(BANK_BUILD)/synth.v
export SDC_FILE = $(BANK_ROOT)/constraints/ofb_bank.sdc
export BANK_SDC = $(SDC_FILE)
export BANK_FUNC_SDC = $(BANK_ROOT)/constraints/ofb_bank.func.sdc

# Corners: setup at SS, hold at SS and FF
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_SRAM_LIBS)

# SRAM macros
BANK_SRAM_DIR = $(FLOW_HOME)/platforms/asap7
export BANK_SRAM_LIBS = $(BANK_SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(BANK_SRAM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(BANK_SRAM_DIR)/lef/fakeram_256x128.lef $(BANK_SRAM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(BANK_SRAM_LIBS)

# Floorplan: outline from the netlist, pins, macros, scan flops, grid
export BANK_UTILIZATION = 53
export BANK_FROZEN_OUTLINE = 82.104 146.880
export BANK_NORTH_STRIP = 18
export BANK_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BANK_SCRIPTS)/bank_outline.tcl
export FOOTPRINT_TCL = $(BANK_SCRIPTS)/bank_pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_SCRIPTS)/bank_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_SCRIPTS)/bank_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_SCRIPTS)/bank_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.62
export BANK_SCAN_CHAINS = 4
export BANK_SCAN_MAX = 1200
export POST_GLOBAL_PLACE_TCL = $(BANK_SCRIPTS)/bank_scan_stitch.tcl

# Clock tree: the SRAM clock pins go onto the register tree after it is built
export PRE_CTS_TCL = $(BANK_SCRIPTS)/bank_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_SCRIPTS)/bank_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Reports
export SKIP_REPORT_METRICS = 1
