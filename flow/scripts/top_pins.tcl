# Top pin plan
source $::env(TOP_SCRIPTS)/top_plan.tcl

set plan [top_plan]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [dict get $plan notch] notch_x notch_y

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

proc layer_pitch {name} {
  microns [[[ord::get_db_tech] findLayer $name] getPitch]
}

proc layer_offset {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  microns [lindex $origins 0]
}

# Snap a coordinate to the nearest track of a layer
proc on_track {value layer} {
  set pitch [layer_pitch $layer]
  set offset [layer_offset $layer]
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Spread pins along one inner edge of the notch, from near its corner outward
# Pins stop one spacing short of the notch, since the notch is obstructed on every layer, and
# start a few microns from the corner, where the routing grid's cells are half in the notch.
proc place_notch_pins {names edge layer corner_x corner_y length} {
  set count [llength $names]
  set pitch [layer_pitch $layer]
  set start 5.0
  set step [expr {max(2 * $pitch, min(1.0, ($length - $start) / ($count + 1)))}]
  set depth 0.5
  set clearance [expr {2 * $pitch}]
  set index 1
  foreach name $names {
    set along [expr {$start + $index * $step}]
    if {$edge eq "west"} {
      set x [expr {$corner_x - $clearance - $depth / 2}]
      set y [on_track [expr {$corner_y + $along}] $layer]
      set size [list $depth [expr {$pitch / 2}]]
    } else {
      set x [on_track [expr {$corner_x + $along}] $layer]
      set y [expr {$corner_y - $clearance - $depth / 2}]
      set size [list [expr {$pitch / 2}] $depth]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# Put the drain port on the notch's inner edges
# Data runs up the west inner edge, the control and queue fields along the south inner edge.
set drain_data [port_names {drn_data*}]
set drain_control [lsearch -all -inline -not -glob [port_names {drn_*}] {drn_data*}]
set west_length [expr {[dict get $plan die_h] - $notch_y - $::top_margin}]
set south_length [expr {[dict get $plan die_w] - $notch_x - $::top_margin}]
place_notch_pins $drain_data west M4 $notch_x $notch_y $west_length
place_notch_pins $drain_control south M5 $notch_x $notch_y $south_length

# Size a window on an edge for a number of pins on two layers
proc window_length {count layers} {
  set per_um 0.0
  foreach layer $layers {
    set per_um [expr {$per_um + 1.0 / (2 * [layer_pitch $layer])}]
  }
  expr {1.5 * $count / $per_um}
}

# Put each arrival port on the west edge beside its half of the arrival column, A north of B
lassign [dict get $plan column_a] - a_y0 - a_y1
lassign [dict get $plan column_b] - b_y0 - b_y1
set_io_pin_constraint -pin_names [port_names {arr_a_*}] -region left:$a_y0-$a_y1
set_io_pin_constraint -pin_names [port_names {arr_b_*}] -region left:$b_y0-$b_y1

# Bring clk_core in on the south edge in the plain channel west of the elbow
lassign [dict get $plan elbow] elbow_x0
set clock_x [on_track [expr {$elbow_x0 - $::top_gap / 2}] M5]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.25] -pin_size {0.024 0.5}

# Put the resolve, register, reset and test ports on the south edge beside the clock
set south_ports [port_names {res_* reg_* clk_reg rst_* scan_* test_mode}]
set south_length [window_length [llength $south_ports] {M5 M7}]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$clock_x - $south_length / 2}]-[expr {$clock_x + $south_length / 2}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Fix every pin, so that the placement stage's own pin placement leaves them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
