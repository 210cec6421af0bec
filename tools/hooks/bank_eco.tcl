# Timing repair on the routed bank
# The repair reads the layout as sign-off does: the functional constraints, with scan_en held
# at 0, propagated clocks and parasitics extracted by the kit's rules, without the aim. The
# flow's aim read the write ports' input paths of the layout of 2735260 some 26 ps better than
# sign-off (+13.2 ps against -12.9 ps at wa_data[9]), where hold buffers stand on the path.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(BANK_FUNC_SDC)
set_propagated_clock [all_clocks]
set_signoff_aim -off

# Free the rows of fillers, repair and route in rounds, then fill again
# The setup margin covers the difference between this reading and sign-off's on the input paths.
remove_fillers
repair_routed_timing -setup_margin 5 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
