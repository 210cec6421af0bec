# Bank macros
set db [ord::get_db]

# Find the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set ::bank_row_height [ord::dbu_to_microns [$site getHeight]]
set ::bank_site_width [ord::dbu_to_microns [$site getWidth]]

# Stack macros against one edge of the core, from its south edge upwards
# Each goes where place_macro puts its M4 pins on tracks, and the next starts on the row above it.
proc stack_column {names side orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y [ord::dbu_to_microns [$core yMin]]
  foreach name $names {
    set inst ""
    foreach candidate [[ord::get_db_block] getInsts] {
      if {[[$candidate getMaster] isBlock] && [regexp "^${name}\[./\]" [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      error "bank macros: no macro under $name"
    }
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
      set x $x0
    } else {
      set x [expr {$x0 + floor(($x1 - $width - $x0) / $::bank_site_width + 1e-6) * $::bank_site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "bank macros: $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation"
    set top [ord::dbu_to_microns [$box yMax]]
    set y [expr {$y + ceil(($top - $y) / $::bank_row_height - 1e-6) * $::bank_row_height}]
  }
}

# Stack the west column, mirrored so that the pins face east into the logic
stack_column {u_data_0 u_check} west MY

# Stack the east column in R0, pins facing west
stack_column {u_data_1 u_link} east R0
