# Hand-off views of both levels
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_STA ?= sta -no_init -no_splash -exit
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -exit

# Release layouts that the views are made from
# No layout stage is named as a prerequisite, so that making the views never reruns one.
HANDOFF_SOURCES = $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.gds $(BANK_BUILD)/final.v $(BANK_RESULTS)/6_final.spef \
  $(BANK_ABSTRACT)/ofb_bank.lef $(BANK_ABSTRACT)/ofb_bank_slow.lib $(BANK_ABSTRACT)/ofb_bank_fast.lib \
  $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_RESULTS)/6_final.spef

# Flow sessions on the final databases, with their logs in the work folder
HANDOFF_BANK_RUN = $(BANK_FLOW) run WORK_HOME=$(HANDOFF_WORK)/ofb_bank HANDOFF_ODB=$(BANK_BUILD)/final.odb \
  HANDOFF_SPEF=$(BANK_RESULTS)/6_final.spef HANDOFF_CONSTRAINTS=$(BANK_SDC)
HANDOFF_TOP_RUN = $(TOP_FLOW) run WORK_HOME=$(HANDOFF_WORK)/ofb_top TOP_ODB=$(TOP_BUILD)/final.odb \
  TOP_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_ODB=$(TOP_BUILD)/final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
  HANDOFF_CONSTRAINTS=$(TOP_ROOT)/constraints/ofb_top.sdc

# $(call handoff_session,LEVEL,NAME,COMMAND): one flow session, quiet unless it fails
handoff_session = echo "handoff: $(1) $(2)"; start=$$(date +%s); \
  log=$(HANDOFF_WORK)/$(1)/logs/asap7/$(1)/base/$(2).log; \
  $(3) RUN_LOG_NAME_STEM=$(2) > /dev/null 2>&1 || { tail -n 20 $$log; echo "handoff: $(1) $(2) failed, log $$log"; exit 1; }; \
  echo "handoff: $(1) $(2) took $$(( $$(date +%s) - start )) s"

# Kit views that the check reads the hand-off with
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(filter-out $(HANDOFF_TECH_LEF),$(BANK_LEFS))
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)) $(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeram7_256x32.lib
HANDOFF_SEQ = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Copy the sequential libraries with the clock gate's output condition removed
# The stock condition leaves the registers behind a clock gate unclocked once scan_en or
# test_mode is held at 1, which would leave most of the shift mode unconstrained.
$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_%.lib: $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@sed 's/^ *when : "(ENA) + (!ENA \* SE)";//' $< > $@

# $(call handoff_check,HAND-OFF FOLDER,WORK FOLDER)
HANDOFF_KIT_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The check's output on the good views is kept, so that handoff-bad can tell the defects' failures from
# items that fail without them.
HANDOFF_GOOD = $(HANDOFF_WORK)/check.txt
handoff_check = python3 $(HANDOFF_ROOT)/scripts/check_handoff.py --handoff $(1) --work $(2) \
  --config $(TOP_CONFIG) --tech-lef $(HANDOFF_TECH_LEF) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
  $(addprefix --kit-gds ,$(HANDOFF_KIT_GDS)) \
  --slow-libs '$(call handoff_libs,SS)' --fast-libs '$(call handoff_libs,FF)' \
  --bank-constraints $(BANK_SDC) --top-constraints $(TOP_ROOT)/constraints/ofb_top.sdc \
  --sta '$(HANDOFF_STA)' --openroad '$(HANDOFF_OPENROAD)' --jobs $(HANDOFF_THREADS)

.PHONY: handoff handoff-views handoff-check handoff-bad
handoff: handoff-views $(HANDOFF_SEQ)
	@{ $(call handoff_check,$(HANDOFF),$(HANDOFF_WORK)/check); echo $$? > $(HANDOFF_GOOD).status; } | tee $(HANDOFF_GOOD); \
	exit $$(cat $(HANDOFF_GOOD).status)

handoff-views: BANK_THREADS = $(HANDOFF_THREADS)
handoff-views: TOP_THREADS = $(HANDOFF_THREADS)
handoff-views:
	@for file in $(HANDOFF_SOURCES); do \
	  if [ ! -f $$file ]; then echo "handoff: $$file is missing, build both levels first (make signoff)"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF)/ofb_bank $(HANDOFF)/ofb_top $(HANDOFF_WORK)/ofb_bank $(HANDOFF_WORK)/ofb_top
	@mkdir -p $(HANDOFF)/ofb_bank $(HANDOFF)/ofb_top $(HANDOFF_WORK)

