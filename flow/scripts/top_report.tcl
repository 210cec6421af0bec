# Timing report of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
if {$::env(TOP_STAGE) ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# Extract the routed stages, estimate the others
if {$::env(TOP_STAGE) in {5_route 6_final}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE)_report.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TOP_STAGE)_report.spef
  }
} else {
  estimate_parasitics -placement
}

set report [open $::env(TOP_REPORT) w]
foreach corner {slow fast} {
  puts $report "corner $corner"
  puts $report "setup_wns_ps [format %.1f [worst_slack -corner $corner -max]]"
  puts $report "setup_tns_ps [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $report "hold_wns_ps [format %.1f [worst_slack -corner $corner -min]]"
}
close $report

# Append the worst paths at the slow corner
set paths [open $::env(TOP_REPORT) a]
puts $paths "\nworst setup endpoints at the slow corner"
close $paths
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(TOP_REPORT)
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(TOP_REPORT)
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $::env(TOP_REPORT)
