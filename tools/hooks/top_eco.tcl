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

# Repair hold into the core clock's input ports against a 40 ps earlier arrival
# Flat timing takes the ports' mean clock arrival over the banks' registers as well. The banks'
# RVT trees take 0.55 of their SS insertion at FF against about 0.72 for the top's SLVT tree, so
# at FF the banks' registers run ahead of the top's and that mean comes earlier than this
# top-level reading: 9.4 ps on the layout of d28a479, and enough on the layouts of ec5fa7e that
# the arrival port registers missed hold by 17.1 ps in flat timing with a margin of 10 ps; with
# 30 ps, flat timing still read arr_b_queue[7] at -0.0 ps at FF. Only this session sees the
# earlier arrival, and the written constraints keep their minimum delay of 0.
set input_hold_margin 40
set core_inputs [get_ports {arr_a_valid arr_a_fault arr_a_data* arr_a_queue* arr_a_offset* arr_a_bytes* arr_a_end
                             arr_b_valid arr_b_fault arr_b_data* arr_b_queue* arr_b_offset* arr_b_bytes* arr_b_end
                             drn_ready res_valid res_queue*}]
for {set bit 0} {$bit < 47} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$input_hold_margin}] $core_inputs
puts "input hold margin: [llength $core_inputs] core clock inputs at -$input_hold_margin ps"

# Bound the paths at the bank pins by the port budgets that flat timing counts
# The limits count the clock tree's arrivals, so they are set on the routed wires; without them
# the top's mean arrival read 287.3 ps against 510.7 ps.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_budgets.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_budgets.spef
}
source $::env(TOP_SCRIPTS)/top_budgets.tcl

# Free the rows of fillers, repair and route in rounds, then fill again
# The setup margin covers flat timing, which read the drain port's input path 7 ps slower than
# this reading (-2.7 ps against +4.2 ps, layout of 4f2ad74).
# A second repair reads the constraints alone: the first ends short on the limits and leaves
# paths that only the constraints bound (the register file's counters at -5.6 ps in flat timing,
# layout of f227dc1).
remove_fillers
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
budget_limits_reset
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Give spare slack back by threshold voltage alone
# The repair leaves the top's SLVT share over the limit of 35% (36.2% on 4f2ad74, 37.4% after
# the budgets of e4d68ee). SLVT cells take their LVT twins, which have the same footprint and
# pins, so no wire changes, the cells with most setup slack first, until the share is 30%. A
# cell is swapped only while its outputs keep 150 ps of setup slack, read again before each
# swap, so a path never loses more than one cell's step below that. Cells of a clock network
# stay, since some also time data and a swap there moved the reference clock of the port
# budgets by 20 ps. The swaps read the repaired layout's extracted parasitics at both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
set placed_before [lmap inst [[ord::get_db_block] getInsts] { list [[$inst getMaster] getWidth] [$inst getLocation] }]
set setup_before [worst_slack -max]
set slvt_target 0.30
set slack_floor 150

proc output_slack {cell} {
  set slack ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return ""
    }
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack ne "" && $slack >= 1e6} {
    return ""
  }
  return $slack
}

# Count the logic cells and rank the SLVT ones that have an LVT twin
set logic_cells 0
set slvt_cells 0
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt] || [regexp {^(DECAP|FILLER|TAP)} $base]} {
    continue
  }
  incr logic_cells
  if {$vt ne "SL"} {
    continue
  }
  incr slvt_cells
  if {[regexp {x1p|xp} $base]} {
    continue
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  set slack [output_slack $cell]
  if {[llength $twin] > 0 && $slack ne "" && $slack >= $slack_floor} {
    lappend candidates [list $slack $cell [lindex $twin 0]]
  }
}
set slvt_limit [expr {int($slvt_target * $logic_cells)}]
puts "threshold recovery: $slvt_cells SLVT of $logic_cells cells, [llength $candidates] with $slack_floor ps of slack"

# Swap the cells with most slack first
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt_cells - $swapped <= $slvt_limit} {
    break
  }
  lassign $candidate - cell twin
  set slack [output_slack $cell]
  if {$slack eq "" || $slack < $slack_floor} {
    continue
  }
  replace_cell $cell $twin
  incr swapped
}
set setup_after [worst_slack -max]
puts "threshold recovery: $swapped SLVT cells to LVT, SLVT share [format %.1f [expr {100.0 * ($slvt_cells - $swapped) / $logic_cells}]]%, worst setup slack [format %.1f $setup_before] ps before, [format %.1f $setup_after] ps after"
if {[lmap inst [[ord::get_db_block] getInsts] { list [[$inst getMaster] getWidth] [$inst getLocation] }] ne $placed_before} {
  error "threshold recovery moved a cell, changed its width or the cell count"
}
if {$setup_after < $setup_before - 0.5} {
  error "threshold recovery lowered the worst setup slack"
}
report_worst_slack -min -digits 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
