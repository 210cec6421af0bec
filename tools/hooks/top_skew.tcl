# Clock the launch registers of the banks' longest input paths earlier, and repair again within
# the bank port budgets
# The INJECT column registers and the write registers drive every bank, and flat timing of the
# layout of 59b4ca9 read four budget groups over their maximum at SS on their paths: u_bank_7's
# elbow inputs 666.3 ps of 620 (ij_column_0[1], 690 um round the west column) and the write inputs
# of u_bank_7, u_bank_3 and u_bank_4 up to 712.1 ps of 700. The tree clocked those registers
# late: the INJECT registers at 594 ps and the write registers, behind their clock gates, at 629
# to 660 ps, against a mean register arrival of 572 ps, while their data inputs had 323 ps and
# 237 ps of setup slack and their outputs feed only the banks, the register read-back and the
# scan chains. So the INJECT registers and the write registers' ungated valid flops get a clock
# buffer of their own, driven from the tree three levels above their leaves, and each write
# register's gated tree drops the level above its leaves. The repairs that follow route the
# changed clock nets and mend hold where the earlier launch shortened it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
remove_fillers

set block [ord::get_db_block]

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "skew: net [$net getName] has no driver"
}

proc skew_input_net {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    error "skew: [$inst getName] has no input net"
  }
  return $net
}

# The ungated registers: one new clock buffer for each tree net three levels above their leaves
set early_levels 3
set early {}
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {[regexp {^u_registers\.inject_(column_[01]\\\[[0-9]\\\]|double)\$_DFFE_PP_$} $name] ||
      [regexp {^u_write_register_[ab]\.valid\$_DFF_P_$} $name]} {
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < $early_levels} {incr level} {
      set net [skew_input_net [skew_driver $net]]
    }
    dict lappend early [$net getName] $inst
  }
}
set early_count [llength [concat {*}[dict values $early]]]
if {$early_count != 21} {
  error "skew: expected 21 INJECT and valid registers, found $early_count"
}
set early_buffers {}
dict for {net insts} $early {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect [$block findNet $net]
  }
  set count [llength $insts]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  lappend early_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
    -load_pins [lmap inst $insts { get_pins [$inst getName]/CLK }] -location $location \
    -buffer_name clkbuf_early -net_name clknet_early]
  puts "skew: $count registers on a clock buffer from $net at $location"
}

