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
