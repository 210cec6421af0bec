# Flat timing across both levels

# Read the corner's cell libraries and the SRAM views
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORTS)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the bank's final netlist
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ofb_top

proc fail {message} {
  puts "FLAT FAIL $::corner $::mode: $message"
  exit 1
}

# Count the eight bank copies
set banks {}
foreach cell [get_cells u_bank_*] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
if {[llength $banks] != 8} {
  fail "found [llength $banks] bank instances, expected 8"
}

# Read the top's parasitics, then each bank copy's under its instance path
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Apply the top's constraints in this mode, with the built clock tree
set ::clock_tree_built 1
set ofb_mode $mode
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs, whose only timing view is typical, by a further 10%
set_timing_derate -cell_delay -late 1.155 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.855 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Check that every driver has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set out [open $report_dir/unannotated.txt w]
puts $out $annotation
close $out
if {![regexp {Found (\d+) unannotated drivers} $annotation - listed]} {
  fail "parasitic annotation report not understood"
}

# Count only drivers whose net has a load
# Adders leave their CON output on a net of its own, which has no wire to extract.
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr unannotated
    puts "no parasitics: $name"
  }
}
puts "drivers without parasitics: $listed, of which $unannotated have loads"
if {$unannotated > $::env(FLAT_UNANNOTATED_MAX)} {
  fail "$unannotated drivers without parasitics"
}

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set unconstrained_count 0
regexp {Warning: There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained - unconstrained_count
puts "unconstrained endpoints: $unconstrained_count"

# Report the worst paths and totals
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/hold_paths.txt
report_check_types -violators -max_delay -min_delay > $report_dir/violators.txt
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set summary [format "corner %s mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f setup_violations %d hold_violations %d unconstrained %d unannotated %d" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $setup_count $hold_count $unconstrained_count $unannotated]
puts $summary
set out [open $report_dir/summary.txt w]
puts $out $summary
close $out

# Judge the timing, then run the port checks before failing
set failures {}
if {$unconstrained_count > 0} {
  lappend failures "FLAT FAIL $corner $mode: $unconstrained_count unconstrained endpoints"
} elseif {$setup_wns < 0 || $hold_wns < 0} {
  lappend failures "FLAT FAIL $corner $mode: setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
} else {
  puts "FLAT PASS $corner $mode"
}

# Check the bank port budgets and find the interface paths
if {[catch {source [file join [file dirname [info script]] flat_ports.tcl]} message]} {
  puts $::errorInfo
  fail "port checks stopped: $message"
}

# Fail on any of the checks
foreach failure $failures {
  puts $failure
}
if {[llength $failures] > 0} {
  exit 1
}
