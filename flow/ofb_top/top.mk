# Top level build
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_CONFIG := $(TOP_ROOT)/flow/ofb_top/config.mk
TOP_BUILD := $(TOP_ROOT)/build/ofb_top
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts
TOP_RESULTS := $(TOP_BUILD)/flow/results/asap7/ofb_top/base
TOP_THREADS ?= 8

include $(TOP_ROOT)/tools/tools.mk

# Bank views, from the bank's abstract step
TOP_BANK_VIEWS ?= $(TOP_ROOT)/build/ofb_bank/abstract
# Listed by name, since a wildcard read before the bank is built would leave the views out of the stamp.
TOP_BANK_FILES = $(TOP_BANK_VIEWS)/ofb_bank.lef $(addprefix $(TOP_BANK_VIEWS)/ofb_bank_,slow.lib fast.lib typical.lib)

# Flow steps of the platform's make flow
# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS that the configuration sets.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  NUM_CORES=$(TOP_THREADS) BANK_VIEWS=$(TOP_BANK_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_PNR_FLOW_ARGS)

# Write a stage's DEF, and its timing report
top_def = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_def.tcl TOP_STAGE=$(1) TOP_DEF=$(TOP_BUILD)/$(2).def \
  RUN_LOG_NAME_STEM=$(2)_def
top_report = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_report.tcl TOP_STAGE=$(1) \
  TOP_REPORT=$(TOP_BUILD)/$(2)_timing.txt RUN_LOG_NAME_STEM=$(2)_report

# Stamp a stage's inputs by content
# A stage is redone when the stamp changes, and the stamp is rewritten only when the content differs.
define top_stamp
$(TOP_BUILD)/$(1).inputs: $(2) top-always
	@mkdir -p $$(@D)
	@sha256sum $(2) | sed 's| $(TOP_ROOT)/| |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: top-always
top-always:

# Synthesis, the banks as black boxes
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_ROOT)/constraints/ofb_top.sdc $(TOP_SYNTH_TOOL_FILES)
$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))

$(TOP_BUILD)/synth.v: SYNTH_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	@mkdir -p $(@D)
	$(call synth_top,ofb_top,ofb_bank,$(TOP_RTL),$(TOP_ROOT)/constraints/ofb_top.sdc,$@,$(TOP_BUILD)/synth)

# Floorplan: outline, pins, banks, notch, scan flops, grid
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_ROOT)/constraints/ofb_top.sdc $(TOP_CONFIG) $(TOP_BANK_FILES) \
  $(TOP_TOOL_FILES) \
  $(addprefix $(TOP_SCRIPTS)/,top_plan.tcl top_outline.tcl top_pins.tcl top_floorplan.tcl top_macros.tcl \
  top_pdn.tcl top_obstructions.tcl top_bumps.tcl top_def.tcl)
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	rm -rf $(TOP_BUILD)/flow $(TOP_BUILD)/outline.mk
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/constraints/ofb_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_outline.tcl RUN_LOG_NAME_STEM=outline
	$(TOP_FLOW) do-floorplan
	$(call top_def,2_floorplan,floorplan)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_bumps.tcl TOP_STAGE=2_floorplan TOP_BUMPS=$(TOP_BUILD)/bumps.toml \
	  RUN_LOG_NAME_STEM=bumps
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement, with the scan chains stitched after global placement and setup repaired
# The clock tree step reads 3_place.odb, so the repaired database takes its place.
TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.odb $(addprefix $(TOP_SCRIPTS)/,top_scan.tcl top_repair.tcl top_report.tcl)
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(TOP_FLOW) do-place
	$(TOP_FLOW) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call top_def,3_place,place)
	$(call top_report,3_place,place)
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

# Clock tree
# Each stage from here on starts from the saved database of the one before, since a floorplan
# that is redone with the same result empties the flow's folder but leaves placement as it is.
TOP_CTS_INPUTS = $(TOP_BUILD)/place.odb $(TOP_SCRIPTS)/top_clock.tcl $(TOP_SCRIPTS)/top_cts.tcl
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	cp $(TOP_BUILD)/place.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/place.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW) do-cts
	$(call top_def,4_cts,cts)
	$(call top_report,4_cts,cts)
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

# Routing
TOP_ROUTE_INPUTS = $(TOP_BUILD)/cts.odb
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	cp $(TOP_BUILD)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_FLOW) do-route
	$(call top_def,5_route,route)
	$(call top_report,5_route,route)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Timing repair on the routed database, as a stage of its own
TOP_ECO_INPUTS = $(TOP_BUILD)/route.odb $(TOP_ECO_TOOL_FILES) $(TOP_ROOT)/constraints/ofb_top.func.sdc \
  $(TOP_SCRIPTS)/top_budgets.tcl $(TOP_ROOT)/constraints/ofb_bank.sdc $(TOP_BANK_VIEWS)/ofb_bank_clock.txt
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS)))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	cp $(TOP_BUILD)/route.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/route.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	$(call top_def,5_route,eco)
	$(call top_report,5_route,eco)
	cp $(TOP_BUILD)/route.sdc $(TOP_BUILD)/eco.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# The drain output's buffer clock gates behind a delay buffer on each clock leaf, repaired again
