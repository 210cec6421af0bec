# Keep top wires off the banks below M6
source $::env(TOP_SCRIPTS)/top_plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clearance [ord::microns_to_dbu 0.1]

proc obstruct {layer x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# Find how deep the bank's signal pins reach in from its north edge
set master [[lindex [bank_insts] 0] getMaster]
set pin_depth 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_depth [expr {max($pin_depth, [$master getHeight] - [$box yMin])}]
    }
  }
}

# Obstruct M1 to M4 over each bank, and M5 between its supply straps below the pin strip
# M5 stays open on the banks' own straps, where the grid's vias to M6 land, and on the
# pins, which the top reaches on M5 from the channel.
foreach inst [bank_insts] {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    obstruct $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set straps {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        lappend straps [list [$rect xMin] [$rect xMax]]
      }
    }
  }
  set top_y [expr {[$box yMax] - $pin_depth - $clearance}]
  set x [$box xMin]
  foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap strap_x0 strap_x1
    obstruct M5 $x [$box yMin] [expr {$strap_x0 - $clearance}] $top_y
    set x [expr {max($x, $strap_x1 + $clearance)}]
  }
  obstruct M5 $x [$box yMin] [$box xMax] $top_y
}
puts "banks obstructed on M1 to M5, below a pin strip of [microns $pin_depth] um"

# Keep cells out of the channel where it passes the notch's corner above u_bank_4
# Every net of u_bank_4, the register port's and the drain port's nets east of the notch pass
# through the channel at the notch's corner, and u_bank_4's write port A pins end there. With
# repair buffers placed in it as well, global routing counted 2,687 nets across the edge of the
# 20 x 29 um area east of x = 360.8 um against 2,378 tracks (GRT-1285), with 587 cells inside.
set plan [top_plan]
lassign [dict get $plan notch] notch_x notch_y
set channel_y [expr {$::top_margin + [dict get $plan bank_h]}]
set keep_x0 [expr {$notch_x - 2.0}]
set keep_x1 [expr {$notch_x + 22.0}]
# The tap cells in the area stay: the blockage leaves a column of 0.1 um on each side of them.
set cuts {}
foreach inst [$block getInsts] {
  if {![string match TAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y [microns [$box yMin]]
  if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y >= $channel_y && $y < $notch_y} {
    lappend cuts [list [expr {$x0 - 0.1}] [expr {$x1 + 0.1}]]
  }
}
set x $keep_x0
foreach cut [lsort -real -index 0 -unique $cuts] {
  lassign $cut cut_x0 cut_x1
  if {$cut_x0 > $x} {
    create_blockage -region [list $x $channel_y $cut_x0 $notch_y]
  }
  set x [expr {max($x, $cut_x1)}]
}
if {$x < $keep_x1} {
  create_blockage -region [list $x $channel_y $keep_x1 $notch_y]
}
puts "channel kept free of cells from x [format %.1f $keep_x0] to [format %.1f $keep_x1] um,\
  y [format %.1f $channel_y] to [format %.1f $notch_y] um, beside [llength [lsort -unique $cuts]] tap columns"
