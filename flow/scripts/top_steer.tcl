# Registers that steer the banks, moved to the middle of their loads after global placement
# INJECT's settings fan out to all eight banks, and each bank's reset register drives one bank's
# reset pin. Global placement leaves them beside the register port or the reset synchronizer
# that writes them, up to 400 um from the banks they drive, which spent the elbow input and
# reset budgets in flat timing. Each goes to the free spot that is nearest to its farthest load;
# the detailed placement that follows makes it legal.

set ::top_steer_registers {u_registers.inject_column_* u_registers.inject_double u_core_reset.rst_bank_n*}
set ::top_steer_grid 2.16

# Bank pins behind a net, through buffers and inverters, as {x y} in dbu
# Only the bank pins count: the registers' other loads, their own enable logic and INJECT's read
# back, lie on paths with a whole cycle and no budget. The buffers and inverters on the way, such
# as the inverter that turns the scan flop's QN back into the register's value, go with the
# register; ::steer_cells collects them.
proc steer_loads {net depth} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {$depth < 16 && [regexp {^(BUF|INV)} [$master getName]]} {
      set reached [steer_outputs $inst [expr {$depth + 1}]]
      if {[llength $reached]} {
        lappend ::steer_cells $inst
        lappend points {*}$reached
      }
    }
  }
  return $points
}

proc steer_outputs {inst depth} {
  set points {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend points {*}[steer_loads [$output getNet] $depth]
    }
  }
  return $points
}

# Areas where no cell may go: the banks and the placement blockages
proc steer_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc steer_free {x y keepouts margin} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

proc steer_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $::top_steer_grid]
  set margin [ord::microns_to_dbu 1.0]
  set keepouts [steer_keepouts]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set steered 0
    foreach pattern $::top_steer_registers {
      if {[string match $pattern $name]} {
        set steered 1
      }
    }
    if {!$steered || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set ::steer_cells {}
    set points [steer_outputs $inst 0]
    if {![llength $points]} {
      error "steer: [$inst getName] drives no bank pin"
    }
    # Search the core on a grid for the free spot whose farthest load is nearest
    set best ""
    set best_reach 1e30
    for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax] - $step} {incr x $step} {
      for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax] - $step} {incr y $step} {
        set reach 0
        foreach point $points {
          lassign $point px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance > $reach} {
            set reach $distance
          }
        }
        if {$reach < $best_reach && [steer_free $x $y $keepouts $margin]} {
          set best [list $x $y]
          set best_reach $reach
        }
      }
    }
    lassign [$inst getLocation] old_x old_y
    lassign $best x y
    $inst setLocation $x $y
    foreach cell [lsort -unique $::steer_cells] {
      $cell setLocation $x $y
    }
    incr moved
    puts "steer: $name and [llength [lsort -unique $::steer_cells]] buffers or inverters to\
      ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]])\
      from ([format %.1f [ord::dbu_to_microns $old_x]], [format %.1f [ord::dbu_to_microns $old_y]]),\
      [llength $points] bank pins, farthest [format %.1f [ord::dbu_to_microns $best_reach]] um"
  }
  if {$moved == 0} {
    error "steer: no register matches $::top_steer_registers"
  }
}

steer_registers
