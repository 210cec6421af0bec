# Receive overflow buffer
.DEFAULT_GOAL := help
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
JOBS ?= 8

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/ofb_bank/bank.mk
include $(ROOT)/flow/ofb_top/top.mk
-include $(ROOT)/tools/equiv.mk
include $(ROOT)/scripts/checks.mk

SIGNOFF = signoff
SIGNOFF_OUT = $(ROOT)/build/signoff
SIGNOFF_CHECKS ?=

.PHONY: help
help:
	@echo "make ci          checks of every landing (about 20 minutes)"
	@echo "make sim         every bench run in the simulator"
	@echo "make model       the ordering models (outside CI)"
	@echo "make xcheck      four-state run: no control output unknown after reset"
	@echo "make slvt        SLVT share per level and overall"
	@echo "make reset-paths no reset synchronizer asserts into a synchronous reset unclocked"
	@echo "make scan-bank   scan shift through every chain of the bank;  make scan-top  the same at the top"
	@echo "make bank-final  bank partition to GDS;  make top-final  top to GDS"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off and the project's checks"
	@echo "make signoff-record  the record's figures in a run of their own, before make signoff SIGNOFF_FLAGS=--release"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, read back"
	@echo "make handoff-bad the read-back check failing on eleven defects in nine views"
	@echo "make drc-seeds   two more draws of the top's DRC windows;  make drc-windows  the windows they covered"

# Ordering models
.PHONY: model
model:
	$(MAKE) -C $(ROOT)/model model

# Bench runs in the simulator, one for each entry of the design's bench
BENCH_RUNS = $(shell python3 -c 'import json; [print(p.replace(" ", ",")) for p in json.load(open("$(ROOT)/designs/ofb_top.json"))["bench"]["plusargs"]]')
.PHONY: sim
sim:
	@for run in $(BENCH_RUNS); do \
	  echo "bench run $$run"; \
	  $(call bench_run,$(ROOT)/designs/ofb_top.json,$$run,$(ROOT)/build/sim) || exit 1; \
	done

# Sign-off groups that every landing runs
# Each run gets its own folder, since a run empties its folder first.
signoff_only = $(SIGNOFF) run $(ROOT)/signoff/$(1).toml -j $(JOBS) --only $(2) --out $(SIGNOFF_OUT)/$(1)-$(3)

.PHONY: ci ci-function ci-early ci-layout
ci: ci-function ci-layout ci-early
	@echo "CI PASS"

# Coverage runs from RTL freeze on
ci-function:
	$(call signoff_only,ofb_top,lock$(COMMA)design$(COMMA)bench$(COMMA)mutants$(COMMA)coverage,function)
	$(call signoff_only,ofb_bank,lock$(COMMA)design$(COMMA)bench$(COMMA)mutants$(COMMA)coverage,function)

ci-layout: bank-place bank-check bank-check-bad bank-equiv bank-equiv-bad xcheck xcheck-bad bank-rows bank-rows-bad

ci-early: bank-place top-synth
	$(SIGNOFF) run $(ROOT)/signoff/ofb_bank.toml -j $(JOBS) --early $(BANK_BUILD)/place.def --out $(SIGNOFF_OUT)/ofb_bank-early
	$(SIGNOFF) run $(ROOT)/signoff/ofb_top.toml -j $(JOBS) --early $(TOP_BUILD)/synth.v --out $(SIGNOFF_OUT)/ofb_top-early
	$(MAKE) -f $(ROOT)/Makefile reset-paths reset-paths-bad

COMMA := ,

