# Bank partition constraints
source /opt/signoff/sdc.tcl

# Select the mode
# The flow's own mode leaves scan_en free, func and shift are the sign-off modes, and abstract
# writes the timing views.
if {![info exists ofb_mode]} {
  set ofb_mode flow
}
if {$ofb_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 914
}

# Clock
# The timing views leave the uncertainty to the top, which adds its own to every path through the bank.
create_clock -name clk_core -period $core_period [get_ports clk_core]
if {$ofb_mode ne "abstract"} {
  set_clock_uncertainty -setup 30 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# Derate every cell and net by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%
# Their views exist at one typical corner only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold the scan enable in the sign-off modes
# The flow leaves scan_en free, so that the shift paths get hold repair from the one flow SDC.
if {$ofb_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$ofb_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written without a driver, which would count in every arc of the view.
if {$ofb_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
set core_clock [at_mean_arrival clk_core]

# Write commands, from the write command registers at the elbow
set write_inputs [get_ports {wa_valid wa_row* wa_data* wa_link* wa_inject
                             wb_valid wb_row* wb_data* wb_link* wb_inject}]
set_input_delay {*}$core_clock -max 550 $write_inputs
set_input_delay {*}$core_clock -min 0 $write_inputs

# Read, free, allocation take, injection and reset, from registers at the elbow
set elbow_inputs [get_ports {rd_valid rd_row* fr_valid fr_row* al_take* ij_column_0* ij_column_1* ij_double
                             rst_core_n}]
set_input_delay {*}$core_clock -max 400 $elbow_inputs
set_input_delay {*}$core_clock -min 0 $elbow_inputs

# Returns, credits, allocation and status, to registers at the elbow and the top
set elbow_outputs [get_ports {rt_* cr_retire al_valid* al_row_0* al_row_1* al_free* st_*}]
set_output_delay {*}$core_clock -max 450 $elbow_outputs
set_output_delay {*}$core_clock -min 0 $elbow_outputs

# Scan ports, 4 ns each way in shift
# In the other modes the chains carry no data, and the elbow budgets keep their paths timed.
if {$ofb_mode eq "shift"} {
  set scan_input_budget 4000
  set scan_output_budget 4000
} else {
  set scan_input_budget 400
  set scan_output_budget 450
}
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max $scan_input_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_output_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
