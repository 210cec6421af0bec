# Simulator commands of the bench runs and the project's checks
SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_ICG_MODEL = $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Run a file list in four states from an unknown start: $(call sim_run,FILE_LIST,TOP,PLUSARGS,LOG,CACHE)
# The bench's output goes to LOG and the simulator's own messages to LOG.err, so that the bench's last line ends LOG.
sim_run = timeout $(SIM_TIMEOUT) $(POPPY_SIM) -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --cache $(5) \
  $(3) > $(4) 2> $(4).err

# Command for a netlist run, with delays and timing checks off: $(call sim_netlist,CACHE)
# The scan script fills in {files} and {top}.
sim_netlist = timeout $(SIM_TIMEOUT) $(POPPY_SIM) -nospecify --seed 1 --threads $(SIM_THREADS) --cache $(1) \
  -f {files} --top {top}

# One run of the design's bench: $(call bench_run,DESIGN_JSON,PLUSARGS,BUILD_DIR[,FILES AFTER THE BENCH]),
# the plusargs joined by commas
# A run passes when the simulator ends without an error and the bench's last line is BENCH PASS.
bench_run = ( \
  name=$$(echo $(2) | tr -d +); \
  plusargs=$$(echo $(2) | tr ',' ' '); \
  mkdir -p $(3) || exit 1; \
  design=$$(python3 $(SIM_ROOT)/scripts/bench_files.py $(1) --bench --extra $(SIM_ICG_MODEL) \
    $(if $(4),--after $(4)) -o $(3)/bench.f) || exit 1; \
  set -- $$design; \
  start=$$(date +%s); \
  $(call sim_run,$(3)/bench.f,$$1,$$plusargs +period_ns=$$2,$(3)/$$name.log,$(3)/cache); \
  status=$$?; \
  last=$$(tail -n 1 $(3)/$$name.log); \
  seconds=$$(( $$(date +%s) - start )); \
  cycles=$$(grep -m 1 '^FIGURE cycles' $(3)/$$name.log | cut -d' ' -f3); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    echo "bench run $$name: BENCH PASS, $${cycles:-no} cycles, $$seconds s"; \
  else \
    tail -n 5 $(3)/$$name.log $(3)/$$name.log.err; \
    echo "bench run $$name: FAIL (exit $$status, last line '$$last'), log in $(3)/$$name.log"; \
    exit 1; \
  fi )
