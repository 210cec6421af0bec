# Top outline from the bank abstract and the synthesized netlist
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(TOP_SCRIPTS)/top_plan.tcl

set side [cell_sides]

# Sum each side's cell area, every flop at the area of its scan twin
set db [ord::get_db]
set areas {arrival_a 0.0 arrival_b 0.0 elbow 0.0 rest 0.0}
set top_area 0.0
set top_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set top_area [expr {$top_area + $area}]
  incr top_cells
  set group rest
  if {[dict exists $side $inst]} {
    set group [dict get $side $inst]
  }
  dict set areas $group [expr {[dict get $areas $group] + $area}]
}

lassign [bank_size] bank_w bank_h
set arrival_area [expr {[dict get $areas arrival_a] + [dict get $areas arrival_b]}]
set outline [derive_outline $bank_w $bank_h $arrival_area [dict get $areas elbow] [dict get $areas rest]]

# Keep the outline of the RTL freeze, and report the derived one beside it
# The derivation moves with every netlist and with the split of the cells into regions, while
# the outline must stay fixed from the freeze on.
if {[info exists ::env(TOP_FROZEN_OUTLINE)]} {
  lassign $::env(TOP_FROZEN_OUTLINE) frozen_w frozen_h frozen_column
  dict set outline derived_die_w [dict get $outline die_w]
  dict set outline derived_die_h [dict get $outline die_h]
  dict set outline derived_column [dict get $outline column]
  dict set outline die_w $frozen_w
  dict set outline die_h $frozen_h
  dict set outline column $frozen_column
}
set die_w [dict get $outline die_w]
set die_h [dict get $outline die_h]

# Report the derivation
set report [open $::env(TOP_OUTLINE_REPORT) w]
puts $report "bank_um [format %.3f $bank_w] [format %.3f $bank_h]"
puts $report "top_cells $top_cells"
puts $report "top_cell_area_um2 [format %.1f $top_area]"
dict for {group area} $areas {
  puts $report "${group}_area_um2 [format %.1f $area]"
}
dict for {key value} $outline {
  puts $report "$key [format %.3f $value]"
}
close $report
puts "outline [format %.3f $die_w] x [format %.3f $die_h] um from bank $bank_w x $bank_h and $top_cells cells of [format %.0f $top_area] um2"

# Write the die, the L of the core and the arrival column for the floorplan step
# The die stays the full rectangle, so that the notch is inside it and blocked, and the
# core polygon leaves the notch without rows.
set die [list 0 0 $die_w 0 $die_w $die_h 0 $die_h]
set core [outline_polygon $die_w $die_h $::top_margin]
set settings [open $::env(TOP_OUTLINE_SETTINGS) w]
puts $settings "export DIE_AREA = [lmap value $die {format %.3f $value}]"
puts $settings "export CORE_AREA = [lmap value $core {format %.3f $value}]"
puts $settings "export TOP_COLUMN = [format %.3f [dict get $outline column]]"
close $settings
