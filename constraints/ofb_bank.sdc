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

# Port budgets
# Each is the top's share of the cycle at a port group, counted from the mean clock arrival at
# the bank's registers, and holds in all eight copies. The write and elbow input maximums lie
# between the worst copy in flat timing and what the bank's own paths leave, and the minimums
# come from the earliest copy at FF less about 10 ps, as derived in the bank budget document.
# Flat timing reads these lines back.
set budget_write_max 700
set budget_write_min 10
set budget_elbow_in_max 620
set budget_elbow_in_min 25
set budget_reset_max 350
set budget_reset_min 25
set budget_elbow_out_max 640
set budget_scan_in_max 400
set budget_scan_out_max 450
set budget_scan_shift_max 4520

# Close the flow inside the split
# The flow and the timing views hold the write and elbow inputs 30 and 50 ps inside the split, so
# that the bank's side keeps a margin once the top has taken its share.
set write_input_max $budget_write_max
set elbow_input_max $budget_elbow_in_max
if {$ofb_mode in {flow abstract}} {
  set write_input_max 670
  set elbow_input_max 570
}
set core_clock [at_mean_arrival clk_core]

# Write commands, from the write command registers at the elbow
set write_inputs [get_ports {wa_valid wa_row* wa_data* wa_link* wa_inject
                             wb_valid wb_row* wb_data* wb_link* wb_inject}]
set_input_delay {*}$core_clock -max $write_input_max $write_inputs
set_input_delay {*}$core_clock -min $budget_write_min $write_inputs

# Read, free, allocation take and injection, from registers at the elbow
set elbow_inputs [get_ports {rd_valid rd_row* fr_valid fr_row* fr_read al_take* ij_column_0* ij_column_1* ij_double}]
set_input_delay {*}$core_clock -max $elbow_input_max $elbow_inputs
set_input_delay {*}$core_clock -min $budget_elbow_in_min $elbow_inputs

# Core reset, from the distributed reset register at the elbow
# It drives the synchronous resets inside the bank without a port register.
set_input_delay {*}$core_clock -max $budget_reset_max [get_ports rst_core_n]
set_input_delay {*}$core_clock -min $budget_reset_min [get_ports rst_core_n]

# Returns, credits, allocation and status, to registers at the elbow and the top
set elbow_outputs [get_ports {rt_* cr_retire al_valid* al_row_0* al_row_1* al_free* st_*}]
set_output_delay {*}$core_clock -max $budget_elbow_out_max $elbow_outputs
set_output_delay {*}$core_clock -min 0 $elbow_outputs

# Scan ports
# In shift the top's scan ports take 4 ns outside the die, and the top's links to the bank add
# up to 465 ps. In the other modes the chains carry no data, and the elbow budgets keep their
# paths timed.
if {$ofb_mode eq "shift"} {
  set scan_input_budget $budget_scan_shift_max
  set scan_output_budget $budget_scan_shift_max
} else {
  set scan_input_budget $budget_scan_in_max
  set scan_output_budget $budget_scan_out_max
}
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max $scan_input_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_output_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
