# Project checks: four-state reset, SLVT share, scan shift, reset paths
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(CHECKS_ROOT)/tools/tools.mk
include $(CHECKS_ROOT)/tools/sim.mk

CHECKS_BUILD = $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPTS = $(CHECKS_ROOT)/scripts
CHECKS_CASES = $(CHECKS_ROOT)/tests/cases
CHECKS_BANK = $(CHECKS_ROOT)/build/ofb_bank
CHECKS_TOP = $(CHECKS_ROOT)/build/ofb_top

.PHONY: xcheck xcheck-bad slvt slvt-bad scan-bank scan-bank-bad scan-top

# Four-state run of the top from an unknown start: $(call xcheck_run,NAME,PLUSARGS)
XCHECK = $(CHECKS_BUILD)/xcheck
XCHECK_BENCH = $(CHECKS_ROOT)/tests/xcheck_tb.sv
xcheck_run = status=1; last=; \
  mkdir -p $(XCHECK) && \
  design=$$(python3 $(CHECKS_SCRIPTS)/bench_files.py $(CHECKS_ROOT)/designs/ofb_top.json --extra $(SIM_ICG_MODEL) \
    --after $(XCHECK_BENCH) -o $(XCHECK)/files.f) && \
  set -- $$design && \
  start=$$(date +%s) && \
  { $(call sim_run,$(XCHECK)/files.f,xcheck_tb,$(2) +period_ns=$$2,$(XCHECK)/$(1).log,$(XCHECK)/cache); \
    status=$$?; \
    grep -h '^\[[0-9]*\] xcheck' $(XCHECK)/$(1).log | sed "s/^/$(1): /"; \
    last=$$(tail -n 1 $(XCHECK)/$(1).log); \
    echo "$(1): simulator exit $$status, last line '$$last', $$(( $$(date +%s) - start )) s"; }

xcheck:
	@$(call xcheck_run,xcheck,); \
	if [ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ]; then \
	  echo "xcheck: PASS, no control output unknown after reset"; \
	else \
	  tail -n 5 $(XCHECK)/xcheck.log.err; \
	  echo "xcheck: FAIL, log in $(XCHECK)/xcheck.log"; exit 1; \
	fi

# See the check fail when one reset is never asserted
# Only the bench's own verdict counts, so that a run that cannot compile does not pass as a failure.
xcheck-bad:
	@for reset in core reg; do \
	  $(call xcheck_run,xcheck-no-$$reset-reset,+skip_reset=$$reset); \
	  if [ "$$last" != "XCHECK FAIL" ]; then \
	    echo "xcheck-bad: the check did not fail without the $$reset reset"; exit 1; \
	  fi; \
	  echo "xcheck-bad: the check failed without the $$reset reset, as it must"; \
	done

# SLVT share of the bank and the top, the top's final netlist or else its placed layout
slvt:
	@top=$(CHECKS_TOP)/final.v; \
	if [ ! -f $$top ] && [ -f $(CHECKS_TOP)/place.def ]; then \
	  echo "slvt: $$top is absent, reading the placed top instead"; top=$(CHECKS_TOP)/place.def; \
	fi; \
	python3 $(CHECKS_SCRIPTS)/slvt_share.py --level bank=$(CHECKS_BANK)/final.v --level top=$$top

slvt-bad:
	@mkdir -p $(CHECKS_BUILD)
	@python3 $(CHECKS_SCRIPTS)/slvt_share.py --level top=$(CHECKS_CASES)/slvt_bad.v > $(CHECKS_BUILD)/slvt_bad.txt; \
	status=$$?; cat $(CHECKS_BUILD)/slvt_bad.txt; \
	if [ $$status -ne 0 ] && tail -n 1 $(CHECKS_BUILD)/slvt_bad.txt | grep -q '^slvt: FAIL'; then \
	  echo "slvt-bad: the check failed the bad netlist, as it must"; \
	else \
	  echo "slvt-bad: the check did not fail the bad netlist"; exit 1; \
	fi

