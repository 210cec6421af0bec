# Bank equivalence
BANK_EQUIV = $(BANK_BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_RUN = EQCHECK_RUN='$(EQCHECK_RUN)' bash $(TOOLS_DIR)/equiv/run_eqcheck.sh
EQUIV_BAD_RECIPE = $(BANK_ROOT)/tests/cases/bank_equiv_bad.sed

# Reference from the RTL, without the scan outputs, which the layout alone drives
$(BANK_EQUIV)/in/ref.v: $(BANK_RTL) $(TOOLS_DIR)/equiv.mk $(TOOLS_DIR)/tools.mk
	@mkdir -p $(@D)
	@echo "bank equiv: reference from $(words $(BANK_RTL)) files"
	@$(GATESYN) ref --top ofb_bank $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(BANK_RTL) > $(BANK_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(BANK_EQUIV)/ref.log; exit 1; }
	@grep -Ev '^(wire|memory|module|file|box) ' $@.findings | sed 's/^/bank equiv: reference finding: /' || true

# Hints from the stages of the bank synthesis
$(BANK_EQUIV)/in/stages/hints.lec: $(BANK_BUILD)/synth.v
	@rm -rf $(BANK_EQUIV)/in/stages
	@mkdir -p $(BANK_EQUIV)/in
	@cp -r $(BANK_BUILD)/synth/stages $(BANK_EQUIV)/in/stages

# Netlist of the placed database, scan flops and chains included
$(BANK_EQUIV)/in/place.v: $(BANK_BUILD)/place.odb $(TOOLS_DIR)/equiv/bank_netlist.tcl
	@mkdir -p $(@D)
	@echo "bank equiv: netlist of $<"
	@EQUIV_DB=$< EQUIV_NETLIST=$@ $(LAYPNR) -no_init -no_splash -exit -threads $(EQUIV_THREADS) \
	  $(TOOLS_DIR)/equiv/bank_netlist.tcl > $(BANK_EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(BANK_EQUIV)/netlist.log; exit 1; }
	@grep '^equiv netlist' $(BANK_EQUIV)/netlist.log | sed 's/^equiv netlist/bank equiv/'
	@echo "bank equiv: $$(grep -c '^ SDFH' $@) scan flops, $$(grep -c '^ assign scan_out' $@) scan outputs driven"

# Copy the netlist without the scan outputs, which stay as internal wires
$(BANK_EQUIV)/in/net.v: $(BANK_EQUIV)/in/place.v
	@sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' $< > $@
	@if grep -Eq '^ *(scan_out[,)]|output .*scan_out;)' $@; then \
	  echo "bank equiv: scan_out is still a port of $@"; exit 1; \
	fi

# Copy of the netlist with the deliberate bug
$(BANK_EQUIV)/in/net_bad.v: $(BANK_EQUIV)/in/net.v $(EQUIV_BAD_RECIPE)
	@sed -f $(EQUIV_BAD_RECIPE) $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then \
	  echo "bank equiv: $(notdir $(EQUIV_BAD_RECIPE)) changed $$changed lines of the netlist, not one"; exit 1; \
	fi
	@diff $< $@ | grep '^[<>]' | sed 's/^/bank equiv: bad copy: /'

# Job files: $(call equiv_job,NETLIST,NAME)
equiv_comma := ,
EQUIV_LIBERTY = $(subst ' ','$(equiv_comma) ',$(strip $(patsubst %,'%',$(SYNTH_LIBERTY))))
equiv_job = sed -e "s|@NETLIST@|$(1)|" -e "s|@NAME@|$(2)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
  -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(TOOLS_DIR)/equiv/bank_job.yaml > $(BANK_EQUIV)/$(2).yaml

EQUIV_JOB_INPUTS = $(TOOLS_DIR)/equiv/bank_job.yaml $(TOOLS_DIR)/equiv.mk $(TOOLS_DIR)/tools.mk

$(BANK_EQUIV)/bank.yaml: $(EQUIV_JOB_INPUTS)
	@mkdir -p $(@D)
	@$(call equiv_job,net.v,bank)

$(BANK_EQUIV)/bank_bad.yaml: $(EQUIV_JOB_INPUTS)
	@mkdir -p $(@D)
	@$(call equiv_job,net_bad.v,bank_bad)

EQUIV_INPUTS = $(BANK_EQUIV)/in/ref.v $(BANK_EQUIV)/in/stages/hints.lec

# Prove the placed bank equal to its RTL
.PHONY: bank-equiv bank-equiv-bad
bank-equiv: $(EQUIV_INPUTS) $(BANK_EQUIV)/in/net.v $(BANK_EQUIV)/bank.yaml
	@$(EQUIV_RUN) $(BANK_EQUIV) bank.yaml

# See the check refuse the bad copy
# Only "not equivalent" counts, since no answer or a refused job would not show that the check works.
bank-equiv-bad: $(EQUIV_INPUTS) $(BANK_EQUIV)/in/net_bad.v $(BANK_EQUIV)/bank_bad.yaml
	@$(EQUIV_RUN) $(BANK_EQUIV) bank_bad.yaml; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "bank-equiv-bad: eqcheck refused the bad netlist, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  echo "bank-equiv-bad: eqcheck passed the bad netlist"; exit 1; \
	else \
	  echo "bank-equiv-bad: eqcheck gave no verdict on the bad netlist (exit $$status)"; exit 1; \
	fi
