# Top level flow settings
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ofb_top
export DESIGN_NICKNAME = ofb_top
export PLATFORM = asap7

export TOP_BUILD = $(TOP_ROOT)/build/ofb_top
export TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts
export WORK_HOME = $(TOP_BUILD)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE = $(TOP_ROOT)/constraints/ofb_top.sdc
export TOP_SDC = $(SDC_FILE)

# Bank abstract and timing views
export BANK_VIEWS ?= $(TOP_ROOT)/build/ofb_bank/abstract
export BANK_LEF ?= $(BANK_VIEWS)/ofb_bank.lef
export BANK_SLOW_LIB ?= $(BANK_VIEWS)/ofb_bank_slow.lib
export BANK_FAST_LIB ?= $(BANK_VIEWS)/ofb_bank_fast.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export BANK_GDS ?= $(TOP_BUILD)/bank_merge.gds
export ADDITIONAL_GDS = $(BANK_GDS)

# Corners: setup at SS, hold at SS and FF
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(BANK_SLOW_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(BANK_FAST_LIB))
export ADDITIONAL_LIBS = $(wildcard $(BANK_SLOW_LIB))

# Floorplan: outline of the RTL freeze (die width, height, arrival column in um), which the
# outline step keeps while it derives one from the bank and the netlist for its report
export TOP_FROZEN_OUTLINE = 543.024 354.240 12.528
export TOP_OUTLINE_SETTINGS = $(TOP_BUILD)/outline.mk
export TOP_OUTLINE_REPORT = $(TOP_BUILD)/outline.txt
-include $(TOP_OUTLINE_SETTINGS)
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_obstructions.tcl

# Placement
export PLACE_DENSITY = 0.55
export MACRO_PLACE_HALO = 0 0
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/top_repair.tcl

# Clock tree and repair
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair on the routed top, against the functional constraints
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/ofb_top.func.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final.tcl

# Reports
export SKIP_REPORT_METRICS = 1
