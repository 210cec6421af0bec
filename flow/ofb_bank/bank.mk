# Bank partition build
BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_CONFIG := $(BANK_ROOT)/flow/ofb_bank/config.mk
BANK_BUILD := $(BANK_ROOT)/build/ofb_bank
BANK_SCRIPTS := $(BANK_ROOT)/flow/scripts
BANK_RESULTS := $(BANK_BUILD)/flow/results/asap7/ofb_bank/base
BANK_THREADS ?= 8

include $(BANK_ROOT)/tools/tools.mk

# Platform make flow
# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS that the configuration sets.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  NUM_CORES=$(BANK_THREADS) DONT_USE_CELLS='$(BANK_DONT_USE)' $(PNR_FLOW_ARGS)

# Write a stage's DEF and its timing report
bank_def = $(BANK_FLOW) run RUN_SCRIPT=$(BANK_SCRIPTS)/bank_def.tcl BANK_STAGE=$(1) BANK_DEF=$(BANK_BUILD)/$(2).def \
  RUN_LOG_NAME_STEM=$(2)_def
bank_report = $(BANK_FLOW) run RUN_SCRIPT=$(BANK_SCRIPTS)/bank_report.tcl BANK_STAGE=$(1) \
  BANK_REPORT=$(BANK_BUILD)/$(2)_timing.txt RUN_LOG_NAME_STEM=$(2)_report

# Stamp a stage's inputs by content: its files, and the values of the flow variables it reads
# Paths are written from the checkout's root, so that a checkout elsewhere rebuilds nothing.
# A stage is redone when the stamp changes, and the stamp is rewritten only when the content differs.
define bank_stamp
$(BANK_BUILD)/$(1).inputs: $(2) bank-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(if $(3),$(BANK_FLOW) $(addprefix print-,$(3));) } | sed 's|$(BANK_ROOT)/||g' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "bank $(1): inputs changed"; fi
endef

.PHONY: bank-always
bank-always:

# Synthesis
BANK_RTL = $(addprefix $(BANK_ROOT)/rtl/,ofb_bank_hsiao_pkg.sv) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(BANK_ROOT)/rtl/ofb_bank.sv $(BANK_ROOT)/rtl/ofb_bank_*.sv \
  $(BANK_ROOT)/rtl/ofb_sram_*.sv))) $(BANK_ROOT)/rtl/ofb_clock_gate.sv
BANK_SDC = $(BANK_ROOT)/constraints/ofb_bank.sdc
$(eval $(call bank_stamp,synth,$(BANK_RTL) $(BANK_SDC) $(SYNTH_TOOL_FILES)))

$(BANK_BUILD)/synth.v: $(BANK_BUILD)/synth.inputs
	@echo "bank synth: $(words $(BANK_RTL)) files, log in $(BANK_BUILD)/synth/synth.log"
	@$(call synth_netlist,ofb_bank,,$(BANK_RTL),$(BANK_SDC),$@,$(BANK_BUILD)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(BANK_BUILD)/synth/results.txt

# Floorplan: outline, pins, macros, scan flops, taps, grid
BANK_FLOORPLAN_VARS = OPENROAD_EXE NUM_CORES DONT_USE_CELLS ASAP7_USE_VT CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  ADDITIONAL_LEFS BANK_UTILIZATION BANK_FROZEN_OUTLINE BANK_NORTH_STRIP BANK_CORE_MARGIN PRE_FLOORPLAN_TCL FOOTPRINT_TCL \
  POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_TCL \
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
BANK_FLOORPLAN_INPUTS = $(BANK_BUILD)/synth.v $(BANK_SDC) $(addprefix $(BANK_SCRIPTS)/,bank_outline.tcl \
  bank_pins.tcl bank_scan_swap.tcl bank_macros.tcl bank_pdn.tcl bank_def.tcl)
$(eval $(call bank_stamp,floorplan,$(BANK_FLOORPLAN_INPUTS),$(BANK_FLOORPLAN_VARS)))

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/floorplan.inputs
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_BUILD)/synth.v $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_FLOW) do-1_synth
	$(BANK_FLOW) do-floorplan
	$(call bank_def,2_floorplan,floorplan)
	cp $(BANK_RESULTS)/2_floorplan.odb $@

# Placement, with the scan chains stitched after global placement
BANK_PLACE_VARS = PLACE_DENSITY BANK_SCAN_CHAINS BANK_SCAN_MAX POST_GLOBAL_PLACE_TCL POST_RESIZE_TCL \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
BANK_PLACE_INPUTS = $(BANK_BUILD)/floorplan.odb $(addprefix $(BANK_SCRIPTS)/,bank_scan_stitch.tcl bank_def.tcl \
  bank_report.tcl)
$(eval $(call bank_stamp,place,$(BANK_PLACE_INPUTS),$(BANK_PLACE_VARS)))

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/place.inputs
	$(BANK_FLOW) do-place
	$(call bank_def,3_place,place)
	$(call bank_report,3_place,place)
	cp $(BANK_RESULTS)/3_place.odb $@

# Clock tree, with the SRAM clock pins on the register tree, and repair on it
BANK_CTS_VARS = PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
BANK_CTS_INPUTS = $(BANK_BUILD)/place.odb $(BANK_SDC) $(addprefix $(BANK_SCRIPTS)/,bank_clock.tcl bank_cts.tcl \
  bank_def.tcl bank_report.tcl)
$(eval $(call bank_stamp,cts,$(BANK_CTS_INPUTS),$(BANK_CTS_VARS)))

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/cts.inputs
	$(BANK_FLOW) do-cts
	$(call bank_def,4_cts,cts)
	$(call bank_report,4_cts,cts)
	cp $(BANK_RESULTS)/4_cts.odb $@

