# Timing report of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BANK_STAGE).odb $::env(BANK_STAGE).sdc
if {$::env(BANK_STAGE) ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# Time the final layout on its extracted wires, the others on estimates from the placement
if {$::env(BANK_STAGE) eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

# Write the figures of both corners
set report [open $::env(BANK_REPORT) w]
foreach corner {slow fast} {
  puts $report "corner $corner"
  puts $report "setup_wns_ps [format %.1f [worst_slack -corner $corner -max]]"
  puts $report "setup_tns_ps [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $report "hold_wns_ps [format %.1f [worst_slack -corner $corner -min]]"
}

# Write the least setup slack of the port paths, which the budgets leave inside the bank
foreach {name path} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
  set worst [lindex [find_timing_paths {*}$path -corner slow -path_delay max] 0]
  puts $report "${name}_setup_ps [format %.1f [get_property $worst slack]]"
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
puts $report "cells $cells"
close $report

# Append the worst paths at the slow corner
set paths [open $::env(BANK_REPORT) a]
puts $paths "\nworst setup endpoints at the slow corner"
close $paths
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(BANK_REPORT)
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(BANK_REPORT)
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $::env(BANK_REPORT)
