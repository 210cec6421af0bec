# Bank port budgets as path limits of the repair on the routed top
# The bank's timing view gives the top the whole cycle less the bank's own side at each port,
# which is more than the budget that the port group grants the top whenever the bank's side has
# slack. Flat timing counts the budgets, so the repair bounds each bank port's paths by them:
#   input pin:  arrival at the pin <= bank clock pin + bank register mean insertion + budget
#   output pin: arrival at the capture, less its setup, <= bank register clock + budget
# As a path limit with clock latencies, an input's bound is the budget plus the mean insertion
# plus the view's setup time at the pin, and an output's is the budget plus the view's clock to
# output less the mean insertion, both at the slow corner. An output that ends at a top port
# counts no capture latency in a path limit, so its bound adds the mean clock arrival at the
# top's registers, against which the port's delay is given. The scan budgets count only in
# shift, where the scan ports take 4 ns outside: they bound the scan links by the part left
# inside the die, counted from the scan ports' delay of 10 ps in the other modes. Every bound
# adds back the setup uncertainty of the constraints, which the budgets do not hold, less a
# margin of 20 ps: flat timing read the elbow inputs of u_bank_5 12 ps later than the repair
# did (627.7 ps of 620 where the repair's limits ended with 4.6 ps to spare). Only the
# repair reads these limits; sign-off and flat timing read the constraints as they are.
# Reads the bank's slow view (BANK_SLOW_LIB), the mean register insertion that the bank's
# abstract step writes beside it, and the bank's constraints beside the top's.

set budget_clock_slew 20.0
set budget_data_slew 40.0
set budget_load 10.0
set budget_scan_outside 4000
set budget_scan_nominal 10
set budget_uncertainty 30
set budget_margin 20

# Read the mean clock arrival at the bank's registers
set clock_path [file join [file dirname $::env(BANK_SLOW_LIB)] ofb_bank_clock.txt]
set clock_file [open $clock_path]
set text [read $clock_file]
close $clock_file
if {![regexp {register_mean_insertion_ps\s+([0-9.]+)} $text - bank_insertion]} {
  error "budgets: no register_mean_insertion_ps in $clock_path"
}

# Read the port budgets from the bank's constraints
set budget {}
set bank_sdc [file join [file dirname $::env(TOP_SDC)] ofb_bank.sdc]
set sdc_file [open $bank_sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set budget_(\w+) (\d+)\s*$} $line - name value]} {
    dict set budget $name $value
  }
}
close $sdc_file
foreach name {write_max elbow_in_max reset_max elbow_out_max scan_shift_max} {
  if {![dict exists $budget $name]} {
    error "budgets: no budget_$name in $bank_sdc"
  }
}
set scan_link [expr {[dict get $budget scan_shift_max] - $budget_scan_outside + $budget_scan_nominal}]
set top_mean [mean_clock_arrival clk_core slow]
set budget_groups [list \
  in [dict get $budget write_max] {wa_valid wa_row* wa_data* wa_link* wa_inject wb_valid wb_row* wb_data* wb_link* wb_inject} \
  in [dict get $budget elbow_in_max] {rd_valid rd_row* fr_valid fr_row* fr_read al_take* ij_column_0* ij_column_1* ij_double} \
  in [dict get $budget reset_max] {rst_core_n} \
  in $scan_link {scan_in*} \
  out [dict get $budget elbow_out_max] {rt_* cr_retire al_valid* al_row_0* al_row_1* al_free* st_*} \
  port [expr {$scan_link + $top_mean}] {scan_out*}]

# Read the view: templates, then each pin's setup or clock to output
proc budget_numbers {text} {
  lmap value [split [string map {"\"" "" "\\" "" "\n" "" " " ""} $text] ,] { expr {double($value)} }
}

# Value of a table at one point, linear between its indices and flat beyond them
proc budget_interpolate {indices at} {
  set last [expr {[llength $indices] - 1}]
  if {$at <= [lindex $indices 0]} {
    return [list 0 0 0.0]
  }
  for {set i 0} {$i < $last} {incr i} {
    set low [lindex $indices $i]
    set high [lindex $indices [expr {$i + 1}]]
    if {$at <= $high} {
      return [list $i [expr {$i + 1}] [expr {($at - $low) / ($high - $low)}]]
    }
  }
  return [list $last $last 0.0]
}

