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

# Give the cells from each output port back to its register their LVT twins
# The top times its paths from the bank on the bank's timing views, and several of them are
# critical at the top (the allocator's rows, the drain's link entries). With RVT registers,
# inverters and port buffers on al_row_* and rt_link_* the views of 2735260 gave 333 ps from
# the clock pin where those of c5e7840, whose repair had chosen LVT, gave 292 ps, and the top's
# layout then overflowed global routing. The twins share footprint and pins, so no wire moves.
proc lvt_twin {cell} {
  if {[regexp {^(.*)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} {
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $twin] > 0} {
      replace_cell $cell [lindex $twin 0]
      return 1
    }
  }
  return 0
}

set swapped 0
foreach port [get_ports -filter "direction == output" *] {
  set net [get_nets -of_objects $port]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    incr swapped [lvt_twin $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set net [get_nets -of_objects $inputs]
  }
}
puts "output paths: $swapped RVT cells take their LVT twins"
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
