# Bank placement and module regions
source $::env(TOP_SCRIPTS)/top_plan.tcl

set plan [top_plan]
set block [ord::get_db_block]

# Place the banks in their rows, pins up
foreach entry [dict get $plan banks] {
  lassign $entry inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Fence a side's cells into a region for global placement
# Regions close their rows to all other cells, so each keeps a strip free along the pins for
# the port buffers. The placement hook removes them after global placement, so that repair and
# legalization may use every row.
proc fence {name boxes members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells"
}

set members {arrival_a {} arrival_b {} elbow {} rest {}}
dict for {inst side} [cell_sides] {
  dict lappend members $side $inst
}
set strip $::top_pin_strip

# Put the arrival stages' registers in the west column, port A in its north half
# Their logic stays free, since the lookup logic mixes the skid buffers' state into the
# context table's decisions and would otherwise cross the die more than once.
proc registers_of {insts} {
  set registers {}
  foreach inst $insts {
    if {[string first . [$inst getName]] >= 0} {
      lappend registers $inst
    }
  }
  return $registers
}
lassign [dict get $plan column_a] x0 y0 x1 y1
fence arrival_a [list [list [expr {$x0 + $strip}] $y0 $x1 $y1]] [registers_of [dict get $members arrival_a]]
lassign [dict get $plan column_b] x0 y0 x1 y1
fence arrival_b [list [list [expr {$x0 + $strip}] $y0 $x1 $y1]] [registers_of [dict get $members arrival_b]]

# Put each bank's write channel in the half of the channel along its pins
lassign [dict get $plan central] - central_y0 - central_y1
lassign [dict get $plan north] - north_y0 - north_y1
set index 0
foreach entry [dict get $plan banks] {
  lassign $entry inst x
  set x1 [expr {$x + [dict get $plan bank_w]}]
  if {$index < 5} {
    set box [list $x $central_y0 $x1 [expr {($central_y0 + $central_y1) / 2}]]
  } else {
    set box [list $x $north_y0 $x1 [expr {($north_y0 + $north_y1) / 2}]]
  }
  set registers {}
  foreach cell [$block getInsts] {
    if {[in_modules [$cell getName] u_write_channel_$index]} {
      lappend registers $cell
    }
  }
  fence write_channel_$index [list $box] $registers
  incr index
}

# Put port A's write command data registers in the south half of its column
# Each data bit drives all eight banks, and a net's length hardly changes where its driver
# stands inside the span of its sinks, so global placement left each bit by its skid buffer
# entry. A bit at the column's north end then reached u_bank_4 over about 580 um and missed
# setup at sign-off by 2.9 ps (layout of be10171). In the column's south half each bit is at
# most 88 um from the central channel and still reaches the north row by the north channel.
# Port B's bits already stand on the way from their column to both rows.
lassign [dict get $plan column_a] x0 y0 x1 y1
set registers {}
foreach cell [$block getInsts] {
  if {[string match {u_write_register_a.data*} [$cell getName]]} {
    lappend registers $cell
  }
}
fence write_data_a [list [list [expr {$x0 + $strip}] $y0 $x1 [expr {($y0 + $y1) / 2}]]] $registers

# Put the elbow block between the north row and the notch
lassign [dict get $plan elbow] x0 y0 x1 y1
fence elbow [list [list $x0 $y0 [expr {$x1 - $strip}] $y1]] [dict get $members elbow]