# The gated write registers: each leaf of the gate's tree is driven from the level above its own
set dropped {}
foreach side {a b} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "u_write_register_${side}.*_DFF_P_" [$inst getName]]} {
      set driver [skew_driver [[$inst findITerm CLK] getNet]]
      if {[string match "clkbuf_leaf_*" [$driver getName]] && ![string match "*_clk_core" [$driver getName]]} {
        dict set leaves [$driver getName] 1
      }
    }
  }
  foreach leaf [dict keys $leaves] {
    set leaf [$block findInst $leaf]
    set above [skew_driver [skew_input_net $leaf]]
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect [skew_input_net $above]
    dict set dropped [$above getName] 1
  }
  puts "skew: write register $side, [dict size $leaves] leaves of its gate's tree moved up a level"
}
foreach name [dict keys $dropped] {
  set inst [$block findInst $name]
  set out [[$inst findITerm Y] getNet]
  if {[llength [$out getITerms]] != 1} {
    error "skew: $name still drives [expr {[llength [$out getITerms]] - 1}] pins"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
puts "skew: [dict size $dropped] clock buffers without loads removed"
detailed_placement

# Read the constraints as the clock gate stage does, and route the changed clock nets in a first
# repair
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
estimate_parasitics -placement
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Read the constraints again on the extracted wires, since the register nearest the mean arrival,
# from which the port delays count, may have moved
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_skew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_skew.spef
}
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set core_reference [at_mean_arrival clk_core]
puts "skew: port delays from [get_full_name [lindex $core_reference 3]]"
set_input_delay {*}$core_reference -min -40 $core_inputs
foreach pattern {u_registers.inject_column_0* u_write_register_a.data* u_write_register_b.data*} {
  set arrivals [lsort -real [lmap pin [get_pins $pattern/CLK] { get_property $pin arrival_max_rise }]]
  puts "skew: clock of $pattern at [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps"
}

# Repair setup from the core clock's inputs against a 5 ps later arrival, as the clock gate stage
set_input_delay {*}$core_reference -max [expr {410 + 5}] [get_ports {arr_a_valid arr_a_fault arr_a_data* arr_a_queue*
  arr_a_offset* arr_a_bytes* arr_a_end arr_b_valid arr_b_fault arr_b_data* arr_b_queue* arr_b_offset* arr_b_bytes* arr_b_end}]
set_input_delay {*}$core_reference -max [expr {370 + 5}] [get_ports drn_ready]
set_input_delay {*}$core_reference -max [expr {500 + 5}] [get_ports {res_valid res_queue*}]

# Repair within the bank port budgets, then on the constraints alone
source $::env(TOP_SCRIPTS)/top_budgets.tcl
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
budget_limits_reset
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The drain output's buffer entries at the ends of scan chains: one new clock buffer for each tree
# net two levels above their leaves
# A register that takes a scan input or drives a scan output is a port register, and sign-off
# holds each port register's clock within 5% of the period (45.7 ps) of their mean arrival at
# every corner. The clock gate stage's delay buffers put the drain output's buffer gates late, and
# sign-off of the layout of ca7b26b read two such entries of g_buffer[0] at 614.1 ps at SS
# against a mean of 563.5 ps (50.6 ps). On the same layout of 66efa68 the layout tool read the
# four entries there at 655 to 669 ps against a mean of 616 ps, and the tree nets two levels above
# their leaves at 574 to 581 ps.
# The entries' data inputs have over 400 ps of setup slack. They move after the repairs, which
# then run as without them; a last repair routes the new clock nets and mends the hold that the
# entries' earlier launch takes from the scan links and the drain output register.
set entry_levels 2
set entry_names {}
foreach pin [concat [get_fanout -from [get_ports scan_in*] -endpoints_only] \
               [get_fanin -to [get_ports scan_out*] -startpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^u_drain_output\.g_buffer\[[0-9]+\]\.entry\[[0-9]+\]\$_DFF_P_$} $name]} {
    dict set entry_names $name 1
  }
}
set entries {}
foreach name [lsort [dict keys $entry_names]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "skew: scan end $name not found in the database"
  }
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < $entry_levels} {incr level} {
    set net [skew_input_net [skew_driver $net]]
  }
  dict lappend entries [$net getName] $inst
}
set entry_count [llength [concat {*}[dict values $entries]]]
if {$entry_count != 4} {
  error "skew: expected 4 drain output buffer entries at scan chain ends, found $entry_count"
}
dict for {net insts} $entries {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect [$block findNet $net]
  }
  set count [llength $insts]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap inst $insts { get_pins [$inst getName]/CLK }] \
    -location $location -buffer_name clkbuf_entry -net_name clknet_entry
  puts "skew: [lmap inst $insts { $inst getName }] on a clock buffer from $net at $location"
}
detailed_placement
# Route the new clock nets, and mend the hold that the entries' earlier launch takes
repair_routed_timing -setup_margin 8 -hold_margin 3 -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_skew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_skew.spef
}
foreach inst [concat {*}[dict values $entries]] {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  puts "skew: clock of [$inst getName] at [format %.1f $arrival] ps"
}
puts "skew: clock of the port delays' register at\
  [format %.1f [get_property [lindex $core_reference 3] arrival_max_rise]] ps"
puts "skew: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[check_wiring] != 0} {
  error "skew: wiring faults after the repairs"
}

write_db $::env(RESULTS_DIR)/5_route.odb
