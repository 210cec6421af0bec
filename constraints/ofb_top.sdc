# Receive overflow buffer top constraints
source /opt/signoff/sdc.tcl

# Select the mode
if {![info exists ofb_mode]} {
  set ofb_mode flow
}
if {$ofb_mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 914
  set reg_period 4000
}

# Clocks
# The timing views leave the uncertainty to the chip, which adds its own to every path through the block.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
if {$ofb_mode ne "abstract"} {
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
}

# Derate every cell and net by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls in the sign-off modes
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair in the one flow SDC.
if {$ofb_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$ofb_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The timing views are written without a driver, which would count in every arc of the view.
if {$ofb_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Arrival ports, west edge
set arrival_inputs [get_ports {arr_a_valid arr_a_fault arr_a_data* arr_a_queue* arr_a_offset* arr_a_bytes* arr_a_end
                               arr_b_valid arr_b_fault arr_b_data* arr_b_queue* arr_b_offset* arr_b_bytes* arr_b_end}]
set arrival_outputs [get_ports {arr_a_ready arr_a_done arr_a_hit arr_a_refuse
                                arr_b_ready arr_b_done arr_b_hit arr_b_refuse}]
set_input_delay {*}$core_clock -max 410 $arrival_inputs
set_input_delay {*}$core_clock -min 0 $arrival_inputs
set_output_delay {*}$core_clock -max 410 $arrival_outputs
set_output_delay {*}$core_clock -min 0 $arrival_outputs

# Drain port, inner edges of the notch
set drain_inputs [get_ports drn_ready]
set drain_outputs [get_ports {drn_valid drn_data* drn_queue* drn_offset* drn_bytes* drn_end drn_poison}]
set_input_delay {*}$core_clock -max 370 $drain_inputs
set_input_delay {*}$core_clock -min 0 $drain_inputs
set_output_delay {*}$core_clock -max 370 $drain_outputs
set_output_delay {*}$core_clock -min 0 $drain_outputs

# Fault resolve from address translation
set resolve_inputs [get_ports {res_valid res_queue*}]
set_input_delay {*}$core_clock -max 500 $resolve_inputs
set_input_delay {*}$core_clock -min 0 $resolve_inputs

# Register port on clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max 1600 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_output_delay {*}$reg_clock -max 1600 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# Scan ports, 4 ns each way in shift
# Outside shift the tester holds the scan ports and reads nothing from them, so they get only
# a nominal 10 ps outside, since sign-off wants every budget above zero. Their wires inside
# the die stay timed at the core period.
if {$ofb_mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 10
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 47} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set reg_scan_inputs [get_ports {scan_in[47]}]
set reg_scan_outputs [get_ports {scan_out[47]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max $scan_budget $reg_scan_inputs
set_input_delay {*}$reg_clock -min 0 $reg_scan_inputs
set_output_delay {*}$reg_clock -max $scan_budget $reg_scan_outputs
set_output_delay {*}$reg_clock -min 0 $reg_scan_outputs

# Bound the clock domain crossings
# The register port crosses through two-flop synchronizers with its data held stable until the
# synchronized handshake is seen, so only the spread of the data against the request is bounded,
# by one clk_core period, and the hold check across the domains is dropped.
set_max_delay -ignore_clock_latency 914 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 914 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Bound the asynchronous resets
# Each reset pin drives only the asynchronous clears of its own synchronizer's two stages. Every
# synchronous reset sits behind the clocked resample flop that follows them, so the pins get a
# bound and no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency 914 -from $reset_inputs
set_false_path -hold -from $reset_inputs
