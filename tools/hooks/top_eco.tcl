# Timing repair on the routed top
# The repair reads the layout as sign-off does: the functional constraints, with scan_en and
# test_mode held at 0, and parasitics extracted by the kit's rules, without the crosstalk
# terms of the aim, which read this top some 240 ps slower than sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set_signoff_aim -off

# Free the rows of fillers, repair and route in rounds, then fill again
remove_fillers
repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $::env(RCX_RULES)]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
