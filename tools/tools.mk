# Tools and their options
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
POPPY = poppy
EQCHECK = eqcheck

# Synthesis: slow corner of three thresholds, macros last
SYNTH_THREADS ?= 8
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(foreach vt,LVT RVT SLVT, \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_256x32.lib

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the floorplan swaps for SDFH.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
SYNTH_TOOL_FILES = $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
TOP_SYNTH_TOOL_FILES = $(SYNTH_TOOL_FILES)
TOP_TOOL_FILES = $(TOOLS_DIR)/hooks/top_settings.tcl $(TOOLS_DIR)/tools.mk
TOP_ECO_TOOL_FILES = $(TOOLS_DIR)/hooks/top_eco.tcl
BANK_ECO_TOOL_FILES = $(TOOLS_DIR)/hooks/bank_eco.tcl

# Synthesize: $(call synth_netlist,TOP,BLACKBOXES,SOURCES,SDC,NETLIST,WORK[,EFFORT])
synth_netlist = mkdir -p $(6) && LIBERTY_FILES='$(SYNTH_LIBERTY)' DONT_USE='$(SYNTH_DONT_USE)' \
  THREADS=$(SYNTH_THREADS) EFFORT=$(or $(7),medium) SDC_DIR=/opt/signoff \
  $(GATESYN) --run-record $(6)/run.json $(TOOLS_DIR)/synth.tcl $(1) $(5) $(4) $(6) $(or $(2),-) $(3) \
  > $(6)/synth.log 2>&1 || { tail -30 $(6)/synth.log; exit 1; }
# The top's control misses the clock by some 5 to 8% at the default effort (FLOW-044), and the
# high effort meets it by the estimate with 4% fewer cells (2 ps to spare and 55,899 cells against
# 74 ps short and 58,441 at 2735260), in about two minutes.
synth_top = $(call synth_netlist,$(1),$(2),$(3),$(4),$(5),$(6),high)

# Place and route: the platform's make flow, run by laypnr
PNR_FLOW_ARGS = OPENROAD_EXE=$(LAYPNR)

# The top's own settings: a hook after the floorplan, and the effort of every step
TOP_PNR_FLOW_ARGS = $(PNR_FLOW_ARGS) TOP_TOOL_SETTINGS=$(TOOLS_DIR)/hooks/top_settings.tcl OR_ARGS='-effort high'

# Timing repair on the routed top and bank
TOP_ECO_SCRIPT = $(TOOLS_DIR)/hooks/top_eco.tcl
BANK_ECO_SCRIPT = $(TOOLS_DIR)/hooks/bank_eco.tcl

# Simulation and equivalence
POPPY_SIM = $(POPPY) sim
POPPY_VERILATE = $(POPPY) verilate
EQCHECK_RUN = $(EQCHECK) --config

# OpenROAD shell for the checks that read routed databases
# The installed openroad cannot read the database schema that laypnr writes.
ODB_SHELL = $(LAYPNR)
