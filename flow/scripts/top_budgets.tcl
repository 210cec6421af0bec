# Hold the top's paths into the banks to the bank's input budgets
# The top times a bank by its timing view, whose setup arcs give the top whatever the bank's
# own input paths leave over, so a repair against the view alone can take more than the budget
# (write inputs 694.6 ps of 670 at SS in flat timing of the layout of d261c50). For every input
# pin of every copy this adds a maximum delay that moves the pin's required time to the budget:
# the copy's mean register clock arrival plus the group's maximum, less a margin. The mean is
# the copy's clock pin arrival at SS without the late derate, plus the shortest tree path of the
# bank's slow view without the early derate (216.8 ps). The view gives no mean; on the layout
# of e217239 flat timing put the copies' mean 214.1 to 215.2 ps past their pins, and this
# reading gave u_bank_7's write inputs 694.7 ps against flat timing's 694.6. A pin whose view is
# already tighter than its budget keeps the view's requirement. The added delays are repair
# targets only: the project's constraints stay as they are (the flow's own stage constraints
# carry them from the clock tree on), and flat timing judges the budgets.
#
# Set before sourcing: ::top_budget_margin (ps). Needs the constraints read with the tree built.

proc top_budget_values {sdc_file} {
  set budgets {}
  set sdc [open $sdc_file]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set budget_(\w+) (\d+)\s*$} $line - name value]} {
      dict set budgets $name $value
    }
  }
  close $sdc
  foreach name {write_max elbow_in_max reset_max} {
    if {![dict exists $budgets $name]} {
      error "no budget_$name in $sdc_file"
    }
  }
  return $budgets
}

# Shortest and longest clock tree path of the bank's slow view, at a clock slew of 20 ps
proc top_bank_tree_paths {lib_file} {
  set view [open $lib_file]
  set text [read $view]
  close $view
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text - values]} {
      error "no ${kind}_clock_tree_path in $lib_file"
    }
    lappend paths [lindex [split $values ,] 3]
  }
  return $paths
}

proc top_hold_bank_budgets {margin} {
  set budgets [top_budget_values [file join [file dirname $::env(TOP_SDC)] ofb_bank.sdc]]
  set derate_early 0.95
  set derate_late 1.05
  lassign [top_bank_tree_paths $::env(BANK_SLOW_LIB)] tree_min tree_max
  set insertion [expr {$tree_min / $derate_early}]
  set groups [list \
    [dict get $budgets write_max] {wa_valid wa_row* wa_data* wa_link* wa_inject wb_valid wb_row* wb_data* wb_link* wb_inject} \
    [dict get $budgets elbow_in_max] {rd_valid rd_row* fr_valid fr_row* al_take* ij_column_0* ij_column_1* ij_double} \
    [dict get $budgets reset_max] {rst_core_n}]
  set period [get_property [get_clocks clk_core] period]
  # Read arrivals and slacks from one search, before any delay is added
  worst_slack -max
  set held 0
  set pins 0
  set tightest 0
  foreach inst [get_cells -filter "ref_name == ofb_bank" *] {
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/clk_core]
    set mean [expr {[get_property $clock_pin arrival_max_rise] / $derate_late + $insertion}]
    set added {}
    foreach {budget patterns} $groups {
      set target [expr {$mean + $budget - $margin}]
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          incr pins
          set slack [get_property $pin slack_max]
          set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
          if {$path eq "NULL" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
          }
          set arrival [expr {[$path arrival] * 1e12}]
          set required [expr {$arrival + $slack}]
          set tighter [expr {$required - $target}]
          if {$tighter <= 0} {
            continue
          }
          lappend added [list [expr {$period - $tighter}] $pin]
          set tightest [expr {max($tightest, $tighter)}]
        }
      }
    }
    foreach entry $added {
      lassign $entry delay pin
      set_max_delay $delay -to $pin
    }
    incr held [llength $added]
    puts [format "bank budgets: %s mean register clock %.1f ps, %d input pins held to their budget" \
      $name $mean [llength $added]]
  }
  puts [format "bank budgets: %d of %d bank input pins held, by up to %.1f ps, margin %d ps" \
    $held $pins $tightest $margin]
}
