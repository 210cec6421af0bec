# Bump feed points of the grid for sign-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
source $::env(TOP_SCRIPTS)/top_plan.tcl

# Bumps in rows along the bank midlines, where the static drop analysis takes each bank's
# current, and at the same pitch between them; along a row the two rails alternate 21.6 um
# apart, each rail at 43.2 um, placed 10.8 um either side of the middle of a bank.
set bump_pitch 43.2
set pad_half 8.0
set point_offsets {-6.0 0.0 6.0}

set block [ord::get_db_block]
set plan [top_plan]
lassign [dict get $plan notch] notch_x notch_y
set die_w [dict get $plan die_w]
set die_h [dict get $plan die_h]

# Collect the M9 straps of a net as {x_centre y_min y_max}
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $straps
}

# Feed points on every strap of the net under a pad
proc pad_points {straps x y half offsets} {
  set points {}
  foreach strap $straps {
    lassign $strap strap_x y_min y_max
    if {abs($strap_x - $x) > $half} {
      continue
    }
    foreach offset $offsets {
      set point_y [expr {$y + $offset}]
      if {$point_y >= $y_min && $point_y <= $y_max} {
        lappend points [list $strap_x $point_y]
      }
    }
  }
  return $points
}

# Rows: a quarter of the distance between the two bank midlines
set midlines {}
foreach inst [bank_insts] {
  set box [$inst getBBox]
  lappend midlines [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set midlines [lsort -unique -real $midlines]
set row_pitch [expr {([lindex $midlines end] - [lindex $midlines 0]) / 4}]
set rows {}
set first [expr {[lindex $midlines 0] - $row_pitch * floor(([lindex $midlines 0] - $pad_half) / $row_pitch)}]
for {set y $first} {$y < $die_h - $pad_half} {set y [expr {$y + $row_pitch}]} {
  lappend rows $y
}
# Columns: anchored on the middle bank of the south row
set anchor_box [[lindex [bank_insts] 2] getBBox]
set anchor_x [microns [expr {([$anchor_box xMin] + [$anchor_box xMax]) / 2}]]

set output [open $::env(TOP_BUMPS) w]
puts $output "# Bump feed points of ofb_top on M9, written by flow/scripts/top_bumps.tcl from the floorplan"
puts $output "\[power\]"
set bumps {}
foreach {net side} {VDD -1 VSS 1} {
  set straps [m9_straps $net]
  set entries {}
  set count 0
  set x_first [expr {fmod($anchor_x + $side * $bump_pitch / 4, $bump_pitch)}]
  if {$x_first < $pad_half} {
    set x_first [expr {$x_first + $bump_pitch}]
  }
  foreach y $rows {
    for {set x $x_first} {$x < $die_w - $pad_half} {set x [expr {$x + $bump_pitch}]} {
      if {$x > $notch_x - $pad_half && $y > $notch_y - $pad_half} {
        continue
      }
      set points [pad_points $straps $x $y $pad_half $point_offsets]
      if {[llength $points] == 0} {
        continue
      }
      incr count
      foreach point $points {
        lassign $point point_x point_y
        lappend entries [format {["M9", %.3f, %.3f]} $point_x $point_y]
      }
    }
  }
  puts $output "sources.$net = \[[join $entries {, }]\]"
  lappend bumps "$net $count bumps, [llength $entries] points"
}
close $output
puts "bumps: [join $bumps {; }]"
