# Interface path route lengths in the routed top

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORTS)
set slack_floor 0.0
if {[info exists ::env(FLAT_INTERFACE_SLACK_MIN)] && $::env(FLAT_INTERFACE_SLACK_MIN) ne ""} {
  set slack_floor $::env(FLAT_INTERFACE_SLACK_MIN)
}
set_thread_count 1

proc fail {message} {
  puts "FLAT INTERFACES FAIL $::corner $::mode: $message"
  exit 1
}

# Read the routed top
if {![file exists $::env(FLAT_TOP_ODB)]} {
  fail "no routed database $::env(FLAT_TOP_ODB)"
}
read_db $::env(FLAT_TOP_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Read the worst paths that the timing session found
set paths_file $report_dir/interface_paths.tsv
if {![file exists $paths_file]} {
  fail "no interface paths in $paths_file"
}
set in [open $paths_file]
gets $in
set rows {}
while {[gets $in line] >= 0} {
  if {$line ne ""} {
    lappend rows [split $line "\t"]
  }
}
close $in
if {[llength $rows] != 16} {
  fail "[llength $rows] interface paths listed, expected 16"
}

# Add up the routed length of every top net on each path's top side
# A net's length is that of its whole route, branches to other loads included.
set problems {}
foreach row $rows {
  lassign $row bank direction slack stages boundary start end nets
  set length 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      lappend problems "$bank $direction: net $name not in the routed top"
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend problems "$bank $direction: net $name has no route"
      continue
    }
    incr length [$wire getLength]
  }
  dict set route $bank $direction [expr {double($length) / $microns}]
  dict set slacks $bank $direction $slack
  dict set stage_counts $bank $direction $stages
  dict set net_counts $bank $direction [llength $nets]
  dict set ends $bank $direction "$start to $end"
  if {$slack < $slack_floor} {
    lappend problems "$bank $direction: slack $slack ps below $slack_floor ps"
  }
}

# Write the table as reStructuredText
set rule "========  ==========  ======  ==========  ==========  ======  =========="
set lines [list \
  "Interface paths in flat timing, $corner $mode" \
  "" \
  "Slack is the worst setup slack through the bank's request or return pins. Stages count the" \
  "cells on the top side between the top register and the bank pin, and the route is the routed" \
  "length of the top nets on that side." \
  "" \
  $rule \
  [string trimright [format "%-8s  %-10s  %-6s  %-10s  %-10s  %-6s  %-10s" "" request "" "" return "" ""]] \
  [format "%-8s  %-10s  %-6s  %-10s  %-10s  %-6s  %-10s" bank "slack (ps)" stages "route (um)" "slack (ps)" stages "route (um)"] \
  $rule]
foreach bank [lsort [dict keys $slacks]] {
  set cells [list $bank]
  foreach direction {request return} {
    lappend cells [dict get $slacks $bank $direction] [dict get $stage_counts $bank $direction] \
      [format %.1f [dict get $route $bank $direction]]
  }
  lappend lines [string trimright [format "%-8s  %-10s  %-6s  %-10s  %-10s  %-6s  %-10s" {*}$cells]]
}
lappend lines $rule "" "Worst paths:" ""
foreach bank [lsort [dict keys $slacks]] {
  foreach direction {request return} {
    lappend lines "* $bank $direction: ``[dict get $ends $bank $direction]``, [dict get $net_counts $bank $direction] top nets"
  }
}
set out [open $report_dir/interface_paths.rst w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

# Fail on a missing route or a slack below the floor
foreach problem $problems {
  puts "interfaces: $problem"
}
if {[llength $problems] > 0} {
  fail "[llength $problems] problems"
}
puts "FLAT INTERFACES PASS $corner $mode"
