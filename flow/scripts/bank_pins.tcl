# Bank pins on the north edge
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M5]
set pitch [ord::dbu_to_microns [$layer getPitch]]
set offset [ord::dbu_to_microns [lindex [[$block findTrackGrid $layer] getGridX] 0]]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_y [expr {[ord::dbu_to_microns [$die yMax]] - 0.12}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Group the ports from west to east in the order of the top's channel
set groups [list \
  [port_names {wa_valid wa_row* wa_data* wa_link* wa_inject}] \
  [port_names {wb_valid wb_row* wb_data* wb_link* wb_inject}] \
  [port_names {ij_*}] \
  [port_names {rd_*}] \
  [port_names {clk_core rst_core_n scan_en scan_in* scan_out*}] \
  [port_names {al_* fr_*}] \
  [port_names {cr_* st_*}] \
  [port_names {rt_link_*}] \
  [port_names {rt_valid rt_bytes* rt_end rt_poison rt_data*}]]

# Check that every port has its group
set placed 0
foreach group $groups {
  incr placed [llength $group]
}
if {$placed != [llength [$block getBTerms]]} {
  error "bank pins: $placed of [llength [$block getBTerms]] ports are in a group"
}

# Spread the pins evenly over the core's width, with two spare tracks between groups
set first_track [expr {int(ceil(([ord::dbu_to_microns [$core xMin]] - $offset) / $pitch))}]
set last_track [expr {int(floor(([ord::dbu_to_microns [$core xMax]] - $offset) / $pitch))}]
set gaps [expr {2 * ([llength $groups] - 1)}]
set step [expr {double($last_track - $first_track - $gaps) / ($placed - 1)}]
if {$step < 1.0} {
  error "bank pins: $placed pins do not fit on [expr {$last_track - $first_track + 1}] tracks"
}
puts "bank pins: $placed pins on M5, one every [format %.2f $step] tracks"

set slot 0
set gap 0
foreach group $groups {
  foreach name $group {
    set track [expr {$first_track + $gap + int(round($slot * $step))}]
    set x [expr {$offset + $track * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size [list 0.024 0.24]
    incr slot
  }
  incr gap 2
}
