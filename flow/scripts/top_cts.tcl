# Port budgets and repair on the built tree
# The budgets count from the tree's mean arrival at the port registers, so read the
# constraints again once the tree exists, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the bank's insertion delay from its slow view, at a clock slew of 20 ps
set view [open $::env(BANK_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)} $text - values]} {
  error "no max_clock_tree_path in $::env(BANK_SLOW_LIB)"
}
set bank_insertion [lindex [split $values ,] 3]

# Delay each early bank clock pin until the bank's registers meet the top's mean arrival
# The tree builder gives the bank clock pins a tree of their own, which lands them up to 80 ps
# apart. Late pins are left as built, since the top's write paths into the banks gain from them.
set derate_late 1.05
set target [expr {[mean_clock_arrival clk_core slow] - $bank_insertion}]
puts "top clock: bank insertion [format %.1f $bank_insertion] ps, bank pin target [format %.1f $target] ps"
foreach inst [get_cells -filter "ref_name == ofb_bank" *] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk_core]
  set added 0
  while {$added < 8} {
    set arrival [expr {[get_property $pin arrival_max_rise] / $derate_late}]
    if {$arrival > $target - 12} {
      break
    }
    set box [[[[ord::get_db_block] findInst $name] findITerm clk_core] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]] \
      -buffer_name clkbuf_bank -net_name clknet_bank
    estimate_parasitics -placement
    incr added
  }
  puts "top clock: $name pin at [format %.1f $arrival] ps after $added delay buffers"
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