# Cells added between synthesis and the final netlist, by class: $(call growth_run,LEVEL,SYNTH,FINAL,DEF,LEFS)
.PHONY: cell-growth cell-growth-bad
GROWTH_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
GROWTH_CELL_LEFS = $(foreach vt,R L SL,$(GROWTH_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GROWTH_BANK_LEFS = $(GROWTH_CELL_LEFS) $(GROWTH_LEF_DIR)/fakeram_256x128.lef $(GROWTH_LEF_DIR)/fakeram7_256x32.lef
GROWTH_TOP_LEFS = $(GROWTH_CELL_LEFS) $(CHECKS_BANK)/abstract/ofb_bank.lef
growth_run = python3 $(CHECKS_SCRIPTS)/cell_growth.py --level $(1) --synth $(2) --final $(3) --def $(4) --lef $(5)

cell-growth:
	@$(call growth_run,ofb_bank,$(CHECKS_BANK)/synth.v,$(CHECKS_BANK)/final.v,$(CHECKS_BANK)/final.def,$(GROWTH_BANK_LEFS))
	@$(call growth_run,ofb_top,$(CHECKS_TOP)/synth.v,$(CHECKS_TOP)/final.v,$(CHECKS_TOP)/final.def,$(GROWTH_TOP_LEFS))

# Read a bank netlist cut off inside an instance, and see the breakdown fail
GROWTH_BAD = $(CHECKS_CASES)/cell_growth_bad.v
cell-growth-bad:
	@mkdir -p $(CHECKS_BUILD)
	@$(call growth_run,ofb_bank,$(CHECKS_BANK)/synth.v,$(GROWTH_BAD),$(CHECKS_BANK)/final.def,$(GROWTH_BANK_LEFS)) \
	  > $(CHECKS_BUILD)/cell_growth_bad.txt; \
	status=$$?; cat $(CHECKS_BUILD)/cell_growth_bad.txt; \
	if [ $$status -ne 0 ] && tail -n 1 $(CHECKS_BUILD)/cell_growth_bad.txt | grep -q 'FAIL, .*cell_growth_bad.v:[0-9]*: cannot parse'; then \
	  echo "cell-growth-bad: the breakdown failed the cut netlist, as it must"; \
	else \
	  echo "cell-growth-bad: the breakdown did not fail the cut netlist"; exit 1; \
	fi

# Scan shift through every chain: $(call scan_run,WORK,NETLISTS,TOP,CHAINS)
SCAN_MODELS = $(wildcard $(CHECKS_ROOT)/sim/*.sv)
SCAN_BANK_NETLIST ?= $(CHECKS_BANK)/final.v
SCAN_TOP_NETLIST ?= $(CHECKS_TOP)/final.v
scan_run = python3 $(CHECKS_SCRIPTS)/scan_chains.py $(addprefix --netlist ,$(2)) --top $(3) --chains $(4) \
  --models $(SCAN_MODELS) --cells $(SIM_CELLS) --out $(1) --simulate '$(call sim_netlist,$(1)/cache)'

scan-bank:
	@$(call scan_run,$(CHECKS_BUILD)/scan_bank,$(SCAN_BANK_NETLIST),ofb_bank,4)

# Swap two links of the bank's chains in a copy of its netlist, and see the shift fail
SCAN_BAD = $(CHECKS_BUILD)/scan_bank_bad
scan-bank-bad:
	@mkdir -p $(SCAN_BAD)
	@sed -f $(CHECKS_CASES)/bank_scan_bad.sed $(SCAN_BANK_NETLIST) > $(SCAN_BAD)/netlist.v
	@changed=$$(diff $(SCAN_BANK_NETLIST) $(SCAN_BAD)/netlist.v | grep -c '^>'); \
	if [ $$changed -ne 2 ]; then \
	  echo "scan-bank-bad: bank_scan_bad.sed changed $$changed lines of the netlist, not two"; exit 1; \
	fi
	@diff $(SCAN_BANK_NETLIST) $(SCAN_BAD)/netlist.v | grep '^[<>]' | sed 's/^/scan-bank-bad: /'
	@$(call scan_run,$(SCAN_BAD),$(SCAN_BAD)/netlist.v,ofb_bank,4) > $(SCAN_BAD)/scan.txt; \
	status=$$?; cat $(SCAN_BAD)/scan.txt; \
	if [ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(SCAN_BAD)/sim.log; then \
	  echo "scan-bank-bad: the shift simulation failed the swapped links, as it must"; \
	else \
	  echo "scan-bank-bad: the shift simulation did not fail the swapped links"; exit 1; \
	fi

# The top's 48 chains, 32 of them through the banks' netlists
scan-top:
	@$(call scan_run,$(CHECKS_BUILD)/scan_top,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),ofb_top,48)

# Flat timing across both levels, one session a corner and mode
# Each bank copy reads the bank's extracted parasitics under its instance path.
FLAT_STA ?= sta
FLAT = $(CHECKS_BUILD)/flat
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_TOP_NETLIST ?= $(CHECKS_TOP)/final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP)/flow/results/asap7/ofb_top/base/6_final.spef
FLAT_BANK_NETLIST ?= $(CHECKS_BANK)/final.v
FLAT_BANK_SPEF ?= $(CHECKS_BANK)/flow/results/asap7/ofb_bank/base/6_final.spef
FLAT_SDC ?= $(CHECKS_ROOT)/constraints/ofb_top.sdc
FLAT_UNANNOTATED_MAX ?= 0
FLAT_TOP_ODB ?= $(CHECKS_TOP)/final.odb
FLAT_ODB_SHELL ?= $(ODB_SHELL)
FLAT_BUDGET_CAP ?=
FLAT_BUDGET_FLOOR ?= 0
FLAT_BANK_SDC ?= $(CHECKS_ROOT)/constraints/ofb_bank.sdc
FLAT_INTERFACE_SLACK_MIN ?= 0
flat_corner_name = $(if $(filter slow,$(1)),SS,FF)
flat_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(FLAT_LIB_DIR)/asap7sc7p5t_$(group)) \
  $(FLAT)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(FLAT_LIB_DIR)/fakeram_256x128.lib $(FLAT_LIB_DIR)/fakeram7_256x32.lib

# Copy the sequential libraries with the clock gate's output condition removed
# The stock condition leaves the registers behind a clock gate unclocked once test_mode is held.
$(FLAT)/asap7sc7p5t_SEQ_%.lib: $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(FLAT)
	sed 's/^ *when : "(ENA) + (!ENA \* SE)";//' $< > $@

# $(call flat_routes,CORNER,MODE,REPORT DIR)
flat_routes = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORTS=$(3) FLAT_TOP_ODB=$(FLAT_TOP_ODB) \
  FLAT_INTERFACE_SLACK_MIN=$(FLAT_INTERFACE_SLACK_MIN) \
  $(FLAT_ODB_SHELL) -no_init -no_splash -exit $(CHECKS_SCRIPTS)/flat_interface_routes.tcl > $(3)/routes.log 2>&1

# $(call flat_run,CORNER,MODE,REPORT DIR,SDC)
# The timing session also checks the bank port budgets and lists each bank's worst interface
# paths, whose route lengths a second session reads from the routed top.
flat_run = mkdir -p $(3) && rm -f $(3)/port_budgets.txt $(3)/interface_paths.* && \
  start=$$(date +%s) && \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORTS=$(3) FLAT_SDC=$(4) FLAT_LIBS='$(call flat_libs,$(call flat_corner_name,$(1)))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_BUDGET_CAP=$(FLAT_BUDGET_CAP) \
  FLAT_BUDGET_FLOOR=$(FLAT_BUDGET_FLOOR) FLAT_BANK_SDC=$(FLAT_BANK_SDC) \
  $(FLAT_STA) -no_init -no_splash -exit $(CHECKS_SCRIPTS)/flat_timing.tcl > $(3)/sta.log 2>&1; \
  status=$$?; \
  if [ -f $(3)/port_budgets.txt ]; then cat $(3)/port_budgets.txt; fi; \
  $(call flat_routes,$(1),$(2),$(3)); \
  route_status=$$?; \
  if [ -f $(3)/interface_paths.rst ]; then cat $(3)/interface_paths.rst; fi; \
  grep -h "^FLAT\|^corner" $(3)/sta.log; grep -h "^FLAT\|^interfaces:" $(3)/routes.log; \
  echo "flat timing: $(1) $(2) took $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] && [ $$route_status -eq 0 ]

FLAT_SEQ = $(foreach vt,LVT RVT SLVT,$(foreach c,SS FF,$(FLAT)/asap7sc7p5t_SEQ_$(vt)_$(c)_nldm_220123.lib))
FLAT_CASES = slow-func slow-shift fast-func fast-shift

.PHONY: flat-timing flat-timing-bad flat-budgets-bad flat-interfaces-bad $(addprefix flat-,$(FLAT_CASES))
flat-timing: $(addprefix flat-,$(FLAT_CASES))
	@echo "flat-timing: setup and hold met at SS and FF in func and shift"

$(addprefix flat-,$(FLAT_CASES)): flat-%: $(FLAT_SEQ)
	@echo "flat timing: $*"
	@$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT)/$*,$(FLAT_SDC))

# Cut the clock period in a copy of the constraints, and see the check fail
flat-timing-bad: $(FLAT_SEQ)
	@mkdir -p $(FLAT)/bad
	@sed 's/set core_period 914/set core_period 300/' $(FLAT_SDC) > $(FLAT)/bad/ofb_top.sdc
	@if ( $(call flat_run,slow,func,$(FLAT)/bad,$(FLAT)/bad/ofb_top.sdc) ); then \
	  echo "flat-timing-bad: the check passed a 300 ps clock"; exit 1; fi
	@echo "flat-timing-bad: the check fails on a 300 ps clock"

# Cap every bank port maximum at 5 ps and raise every input minimum to 900 ps, and see the
# budget check fail on both sides
# Only the budget check's own verdict counts, since the flat timing itself may fail as well.
flat-budgets-bad: FLAT_BUDGET_CAP = 5
flat-budgets-bad: FLAT_BUDGET_FLOOR = 900
flat-budgets-bad: $(FLAT_SEQ)
	@( $(call flat_run,fast,func,$(FLAT)/budgets-bad,$(FLAT_SDC)) ) || true
	@if grep -q '^FLAT BUDGETS FAIL fast func: [1-9][0-9]* groups over their maximum, [1-9][0-9]* under their minimum' \
	  $(FLAT)/budgets-bad/sta.log; then \
	  echo "flat-budgets-bad: the budget check fails on 5 ps maximums and 900 ps minimums"; \
	else \
	  echo "flat-budgets-bad: the budget check did not fail on both sides"; exit 1; \
	fi

# Ask every interface path of the SS func run for 2 ns of slack, and see the interface check fail
# The timing session's path list is reused, since the slack floor is judged in the route session.
flat-interfaces-bad: FLAT_INTERFACE_SLACK_MIN = 2000
flat-interfaces-bad:
	@if [ ! -f $(FLAT)/slow-func/interface_paths.tsv ]; then \
	  echo "flat-interfaces-bad: no path list in $(FLAT)/slow-func, run make flat-slow-func first"; exit 1; \
	fi
	@mkdir -p $(FLAT)/interfaces-bad
	@cp $(FLAT)/slow-func/interface_paths.tsv $(FLAT)/interfaces-bad/
	@if $(call flat_routes,slow,func,$(FLAT)/interfaces-bad); then \
	  echo "flat-interfaces-bad: the interface check passed a 2 ns slack floor"; exit 1; \
	fi
	@grep -h "^FLAT\|^interfaces:" $(FLAT)/interfaces-bad/routes.log
	@if grep -q '^FLAT INTERFACES FAIL' $(FLAT)/interfaces-bad/routes.log && \
	  [ $$(grep -c '^interfaces: .* slack .* below 2000' $(FLAT)/interfaces-bad/routes.log) -eq 16 ]; then \
	  echo "flat-interfaces-bad: the interface check fails all 16 paths on a 2 ns slack floor"; \
	else \
	  echo "flat-interfaces-bad: the interface check did not fail every path on a 2 ns slack floor"; exit 1; \
	fi

# Bank row check: every bench run with the bank row checker bound to each bank
# The checker reaches inside the design, so it stays out of the sign-off bench.
BANK_ROWS = $(CHECKS_BUILD)/bank_rows
BANK_ROWS_FILE = $(CHECKS_ROOT)/tb/ofb_bank_rows.sv
BANK_ROWS_RUNS = $(shell python3 -c 'import json; [print(p.replace(" ", ",")) for p in json.load(open("$(CHECKS_ROOT)/designs/ofb_top.json"))["bench"]["plusargs"]]')
.PHONY: bank-rows bank-rows-bad
bank-rows:
	@for run in $(BANK_ROWS_RUNS); do \
	  $(call bench_run,$(CHECKS_ROOT)/designs/ofb_top.json,$$run,$(BANK_ROWS),$(BANK_ROWS_FILE)) || exit 1; \
	  if ! grep -q "bank rows: checking" $(BANK_ROWS)/$$(echo $$run | tr -d +).log; then \
	    echo "bank-rows: the checker did not arm in $$run"; exit 1; \
	  fi; \
	done; \
	echo "bank-rows: PASS, every bench run with each bank's rows checked"

# Show the check failing: a bound of 13 edges on the bank reset, which the first reset (12 edges) misses
bank-rows-bad:
	@if $(call bench_run,$(CHECKS_ROOT)/designs/ofb_top.json,+test=resets$(COMMA)+bank_reset_edges=13,$(BANK_ROWS)-bad,$(BANK_ROWS_FILE)) \
	  > $(BANK_ROWS)-bad.txt 2>&1; then \
	  echo "bank-rows-bad: the check passed a 13-edge bound on a 12-edge reset"; exit 1; \
	fi; \
	grep -m 1 "bank reset lasted" $(BANK_ROWS)-bad/test=resets,bank_reset_edges=13.log || exit 1; \
	echo "bank-rows-bad: the check failed on the 13-edge bound, as it must"

# Reset assertion paths of the top, from its final netlist or else its synthesized one
.PHONY: reset-paths reset-paths-bad
RESET_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(RESET_LIB_DIR)/asap7sc7p5t_$(group)))
reset_paths_run = python3 $(CHECKS_SCRIPTS)/reset_paths.py --netlist $(1) --top ofb_top --liberty $(RESET_LIBS) \
  --blackbox ofb_bank=$(CHECKS_ROOT)/rtl/ofb_bank.sv --static test_mode --scan-enable scan_en

reset-paths:
	@top=$(CHECKS_TOP)/final.v; \
	if [ -f $$top ]; then \
	  echo "reset-paths: reading the final netlist $$top"; \
	else \
	  top=$(CHECKS_TOP)/synth.v; echo "reset-paths: no final netlist, reading the synthesized $$top"; \
	fi; \
	$(call reset_paths_run,$$top)

# Read a synchronizer whose output drives synchronous resets directly, and see the check fail
reset-paths-bad:
	@mkdir -p $(CHECKS_BUILD)
	@$(call reset_paths_run,$(CHECKS_CASES)/reset_paths_bad.v) > $(CHECKS_BUILD)/reset_paths_bad.txt; \
	status=$$?; cat $(CHECKS_BUILD)/reset_paths_bad.txt; \
	if [ $$status -ne 0 ] && tail -n 1 $(CHECKS_BUILD)/reset_paths_bad.txt | grep -q '^reset-paths: FAIL, 2 endpoints reached' && \
	  grep -q '^reset-paths: violation: u_register_front.reg_ack.* pin D (data) from u_reg_reset.stage_2' \
	  $(CHECKS_BUILD)/reset_paths_bad.txt; then \
	  echo "reset-paths-bad: the check failed the unresampled register reset, as it must"; \
	else \
	  echo "reset-paths-bad: the check did not fail the unresampled register reset"; exit 1; \
	fi
