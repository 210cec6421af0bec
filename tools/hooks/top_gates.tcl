# Clock the drain output's buffer clock gates through a delay buffer on each clock leaf, and
# repair again within the bank port budgets
# drn_ready arrives 370 ps after the top's mean register arrival and reaches each buffer gate's
# enable through five cells, while the gates stand high in the tree. On the layout of 9d62527 the
# gates' clocks arrived at 405 to 437 ps against a mean of about 590 ps, and the repair on the
# routed top ended with five enables at -20.6 to -2.7 ps. A buffer before the gates' clock pins
# moves them and the buffer entries behind them later: there the entries' outputs had 300 ps of
# setup slack and their data inputs 30 ps of hold at FF, and their scan links stay among entries
# that move together. The buffers go in before the constraints are read, since the port delays
# count from the register nearest the mean arrival, which may be one of those entries.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
remove_fillers

set block [ord::get_db_block]
set gate_leaves [dict create]
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^u_drain_output\.g_buffer\\\[[0-9]+\\\]\.u_gate\.u_icg$} $inst]} {
    continue
  }
  set clock_pin [[$block findInst $inst] findITerm CLK]
  dict lappend gate_leaves [[$clock_pin getNet] getName] $inst
}
if {[dict size $gate_leaves] == 0} {
  error "no clock gate of the drain output's buffer found"
}
dict for {net gates} $gate_leaves {
  set box [[$block findInst [lindex $gates 0]] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [lmap gate $gates { get_pins $gate/CLK }] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name clkbuf_gate -net_name clknet_gate
  puts "gate clocks: [llength $gates] gates of $net behind a buffer"
}
detailed_placement

# Read the constraints as the repair on the routed top does, and repair again
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set_signoff_aim -off
set core_inputs [get_ports {arr_a_valid arr_a_fault arr_a_data* arr_a_queue* arr_a_offset* arr_a_bytes* arr_a_end
                             arr_b_valid arr_b_fault arr_b_data* arr_b_queue* arr_b_offset* arr_b_bytes* arr_b_end
                             drn_ready res_valid res_queue*}]
for {set bit 0} {$bit < 47} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival clk_core] -min -40 $core_inputs

# Route the new clock nets in a first repair
estimate_parasitics -placement
report_checks -corner slow -path_delay max -to [get_pins u_drain_output.g_buffer*.u_gate.u_icg/ENA] \
  -group_path_count 8 -endpoint_path_count 1 -digits 1 -format end
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Read the constraints again on the extracted wires
# The port delays count from the register nearest the mean arrival, which the constraints
# choose when they are read. Chosen before any parasitics, it ran 23 ps ahead of the register
# that sign-off chose on the layout of 7963445, and sign-off read arr_a_data[244] at -0.5 ps
# where this stage had read it with 23 ps to spare.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_gates.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_gates.spef
}
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set core_reference [at_mean_arrival clk_core]
puts "gate clocks: port delays from [get_full_name [lindex $core_reference 3]]"
set_input_delay {*}$core_reference -min -40 $core_inputs

# Repair setup from the core clock's inputs against a 5 ps later arrival
# Sign-off's extraction read the input paths about 1 ps slower than this stage's.
set_input_delay {*}$core_reference -max [expr {410 + 5}] [get_ports {arr_a_valid arr_a_fault arr_a_data* arr_a_queue*
  arr_a_offset* arr_a_bytes* arr_a_end arr_b_valid arr_b_fault arr_b_data* arr_b_queue* arr_b_offset* arr_b_bytes* arr_b_end}]
set_input_delay {*}$core_reference -max [expr {370 + 5}] [get_ports drn_ready]
set_input_delay {*}$core_reference -max [expr {500 + 5}] [get_ports {res_valid res_queue*}]

# Repair again within the bank port budgets
# The repair before this stage takes its budget limits back for a last pass on the constraints
# alone, and flat timing of the layout of 27d5cb4 then read five budget groups over their
# maximum (u_bank_7's elbow inputs 46.9 ps over, its write inputs 14.3 ps, u_bank_3's 8.2 ps).
source $::env(TOP_SCRIPTS)/top_budgets.tcl
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
budget_limits_reset
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_gates.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_gates.spef
}
report_checks -corner slow -path_delay max -to [get_pins u_drain_output.g_buffer*.u_gate.u_icg/ENA] \
  -group_path_count 8 -endpoint_path_count 1 -digits 1 -format end
puts "gate clocks: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
