# SRAM clocks and timing repair on the built tree
set block [ord::get_db_block]

# Find the leaf buffers of the register tree
# Leaves are found from the clock port through the tree's buffers and inverters, never through a
# clock gate, so that no SRAM lands on a gated branch.
set leaves {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[string match SDFH* $cell]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}

# Give each SRAM clock pin a leaf buffer of its own, beside the nearest leaf of the tree
# The new buffer hangs on the same net as that leaf, so the SRAM is clocked with the registers
# around it. An SRAM clock pin loads 25 fF, which would slow a shared leaf net too much.
foreach item $::bank_sram_clocks {
  lassign $item iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} {
      $iterm connect [$input getNet]
    }
  }
  set sram [[$iterm getInst] getName]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $sram/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts "bank clock: $sram on a buffer of its own beside [$nearest getName],\
    [format %.1f [ord::dbu_to_microns $nearest_distance]] um away"
}

# Read the budgets again against the tree's mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