# Routing
BANK_ROUTE_VARS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL ROUTING_LAYER_ADJUSTMENT DETAILED_ROUTE_ARGS
BANK_ROUTE_INPUTS = $(BANK_BUILD)/cts.odb $(addprefix $(BANK_SCRIPTS)/,bank_def.tcl bank_report.tcl)
$(eval $(call bank_stamp,route,$(BANK_ROUTE_INPUTS),$(BANK_ROUTE_VARS)))

$(BANK_BUILD)/route.odb: $(BANK_BUILD)/route.inputs
	$(BANK_FLOW) do-route
	$(call bank_def,5_route,route)
	$(call bank_report,5_route,route)
	cp $(BANK_RESULTS)/5_route.odb $@

# Timing repair on the routed database, as a stage of its own
BANK_ECO_INPUTS = $(BANK_BUILD)/route.odb $(BANK_ECO_TOOL_FILES) $(BANK_ROOT)/constraints/ofb_bank.func.sdc $(BANK_SDC) \
  $(addprefix $(BANK_SCRIPTS)/,bank_def.tcl bank_report.tcl)
$(eval $(call bank_stamp,eco,$(BANK_ECO_INPUTS)))

$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/eco.inputs
	cp $(BANK_BUILD)/route.odb $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	$(call bank_def,5_route,eco)
	$(call bank_report,5_route,eco)
	cp $(BANK_RESULTS)/5_route.odb $@

# Fill, final database, netlist and GDS
BANK_FINAL_INPUTS = $(BANK_BUILD)/eco.odb $(addprefix $(BANK_SCRIPTS)/,bank_def.tcl bank_report.tcl)
$(eval $(call bank_stamp,final,$(BANK_FINAL_INPUTS)))

$(BANK_BUILD)/final.odb: $(BANK_BUILD)/final.inputs
	cp $(BANK_BUILD)/eco.odb $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-finish
	$(BANK_FLOW) do-gds
	$(call bank_def,6_final,final)
	$(call bank_report,6_final,final)
	cp $(BANK_RESULTS)/6_final.v $(BANK_BUILD)/final.v
	cp $(BANK_RESULTS)/6_final.gds $(BANK_BUILD)/final.gds
	cp $(BANK_RESULTS)/6_final.odb $@

# Abstract: LEF and one timing view a corner, each corner in a session of its own
# With both corners loaded, the fast view would get the slow clock-to-output and hide hold at the top.
BANK_ABSTRACT = $(BANK_BUILD)/abstract
BANK_ABSTRACT_INPUTS = $(BANK_BUILD)/final.odb $(BANK_SDC) $(BANK_SCRIPTS)/bank_abstract.tcl
$(eval $(call bank_stamp,abstract,$(BANK_ABSTRACT_INPUTS)))

# The timing views come with the LEF
$(addprefix $(BANK_ABSTRACT)/ofb_bank_,slow.lib fast.lib typical.lib clock.txt): $(BANK_ABSTRACT)/ofb_bank.lef ;

$(BANK_ABSTRACT)/ofb_bank.lef: $(BANK_BUILD)/abstract.inputs
	mkdir -p $(BANK_ABSTRACT)
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_SCRIPTS)/bank_abstract.tcl CORNERS=slow BANK_VIEW=$(BANK_ABSTRACT)/ofb_bank_slow.lib \
	  BANK_LEF=$(BANK_ABSTRACT)/ofb_bank.lef BANK_CLOCK=$(BANK_ABSTRACT)/ofb_bank_clock.txt RUN_LOG_NAME_STEM=abstract_slow
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_SCRIPTS)/bank_abstract.tcl CORNERS=fast BANK_VIEW=$(BANK_ABSTRACT)/ofb_bank_fast.lib \
	  RUN_LOG_NAME_STEM=abstract_fast
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_SCRIPTS)/bank_abstract.tcl CORNERS=typical BANK_VIEW=$(BANK_ABSTRACT)/ofb_bank_typical.lib \
	  RUN_LOG_NAME_STEM=abstract_typical

# Floorplan and scan check of the placed bank, and its failure on a known bad layout
BANK_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
BANK_CHECK = python3 $(BANK_ROOT)/scripts/check_floorplan.py $(addprefix --lef ,$(BANK_LEFS)) --config $(BANK_CONFIG)

.PHONY: bank-check bank-check-bad
bank-check: $(BANK_BUILD)/place.odb
	@$(BANK_CHECK) --def $(BANK_BUILD)/place.def --floorplan $(BANK_BUILD)/floorplan.def

bank-check-bad:
	@if $(BANK_CHECK) --def $(BANK_ROOT)/tests/cases/bank_floorplan_bad.def; then \
	  echo "bank-check-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "bank-check-bad: the check failed the bad floorplan, as it must"; \
	fi

# Stage targets
.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-final bank-abstract
bank-synth: $(BANK_BUILD)/synth.v
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-place: $(BANK_BUILD)/place.odb
bank-cts: $(BANK_BUILD)/cts.odb
bank-route: $(BANK_BUILD)/route.odb
bank-eco: $(BANK_BUILD)/eco.odb
bank-final: $(BANK_BUILD)/final.odb
bank-abstract: $(BANK_ABSTRACT)/ofb_bank.lef

# Layout picture of the routed bank
$(BANK_ROOT)/doc/images/ofb_bank.png: $(BANK_BUILD)/final.odb $(BANK_SCRIPTS)/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS='$(BANK_LEFS)' IMAGE_DEF=$(BANK_BUILD)/final.def IMAGE_WIDTH=900 IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(BANK_SCRIPTS)/layout_image.tcl

.PHONY: bank-image
bank-image: $(BANK_ROOT)/doc/images/ofb_bank.png
