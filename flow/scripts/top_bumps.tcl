# Bump feed points of the grid for sign-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
source $::env(TOP_SCRIPTS)/top_plan.tcl

# Bumps of each rail on a square pitch, the two rails staggered by half of it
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

set output [open $::env(TOP_BUMPS) w]
puts $output "# Bump feed points of ofb_top on M9, written by flow/scripts/top_bumps.tcl from the floorplan"
puts $output "\[power\]"
set bumps {}
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set straps [m9_straps $net]
  set entries {}
  set count 0
  for {set y [expr {$bump_pitch / 2 + $shift * $bump_pitch}]} {$y < $die_h - $pad_half} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch / 2 + $shift * $bump_pitch}]} {$x < $die_w - $pad_half} {set x [expr {$x + $bump_pitch}]} {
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
