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

# The cell that holds the register's value, behind its D input through buffers and inverters
# An enabled register's multiplexer takes the register's own output back; left behind, it made a
# loop of some 600 um (INJECT's column 0 bit 5, -198.9 ps at the slow corner). The multiplexer and
# the buffers and inverters between it and the D input go with the register.
proc steer_feedback {inst} {
  # The register's output nets, and those behind buffers and inverters on them
  set own {}
  set open {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend open [$iterm getNet]
    }
  }
  while {[llength $open] && [llength $own] < 64} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend own $net
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $own} {
            lappend open [$output getNet]
          }
        }
      }
    }
  }
  set cells {}
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} {
      return {}
    }
    lappend cells $driver
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      # The first logic cell: it goes along only if it reads the register's own output
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] in $own} {
          return $cells
        }
      }
      return {}
    }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      set iterm "NULL"
    }
  }
  return {}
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
    lappend ::steer_cells {*}[steer_feedback $inst]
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
