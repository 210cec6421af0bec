# Top floorplan geometry

# Plan settings in um
set ::top_margin 2.16
set ::top_gap 4.32
set ::top_min_channel 27.0
set ::top_logic_utilization 0.5
set ::top_x_grid 0.432
set ::top_y_grid 2.16
set ::top_elbow_modules {u_control u_return u_drain_output}
set ::top_free_modules {u_return}
set ::top_arrival_modules {u_control.u_arrival_a u_control.u_arrival_b}
set ::top_lookup_registers {u_control.u_arrival_?.look_* u_control.u_arrival_?.g_entry*.entry_fields*
                             u_control.u_arrival_?.buffer_* u_control.u_arrival_?.read_select*
                             u_control.u_arrival_?.occupancy*}
set ::top_port_registers {port_* g_entry* write_select* data_select* in_* response_*}
set ::top_pin_strip 2.16

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc in_modules {name modules} {
  foreach module $modules {
    if {[string match "${module}\[./\]*" $name]} {
      return 1
    }
  }
  return 0
}

# Sort the top's cells into the arrival stages, the elbow and the rest
# Of the arrival stages, the port registers, the skid buffer's data and write side, the data
# selects and the responses stay at the west edge. The lookup registers, the skid buffer's
# fields, flags, read select and occupancy go with the elbow, because the context table's
# decisions advance the read select in the same cycle in which the fields that it selects
# reach the lookup registers. The return merge stays free, so that its OR trees form along
# the channels from the banks.
# Synthesis keeps module names on registers only, so every other cell takes the side of
# most of the cells that it shares nets with, pass by pass.
proc cell_sides {} {
  set side {}
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $::top_lookup_registers {string match $pattern $name}] 1] >= 0} {
      dict set side $inst elbow
    } elseif {[in_modules $name $::top_arrival_modules]} {
      set port [lindex [split $name .] 1]
      dict set side $inst rest
      foreach pattern $::top_port_registers {
        if {[string match "u_control.$port.$pattern" $name]} {
          dict set side $inst [string range $port 2 end]
        }
      }
    } elseif {[in_modules $name $::top_free_modules]} {
      dict set side $inst rest
    } elseif {[in_modules $name $::top_elbow_modules]} {
      dict set side $inst elbow
    } elseif {[string first . $name] >= 0} {
      dict set side $inst rest
    } else {
      lappend open $inst
    }
  }
  for {set pass 0} {$pass < 20 && [llength $open] > 0} {incr pass} {
    set still {}
    set found {}
    foreach inst $open {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $side $neighbour]} {
            dict incr votes [dict get $side $neighbour]
          }
        }
      }
      if {[dict size $votes] > 0} {
        dict set found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      } else {
        lappend still $inst
      }
    }
    set side [dict merge $side $found]
    set open $still
  }
  return $side
}

# Find the bank instances by master, ordered by their index
proc bank_insts {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ofb_bank"} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
  }
  if {[llength $banks] != 8} {
    error "expected 8 instances of ofb_bank, found [llength $banks]"
  }
  lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }
}

proc bank_size {} {
  set master [[lindex [bank_insts] 0] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Derive the outline from the bank size and the top's own cell areas
# The arrival stages fill a column along the west edge, less a strip for the port buffers. The
# elbow block fills the space between the north row and the notch, less a strip along the
# notch for the drain port's buffers, and the rest of the top's logic the central and north
# channels and the space east of u_bank_4. Channel height, column width and die width depend
# on each other, so iterate.
proc derive_outline {bank_w bank_h arrival_area elbow_area rest_area} {
  set m $::top_margin
  set g $::top_gap
  set u $::top_logic_utilization
  set strip $::top_pin_strip
  set channel $::top_min_channel
  for {set step 0} {$step < 10} {incr step} {
    set die_h [snap_up [expr {2 * ($m + $bank_h + $channel)}] [expr {2 * $::top_y_grid}]]
    set half_h [expr {$die_h / 2}]
    set column [snap_up [expr {$arrival_area / $u / ($die_h - 2 * $m) + $strip}] $::top_x_grid]
    set south_w [expr {2 * $m + $column + 5 * $bank_w + 4 * $g}]
    set elbow_x [expr {$m + $column + 3 * ($bank_w + $g)}]
    set elbow_w [expr {$elbow_area / $u / ($half_h - $m) + $strip}]
    set die_w [snap_up [expr {max($south_w, 1.5 * ($elbow_x + $elbow_w))}] [expr {3 * $::top_x_grid}]]
    set southeast_w [expr {max(0.0, $die_w - $south_w - $g)}]
    set channel_length [expr {($die_w - 2 * $m - $column) + ($elbow_x - $m - $column)}]
    set channel_area [expr {max(0.0, $rest_area / $u - $southeast_w * $bank_h)}]
    set channel [snap_up [expr {max($::top_min_channel, $channel_area / $channel_length)}] 0.54]
  }
  dict create die_w $die_w die_h $die_h channel $channel column $column \
    elbow_w [expr {2 * $die_w / 3 - $elbow_x}] southeast_w $southeast_w south_w $south_w
}

# Lay out the partitions and regions within the die
proc top_plan {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_w [microns [$die dx]]
  set die_h [microns [$die dy]]
  lassign [bank_size] bank_w bank_h
  set m $::top_margin
  set g $::top_gap
  set column $::env(TOP_COLUMN)
  set half_h [expr {$die_h / 2}]
  set notch_x [expr {2 * $die_w / 3}]

  set plan [dict create die_w $die_w die_h $die_h bank_w $bank_w bank_h $bank_h column $column]
  dict set plan notch [list $notch_x $half_h $die_w $die_h]

  # Place the south row below the central channel and the north row above it
  set banks {}
  set index 0
  foreach inst [bank_insts] {
    if {$index < 5} {
      set slot $index
      set y $m
    } else {
      set slot [expr {$index - 5}]
      set y $half_h
    }
    set x [snap_up [expr {$m + $column + $slot * ($bank_w + $g)}] $::top_x_grid]
    lappend banks [list $inst $x $y R0]
    incr index
  }
  dict set plan banks $banks

  # Regions of the top's own logic
  set south_east [expr {[lindex $banks 4 1] + $bank_w + $g}]
  set north_east [expr {[lindex $banks 7 1] + $bank_w + $g}]
  dict set plan column_a [list $m $half_h [expr {$m + $column}] [expr {$die_h - $m}]]
  dict set plan column_b [list $m $m [expr {$m + $column}] $half_h]
  dict set plan central [list [expr {$m + $column}] [expr {$m + $bank_h}] [expr {$die_w - $m}] $half_h]
  dict set plan north [list [expr {$m + $column}] [expr {$half_h + $bank_h}] $north_east [expr {$die_h - $m}]]
  dict set plan elbow [list $north_east $half_h $notch_x [expr {$die_h - $m}]]
  dict set plan southeast [list $south_east $m [expr {$die_w - $m}] $half_h]
  return $plan
}

# Core polygon of the L, counterclockwise from the origin
proc outline_polygon {die_w die_h inset} {
  set notch_x [expr {2 * $die_w / 3}]
  set half_h [expr {$die_h / 2}]
  set i $inset
  list $i $i [expr {$die_w - $i}] $i [expr {$die_w - $i}] [expr {$half_h - $i}] \
    [expr {$notch_x - $i}] [expr {$half_h - $i}] [expr {$notch_x - $i}] [expr {$die_h - $i}] \
    $i [expr {$die_h - $i}]
}