TOP_GATES_SCRIPT = $(TOOLS_DIR)/hooks/top_gates.tcl
TOP_GATES_INPUTS = $(TOP_BUILD)/eco.odb $(TOP_GATES_SCRIPT) $(TOP_ROOT)/constraints/ofb_top.func.sdc \
  $(TOP_SCRIPTS)/top_budgets.tcl $(TOP_ROOT)/constraints/ofb_bank.sdc $(TOP_BANK_VIEWS)/ofb_bank_clock.txt
$(eval $(call top_stamp,gates,$(TOP_GATES_INPUTS)))

$(TOP_BUILD)/gates.odb: $(TOP_BUILD)/gates.inputs
	cp $(TOP_BUILD)/eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_GATES_SCRIPT) RUN_LOG_NAME_STEM=gates
	$(call top_def,5_route,gates)
	$(call top_report,5_route,gates)
	cp $(TOP_BUILD)/eco.sdc $(TOP_BUILD)/gates.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Earlier clocks for the launch registers of the banks' longest input paths, repaired again
TOP_SKEW_SCRIPT = $(TOOLS_DIR)/hooks/top_skew.tcl
TOP_SKEW_INPUTS = $(TOP_BUILD)/gates.odb $(TOP_SKEW_SCRIPT) $(TOP_ROOT)/constraints/ofb_top.func.sdc \
  $(TOP_SCRIPTS)/top_budgets.tcl $(TOP_ROOT)/constraints/ofb_bank.sdc $(TOP_BANK_VIEWS)/ofb_bank_clock.txt
$(eval $(call top_stamp,skew,$(TOP_SKEW_INPUTS)))

$(TOP_BUILD)/skew.odb: $(TOP_BUILD)/skew.inputs
	cp $(TOP_BUILD)/gates.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/gates.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SKEW_SCRIPT) RUN_LOG_NAME_STEM=skew
	$(call top_def,5_route,skew)
	$(call top_report,5_route,skew)
	cp $(TOP_BUILD)/gates.sdc $(TOP_BUILD)/skew.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Fill, final database, netlist and GDS
# The merge reads a copy of the bank's GDS in which the kit's cells are empty and the vias renamed,
# so that every cell of the top's GDS is defined once.
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_KIT_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_FINAL_INPUTS = $(TOP_BUILD)/skew.odb $(TOP_SCRIPTS)/top_final.tcl $(TOP_ROOT)/build/ofb_bank/final.gds \
  $(TOP_SCRIPTS)/bank_gds_merge.py
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.inputs
	cp $(TOP_BUILD)/skew.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/skew.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_PYTHON) $(TOP_SCRIPTS)/bank_gds_merge.py --bank $(TOP_ROOT)/build/ofb_bank/final.gds \
	  $(addprefix --kit ,$(TOP_KIT_GDS)) --out $(TOP_BUILD)/bank_merge.gds
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	$(call top_def,6_final,final)
	$(call top_report,6_final,final)
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $@

# Floorplan check and picture of the placed top
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_BANK_VIEWS)/ofb_bank.lef

.PHONY: top-check
top-check: $(TOP_BUILD)/place.odb
	python3 $(TOP_ROOT)/scripts/check_floorplan_top.py --def $(TOP_BUILD)/place.def $(addprefix --lef ,$(TOP_LEFS)) \
	  --config $(TOP_CONFIG)

# Show that the check fails on a broken floorplan
.PHONY: top-check-test
top-check-test:
	@mkdir -p $(TOP_BUILD)
	@if python3 $(TOP_ROOT)/scripts/check_floorplan_top.py --def $(TOP_ROOT)/tests/cases/top_floorplan_bad.def \
	  --lef $(TOP_ROOT)/tests/cases/top_floorplan_bad.lef --config $(TOP_CONFIG) > $(TOP_BUILD)/check_bad.txt; then \
	  echo "top-check-test: the check passed a broken floorplan"; exit 1; fi
	@echo "top-check-test: the check fails on the broken floorplan ($$(tail -1 $(TOP_BUILD)/check_bad.txt))"

$(TOP_ROOT)/doc/images/ofb_top_place.png: $(TOP_BUILD)/place.odb $(TOP_SCRIPTS)/top_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_WIDTH=1400 IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_SCRIPTS)/top_image.tcl

# Stage targets
$(TOP_ROOT)/doc/images/ofb_top.png: $(TOP_BUILD)/final.odb $(TOP_SCRIPTS)/layout_image.tcl
	mkdir -p $(@D)
	IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_WIDTH=1400 IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_SCRIPTS)/layout_image.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-gates top-skew top-final top-image
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-gates: $(TOP_BUILD)/gates.odb
top-skew: $(TOP_BUILD)/skew.odb
top-final: $(TOP_BUILD)/final.odb
top-image: $(TOP_ROOT)/doc/images/ofb_top_place.png $(TOP_ROOT)/doc/images/ofb_top.png
