# Bank outline from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Find the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sum cells and macros, and the growth of each flop into its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    dict set macro_heights [lindex [split [$inst getName] ./] 0] [ord::dbu_to_microns [$master getHeight]]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Stack the macros of each edge from the south
# The core is as tall as the taller column plus a strip along the north edge, where the pins
# turn from M5 onto the horizontal layers.
proc rows_of {height row_height} {
  expr {int(ceil($height / $row_height - 1e-6))}
}
set west_rows [expr {[rows_of [dict get $macro_heights u_data_0] $row_height] + [rows_of [dict get $macro_heights u_check] $row_height]}]
set east_rows [expr {[rows_of [dict get $macro_heights u_data_1] $row_height] + [rows_of [dict get $macro_heights u_link] $row_height]}]
set rows [expr {max($west_rows, $east_rows) + [rows_of $::env(BANK_NORTH_STRIP) $row_height]}]
set rows [expr {$rows + $rows % 2}]
set core_h [expr {$rows * $row_height}]

# Size the width for the starting utilization of cells, taps and macros
# The scan flops that the floorplan swaps in count already. Taps are an endcap at each row end
# and, in every other row, a tap every 50 um.
set target [expr {$::env(BANK_UTILIZATION) / 100.0}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set core_w [expr {($cell_area + $scan_growth + $macro_area) / ($target * $core_h)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * (2 + $core_w / 100.0)}]
  set core_w [expr {($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / ($target * $core_h)}]
}
set core_w [expr {ceil($core_w / $site_width - 1e-6) * $site_width}]

# Widen the die to an odd number of half M5 pitches
# Its pins then stay on the M5 tracks of the top when the bank is mirrored about the vertical axis.
set margin $::env(BANK_CORE_MARGIN)
set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set die_w [expr {$core_w + 2 * $margin}]
set halves [expr {int(ceil($die_w / ($m5_pitch / 2) - 1e-6))}]
if {$halves % 2 == 0} {
  incr halves
}
set die_w [expr {$halves * $m5_pitch / 2}]
set die_h [expr {$core_h + 2 * $margin}]

# Keep the outline of the RTL freeze, and report the derived one beside it
# The top's floorplan and the bank's die area goal rest on the frozen outline, while the
# derivation moves with every netlist (82.392 um wide for the RTL of 2735260).
if {[info exists ::env(BANK_FROZEN_OUTLINE)]} {
  puts "bank outline: derived die [format %.3f $die_w] x [format %.3f $die_h] um"
  lassign $::env(BANK_FROZEN_OUTLINE) die_w frozen_h
  if {abs($frozen_h - $die_h) > 1e-3} {
    error "bank outline: the frozen height $frozen_h differs from the derived $die_h"
  }
  set core_w [expr {floor(($die_w - 2 * $margin) / $site_width + 1e-6) * $site_width}]
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
puts "bank outline: cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2,\
  macros [format %.1f $macro_area] um2, taps about [format %.0f $taps]"
puts "bank outline: core [format %.3f $core_w] x [format %.3f $core_h] um ($rows rows), die $::env(DIE_AREA)"
