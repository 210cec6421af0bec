# Bank port budgets and interface paths

proc to_ps {seconds} {
  expr {$seconds * 1e12}
}

proc bank_of {name} {
  if {[regexp {^(u_bank_\d+)/} $name - bank]} {
    return $bank
  }
  return ""
}

# Read the bank's port budgets from its constraints
set budgets {}
set sdc [open $::env(FLAT_BANK_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set budget_(\w+) (\d+)\s*$} $line - name value]} {
    dict set budgets $name $value
  }
}
close $sdc
foreach name {write_max write_min elbow_in_max elbow_in_min reset_max reset_min elbow_out_max
              scan_in_max scan_out_max scan_shift_max} {
  if {![dict exists $budgets $name]} {
    fail "no budget_$name in $::env(FLAT_BANK_SDC)"
  }
}
puts "budgets: [dict size $budgets] values read from $::env(FLAT_BANK_SDC)"

# Port groups of the bank constraints, with their budgets in this mode
# Scan groups count only in shift, where the chains carry data. An output group has no minimum.
if {$mode eq "shift"} {
  set scan_budgets [list [dict get $budgets scan_shift_max] [dict get $budgets scan_shift_max]]
} else {
  set scan_budgets [list [dict get $budgets scan_in_max] [dict get $budgets scan_out_max]]
}
set port_groups [list \
  write in [dict get $budgets write_max] [dict get $budgets write_min] 1 \
    {wa_valid wa_row* wa_data* wa_link* wa_inject wb_valid wb_row* wb_data* wb_link* wb_inject} \
  elbow_in in [dict get $budgets elbow_in_max] [dict get $budgets elbow_in_min] 1 \
    {rd_valid rd_row* fr_valid fr_row* fr_read al_take* ij_column_0* ij_column_1* ij_double} \
  reset in [dict get $budgets reset_max] [dict get $budgets reset_min] 1 {rst_core_n} \
  elbow_out out [dict get $budgets elbow_out_max] 0 1 {rt_* cr_retire al_valid* al_row_0* al_row_1* al_free* st_*} \
  scan_in in [lindex $scan_budgets 0] 0 [expr {$mode eq "shift"}] {scan_en scan_in*} \
  scan_out out [lindex $scan_budgets 1] 0 [expr {$mode eq "shift"}] {scan_out*}]
set interface_groups {
  request in {wa_* wb_* rd_* fr_*}
  return out {rt_* al_valid* al_row_* al_free* st_* cr_*}
}

# Cap every maximum and raise every input minimum for the check's own failure test
if {[info exists ::env(FLAT_BUDGET_CAP)] && $::env(FLAT_BUDGET_CAP) ne ""} {
  puts "budgets: maximum capped at $::env(FLAT_BUDGET_CAP) ps, input minimum raised to $::env(FLAT_BUDGET_FLOOR) ps"
  set capped {}
  foreach {group direction budget minimum counted patterns} $port_groups {
    if {$direction eq "in"} {
      set minimum [expr {max($minimum, $::env(FLAT_BUDGET_FLOOR))}]
    }
    lappend capped $group $direction [expr {min($budget, $::env(FLAT_BUDGET_CAP))}] $minimum $counted $patterns
  }
  set port_groups $capped
}