# Copy the bank's layout, netlist, parasitics and abstract
	@cp $(BANK_BUILD)/final.gds $(HANDOFF)/ofb_bank/ofb_bank.gds
	@cp $(BANK_BUILD)/final.v $(HANDOFF)/ofb_bank/ofb_bank.v
	@cp $(BANK_RESULTS)/6_final.spef $(HANDOFF)/ofb_bank/ofb_bank.spef
	@cp $(BANK_ABSTRACT)/ofb_bank.lef $(BANK_ABSTRACT)/ofb_bank_slow.lib $(BANK_ABSTRACT)/ofb_bank_fast.lib \
	  $(HANDOFF)/ofb_bank/
	@echo "handoff: ofb_bank layout, netlist, parasitics and abstract copied"

# Copy the top's layout, netlist and parasitics
	@cp $(TOP_BUILD)/final.gds $(HANDOFF)/ofb_top/ofb_top.gds
	@cp $(TOP_BUILD)/final.v $(HANDOFF)/ofb_top/ofb_top.v
	@cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/ofb_top/ofb_top.spef
	@echo "handoff: ofb_top layout, netlist and parasitics copied"

# Write the top's abstract, one corner a session
	@$(call handoff_session,ofb_top,abstract_slow,$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(TOP_SCRIPTS)/top_abstract.tcl \
	  CORNERS=slow TOP_VIEW=$(HANDOFF)/ofb_top/ofb_top_slow.lib TOP_LEF=$(HANDOFF)/ofb_top/ofb_top.lef)
	@$(call handoff_session,ofb_top,abstract_fast,$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(TOP_SCRIPTS)/top_abstract.tcl \
	  CORNERS=fast TOP_VIEW=$(HANDOFF)/ofb_top/ofb_top_fast.lib)

# Write each level's constraints of both sign-off modes
	@for mode in func shift; do \
	  $(call handoff_session,ofb_bank,sdc_$$mode,$(HANDOFF_BANK_RUN) RUN_SCRIPT=$(BANK_SCRIPTS)/handoff_sdc.tcl \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/ofb_bank/ofb_bank.$$mode.sdc); \
	  $(call handoff_session,ofb_top,sdc_$$mode,$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(TOP_SCRIPTS)/handoff_sdc.tcl \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/ofb_top/ofb_top.$$mode.sdc); \
	done
	@echo "handoff: views of both levels in $(HANDOFF)"

# Check the views that are there, without making them again
handoff-check: $(HANDOFF_SEQ)
	@{ $(call handoff_check,$(HANDOFF),$(HANDOFF_WORK)/check); echo $$? > $(HANDOFF_GOOD).status; } | tee $(HANDOFF_GOOD); \
	exit $$(cat $(HANDOFF_GOOD).status)

# Break a copy of the views, and see the check fail each broken view
# The copy links every view it leaves whole, and the defects stand in the case file.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_CASES = $(HANDOFF_ROOT)/tests/cases/handoff_bad.toml
handoff-bad: $(HANDOFF_SEQ)
	@if [ ! -f $(HANDOFF)/ofb_top/ofb_top.lef ]; then \
	  echo "handoff-bad: no views in $(HANDOFF), run make handoff first"; exit 1; \
	fi
	@python3 $(HANDOFF_ROOT)/scripts/break_handoff.py --handoff $(HANDOFF) --cases $(HANDOFF_BAD_CASES) \
	  --out $(HANDOFF_BAD)/views
	@$(call handoff_check,$(HANDOFF_BAD)/views,$(HANDOFF_BAD)/check) > $(HANDOFF_BAD)/check.txt; \
	status=$$?; cat $(HANDOFF_BAD)/check.txt; \
	python3 $(HANDOFF_ROOT)/scripts/break_handoff.py --cases $(HANDOFF_BAD_CASES) --verdict $(HANDOFF_BAD)/check.txt \
	  --status $$status --good $(HANDOFF_GOOD)