proc budget_table {templates template values point} {
  set variables [dict get $templates $template variables]
  set index_1 [dict get $templates $template index_1]
  lassign [budget_interpolate $index_1 [dict get $point [lindex $variables 0]]] i0 i1 f
  set rows [regexp -all -inline {"[^"]*"} $values]
  if {[llength $variables] == 1} {
    set row [budget_numbers [lindex $rows 0]]
    return [expr {[lindex $row $i0] * (1 - $f) + [lindex $row $i1] * $f}]
  }
  set index_2 [dict get $templates $template index_2]
  lassign [budget_interpolate $index_2 [dict get $point [lindex $variables 1]]] j0 j1 g
  set result 0.0
  foreach i [list $i0 $i1] wi [list [expr {1 - $f}] $f] {
    set row [budget_numbers [lindex $rows $i]]
    set along [expr {[lindex $row $j0] * (1 - $g) + [lindex $row $j1] * $g}]
    set result [expr {$result + $wi * $along}]
  }
  return $result
}

set view_file [open $::env(BANK_SLOW_LIB)]
set view [read $view_file]
close $view_file
set templates {}
foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $view] {
  set variables [regexp -all -inline {variable_\d\s*:\s*(\w+)} $body]
  dict set templates $name variables [lmap {- variable} $variables { set variable }]
  if {[regexp {index_1\s*\(\s*"([^"]*)"} $body - values]} {
    dict set templates $name index_1 [budget_numbers $values]
  }
  if {[regexp {index_2\s*\(\s*"([^"]*)"} $body - values]} {
    dict set templates $name index_2 [budget_numbers $values]
  }
}
set point [dict create related_pin_transition $budget_clock_slew constrained_pin_transition $budget_data_slew \
  input_net_transition $budget_clock_slew total_output_net_capacitance $budget_load]

# Each pin's worst setup or clock to output, from the rise and fall tables of its timing group
set view_arcs {}
set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $view]
set pin_count [expr {[llength $starts] / 2}]
for {set k 0} {$k < $pin_count} {incr k} {
  set name_range [lindex $starts [expr {2 * $k + 1}]]
  set name [string range $view {*}$name_range]
  set from [lindex $starts [expr {2 * $k}] 1]
  set to [expr {$k + 1 < $pin_count ? [lindex $starts [expr {2 * $k + 2}] 0] : [string length $view]}]
  set body [string range $view $from $to]
  foreach {type tables} {setup_rising {rise_constraint fall_constraint} rising_edge {cell_rise cell_fall}} {
    set at [string first "timing_type : $type;" $body]
    if {$at < 0} {
      continue
    }
    set worst ""
    foreach table $tables {
      set pattern [string map [list TABLE $table] {TABLE\((\w+)\)\s*\{\s*values\(([^)]*)\)}]
      if {[regexp -start $at $pattern $body - template values]} {
        set value [budget_table $templates $template $values $point]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
    }
    if {$worst ne ""} {
      dict set view_arcs $name $type $worst
    }
  }
}
puts "budgets: [dict size $view_arcs] timed pins in the bank's slow view"

# Bound each bank pin's paths, pins of one bound rounded to 1 ps together
set bounds {}
set bank_pins 0
foreach inst [get_cells -filter "ref_name == ofb_bank" *] {
  set bank [get_full_name $inst]
  foreach {direction limit patterns} $budget_groups {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $bank/$pattern] {
        set port [get_property $pin lib_pin_name]
        if {$direction eq "in"} {
          if {![dict exists $view_arcs $port setup_rising]} {
            continue
          }
          set bound [expr {$limit + $budget_uncertainty - $budget_margin + $bank_insertion + [dict get $view_arcs $port setup_rising]}]
        } else {
          # An output to registers or to a top port
          if {![dict exists $view_arcs $port rising_edge]} {
            continue
          }
          set bound [expr {$limit + $budget_uncertainty - $budget_margin + [dict get $view_arcs $port rising_edge] - $bank_insertion}]
        }
        dict lappend bounds [list [expr {$direction eq "in" ? "in" : "out"}] [expr {round($bound)}]] $pin
        incr bank_pins
      }
    }
  }
}
# An output's limit ends at the registers' data pins and the output ports, so that it names
# no other endpoint: a limit through a pin alone also ended paths at unloaded cell outputs.
set data_ends [concat [all_registers -data_pins] [all_outputs]]
dict for {key pins} $bounds {
  lassign $key direction bound
  if {$direction eq "in"} {
    set_max_delay $bound -to $pins
  } else {
    set_max_delay $bound -through $pins -to $data_ends
  }
}

# Take the limits back, for a repair of the constraints alone
proc budget_limits_reset {} {
  dict for {key pins} $::bounds {
    lassign $key direction bound
    if {$direction eq "in"} {
      unset_path_exceptions -setup -to $pins
    } else {
      unset_path_exceptions -setup -through $pins -to $::data_ends
    }
  }
  puts "budgets: [dict size $::bounds] path limits taken back"
}
puts "budgets: $bank_pins bank pins bounded by [dict size $bounds] path limits, bank register insertion [format %.1f $bank_insertion] ps, top mean arrival [format %.1f $top_mean] ps"