# Full sign-off: both levels to GDS, the command at each level, then the project's checks
# Every run is made even when an earlier one fails, and the target fails at the end if any did.
# The bank's flow runs beside the top's synthesis, the bank's sign-off beside the top's flow, and
# the project's checks beside the top's sign-off, each check's cases all run even when one
# fails. A top run holds about 30 GB and a flat timing
# session about 7 GB, so nothing else runs beside those two. SIGNOFF_FLAGS takes --release and
# --record. Each step's log goes to build/signoff/logs, and the closing summary prints each
# check's own last line.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SIGNOFF_PROJECT_CHECKS = xcheck slvt scan-bank scan-top flat-timing reset-paths $(SIGNOFF_CHECKS)
signoff_step = { $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || { echo "signoff: $(1) failed, log in $(SIGNOFF_LOGS)/$(1).log"; false; }; }
signoff_level = $(SIGNOFF) run $(ROOT)/signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1)
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); failed=""; start=$$(date +%s); \
	echo "signoff: bank flow beside the top's synthesis, $$(date -u +%H:%M)"; \
	$(call signoff_step,top-synth,$(MAKE) -f $(ROOT)/Makefile top-synth) & synth=$$!; \
	$(call signoff_step,bank-flow,$(MAKE) -f $(ROOT)/Makefile bank-final bank-abstract) || failed="$$failed bank-flow"; \
	wait $$synth || failed="$$failed top-synth"; \
	echo "signoff: bank sign-off beside the top's flow, $$(date -u +%H:%M)"; \
	$(call signoff_step,ofb_bank,$(call signoff_level,ofb_bank)) & bank=$$!; \
	$(call signoff_step,top-flow,$(MAKE) -f $(ROOT)/Makefile top-final) || failed="$$failed top-flow"; \
	wait $$bank || failed="$$failed ofb_bank"; \
	echo "signoff: top sign-off beside the project's checks, $$(date -u +%H:%M)"; \
	$(call signoff_step,ofb_top,$(call signoff_level,ofb_top)) & top=$$!; \
	for check in $(SIGNOFF_PROJECT_CHECKS); do \
	  $(call signoff_step,$$check,$(MAKE) -k -f $(ROOT)/Makefile $$check) || failed="$$failed $$check"; \
	done; \
	wait $$top || failed="$$failed ofb_top"; \
	for level in ofb_bank ofb_top; do tail -n 1 $(SIGNOFF_LOGS)/$$level.log; done; \
	for check in $(SIGNOFF_PROJECT_CHECKS); do \
	  verdict=$$(grep -v '^make' $(SIGNOFF_LOGS)/$$check.log 2>/dev/null | tail -n 1); \
	  case "$$verdict" in "") echo "$$check: no verdict line in $(SIGNOFF_LOGS)/$$check.log";; \
	    "$$check:"*) echo "$$verdict";; *) echo "$$check: $$verdict";; esac; \
	done; \
	echo "signoff: took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every run passed"

# Figures of the record, written in a run of their own
# A release run compares its figures with runs/signoff.csv and cannot write it, so the checks
# that give the changed figures run first with --record: the bench, size, placement and
# routing areas, power and slack. The timing audit's exception counts stay from the last whole
# run, since the exceptions did not change. The top counts each bank copy's power from the
# bank's whole run in build/signoff/ofb_bank, which must pass, so the bank is recorded by a
# whole run there first; without it the top's record left the banks out (48.0 mW against
# about 316 mW on the layout of e217239).
SIGNOFF_RECORD_CHECKS = bench$(COMMA)size$(COMMA)placement$(COMMA)routing$(COMMA)power$(COMMA)slack
.PHONY: signoff-record
signoff-record: bank-final bank-abstract top-final
	$(call signoff_level,ofb_bank) --record
	$(SIGNOFF) run $(ROOT)/signoff/ofb_top.toml -j $(SIGNOFF_JOBS) --record --only $(SIGNOFF_RECORD_CHECKS) \
	  --out $(SIGNOFF_OUT)/ofb_top-record

# DRC coverage of the top: the sign-off DRC draws a fifth of the die's windows, so two more
# draws with other seeds run on the same layout, each in its own folder, and drc-windows counts
# the distinct windows of the release run's draw and these. The Python needs KLayout's module.
DRC_SEEDS ?= 2 3
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
.PHONY: drc-seeds drc-windows
drc-seeds:
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(ROOT)/signoff/ofb_top.toml -j 3 --only drc --seed $$seed --out $(SIGNOFF_OUT)/ofb_top-drc-seed$$seed \
	    || exit 1; \
	done
drc-windows:
	$(PYTHON_KLAYOUT) $(ROOT)/scripts/drc_windows.py $(SIGNOFF_OUT)/ofb_top $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/ofb_top-drc-seed$(seed))

# Hand-off views of both levels, made from the release layouts in build/ and read back
include $(ROOT)/flow/handoff.mk
