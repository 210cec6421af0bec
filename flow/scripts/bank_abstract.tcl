# Bank abstract of one corner

# Load the final layout with only this corner's libraries
# With both corners loaded, the fast view would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex $::env(CORNERS) 0]

# Read the constraints without drivers, against the built tree
set ::clock_tree_built 1
set ::ofb_mode abstract
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# Time on the extracted wires of the final layout
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
report_checks -path_delay min_max -format end -group_path_count 3

# Write the view, and the LEF once
write_timing_model -corner $corner $::env(BANK_VIEW)
if {[info exists ::env(BANK_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(BANK_LEF)
}

# Write the mean clock arrival at the bank's registers, at a clock slew of 20 ps
# The port budgets count from this mean, and the view's insertion delays bound the SRAM clock
# pins as well, the latest of which lands some 50 ps after it. The repair on the routed top reads
# it to bound the bank ports' paths by their budgets.
if {[info exists ::env(BANK_CLOCK)]} {
  set_input_transition 20 [get_ports clk_core]
  set mean [mean_clock_arrival clk_core]
  set out [open $::env(BANK_CLOCK) w]
  puts $out "corner $corner"
  puts $out "clock_slew_ps 20"
  puts $out "register_mean_insertion_ps [format %.2f $mean]"
  close $out
  puts "bank clock: mean register insertion [format %.2f $mean] ps at $corner"
}