proc port_matches {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

# Find the cell pins on each bank port's net inside the copy
# An input port gives the first cell inputs it drives, an output port its driver.
proc boundary_pins {bank port direction} {
  set net [get_nets -quiet "$bank/$port"]
  if {$net eq ""} {
    fail "no net inside $bank for port $port"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Run both searches so that early and late arrivals exist
worst_slack -max
worst_slack -min

# Average the clock arrival over each bank copy's flops, midway between early and late
# Only the rising edge counts, since the latest arrival at a clock pin is the falling edge's.
set flops_seen 0
foreach pin [all_registers -clock_pins -rise_clock clk_core -edge_triggered] {
  set name [get_full_name $pin]
  set bank [bank_of $name]
  if {$bank eq ""} {
    continue
  }
  set cell [get_property [$pin instance] ref_name]
  if {![string match *DFF* $cell] && ![string match SDF* $cell]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    fail "no clock arrival at $name"
  }
  dict lappend clock_arrivals $bank [expr {([to_ps [$late arrival]] + [to_ps [$early arrival]]) / 2}]
  incr flops_seen
}
foreach bank $banks {
  if {![dict exists $clock_arrivals $bank]} {
    fail "no clocked flops found in $bank"
  }
  set arrivals [dict get $clock_arrivals $bank]
  dict set mean_clock $bank [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock: %s %d flops, mean arrival %.1f ps" $bank [llength $arrivals] [dict get $mean_clock $bank]]
}

# Sort every bank port into its group
set bank_ports {}
foreach pin [get_pins [lindex $banks 0]/*] {
  set port [file tail [get_full_name $pin]]
  if {$port eq "clk_core"} {
    continue
  }
  set found ""
  foreach {group direction budget minimum counted patterns} $port_groups {
    if {[port_matches $port $patterns]} {
      set found $group
      break
    }
  }
  if {$found eq ""} {
    fail "bank port $port is in no budget group"
  }
  dict lappend bank_ports $found $port
}

# Measure what the top side needs from a bank output driver to its capturing register
# This is the top's wire and logic delay, the capture check's setup or output delay, and the
# capture clock's lead over the copy's mean, so the setup uncertainty that the bank applies on
# its own side is not counted twice. CRPR credit is not taken.
proc output_need {driver mean} {
  set ends [find_timing_paths -through $driver -path_delay max]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set vertex [lindex [$driver vertices] 0]
  set at_driver [to_ps [[sta::vertex_worst_arrival_path $vertex max] arrival]]
  set top_delay [expr {[to_ps [$end data_arrival_time]] - $at_driver}]
  return [expr {$top_delay + [to_ps [$end margin]] - [to_ps [$end target_clk_delay]] + $mean}]
}

# Measure every group of every bank copy
set budget_rows {}
set over 0
set under 0
foreach bank $banks {
  set mean [dict get $mean_clock $bank]
  foreach {group direction budget minimum counted patterns} $port_groups {
    set used ""
    set worst_port ""
    set earliest ""
    set earliest_port ""
    if {$direction eq "in"} {
      foreach port [dict get $bank_ports $group] {
        foreach pin [boundary_pins $bank $port input] {
          set vertex [lindex [$pin vertices] 0]
          set path [sta::vertex_worst_arrival_path $vertex max]
          if {$path eq "NULL"} {
            continue
          }
          set need [expr {[to_ps [$path arrival]] - $mean}]
          if {$used eq "" || $need > $used} {
            set used $need
            set worst_port $port
          }
          set early_path [sta::vertex_worst_arrival_path $vertex min]
          if {$early_path ne "NULL"} {
            set early [expr {[to_ps [$early_path arrival]] - $mean}]
            if {$earliest eq "" || $early < $earliest} {
              set earliest $early
              set earliest_port $port
            }
          }
        }
      }
    } else {
      # Rank drivers by required time, then measure the latest three in full
      set ranked {}
      foreach port [dict get $bank_ports $group] {
        foreach pin [boundary_pins $bank $port output] {
          set slack [get_property $pin slack_max]
          set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
          if {$path eq "NULL" || ![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
          }
          lappend ranked [list [expr {[to_ps [$path arrival]] + $slack}] $port $pin]
        }
      }
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
        lassign $entry required port pin
        set need [output_need $pin $mean]
        if {$need ne "" && ($used eq "" || $need > $used)} {
          set used $need
          set worst_port $port
        }
      }
    }
    if {$used eq ""} {
      lappend budget_rows [list $bank $group $budget "" "" "no timed path" $minimum "" "" "" $counted]
      continue
    }
    set margin [expr {$budget - $used}]
    if {$counted && $margin < 0} {
      incr over
    }
    set early_margin ""
    if {$minimum > 0} {
      if {$earliest eq ""} {
        fail "no early arrival at $bank group $group"
      }
      set early_margin [expr {$earliest - $minimum}]
      if {$counted && $early_margin < 0} {
        incr under
      }
    }
    lappend budget_rows [list $bank $group $budget $used $margin $worst_port $minimum $earliest $early_margin $earliest_port $counted]
  }
}

# Write and print the budget table
proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}
set lines [list [format "%-9s %-10s %6s %8s %8s  %-15s %5s %8s %8s  %-15s %s" bank group max used margin "latest port" \
  min earliest margin "earliest port" counted]]
foreach row $budget_rows {
  lassign $row bank group budget used margin worst_port minimum earliest early_margin earliest_port counted
  set counted_text [expr {$counted ? "yes" : "no, $mode"}]
  if {$minimum == 0} {
    set minimum -
    set earliest ""
    set earliest_port ""
  }
  lappend lines [format "%-9s %-10s %6d %8s %8s  %-15s %5s %8s %8s  %-15s %s" $bank $group $budget [figure $used] \
    [figure $margin] $worst_port $minimum [figure $earliest] [figure $early_margin] $earliest_port $counted_text]
}
set out [open $report_dir/port_budgets.txt w]
puts $out "Bank port budgets in flat timing, $corner $mode (ps)"
puts $out "Inputs: latest and earliest arrival at the first cell inputs inside the copy, less the mean clock arrival at the copy's flops."
puts $out "Outputs: top delay from the copy's driver, plus the capture setup or output delay, less the capture clock's lead over that mean."
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$over > 0 || $under > 0} {
  lappend failures "FLAT BUDGETS FAIL $corner $mode: $over groups over their maximum, $under under their minimum"
} else {
  puts "FLAT BUDGETS PASS $corner $mode"
}

# Split a path's pins into the top side next to the bank, from the launch on
# Clock network pins are left out, and the launch pin is the first data pin.
proc top_side {pins bank direction} {
  set data {}
  foreach pin [lreverse $pins] {
    if {![sta::is_clock $pin]} {
      lappend data $pin
    }
  }
  if {$direction eq "in"} {
    set data [lreverse $data]
  }
  set side {}
  set seen_bank 0
  foreach pin $data {
    set name [get_full_name $pin]
    set pin_bank [bank_of $name]
    if {$pin_bank ne "" && [llength $side] > 0} {
      break
    }
    if {$pin_bank eq $bank} {
      set seen_bank 1
    } elseif {$seen_bank && $pin_bank eq ""} {
      lappend side $pin
    }
  }
  if {$direction eq "in"} {
    set side [lreverse $side]
  }
  return $side
}

# Find the worst path of each bank's request and return ports
# The top side of a request starts at its launch pin, which is no stage, and its nets are those
# the top side drives. The top side of a return starts at the bank pin, and its nets are those
# its pins load.
set interface_rows {}
foreach bank $banks {
  foreach {name direction patterns} $interface_groups {
    set worst ""
    set worst_pin ""
    foreach group [dict keys $bank_ports] {
      foreach port [dict get $bank_ports $group] {
        if {![port_matches $port $patterns]} {
          continue
        }
        set pin_direction [expr {$direction eq "in" ? "input" : "output"}]
        foreach pin [boundary_pins $bank $port $pin_direction] {
          set slack [get_property $pin slack_max]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
          }
        }
      }
    }
    if {$worst_pin eq ""} {
      fail "no timed $name path at $bank"
    }
    set end [lindex [find_timing_paths -through $worst_pin -path_delay max] 0]
    set path [$end path]
    set side [top_side [$path pins] $bank $direction]
    set stages 0
    set nets {}
    set first 1
    foreach pin $side {
      set pin_direction [get_property $pin direction]
      if {$direction eq "in" && $first} {
        set first 0
        lappend nets [get_full_name [get_nets -of_objects $pin]]
        continue
      }
      if {$pin_direction eq "output"} {
        incr stages
        if {$direction eq "in"} {
          lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
      } elseif {$direction eq "out"} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
    foreach pin [lreverse [$path pins]] {
      if {![sta::is_clock $pin]} {
        set start_name [get_full_name $pin]
        break
      }
    }
    lappend interface_rows [list $bank $name [format %.1f [to_ps [$end slack]]] $stages \
      [get_full_name $worst_pin] $start_name [get_full_name [$end pin]] [join [lsort -unique $nets] " "]]
  }
}

# Write the interface paths for the route lengths
set out [open $report_dir/interface_paths.tsv w]
puts $out [join {bank direction slack_ps stages boundary_pin start end top_nets} "\t"]
foreach row $interface_rows {
  puts $out [join $row "\t"]
}
close $out
puts "interfaces: [llength $interface_rows] worst paths written to $report_dir/interface_paths.tsv"
