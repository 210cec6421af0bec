# Partition synthesis
# Run as: gatesyn tools/synth.tcl TOP NETLIST SDC WORK BOXES SOURCES..
# BOXES is a comma-separated list of modules kept as black boxes, or "-".
# LIBERTY_FILES, DONT_USE, THREADS and SDC_DIR come from the environment (tools/tools.mk).
lassign $argv top netlist sdc work boxes
set sources [lrange $argv 5 end]
file mkdir $work
puts "synth: $top from [llength $sources] files into $netlist"

# Read the slow corner of every threshold, the macros' views last
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
set_dont_use -quiet $::env(DONT_USE)
set_thread_count $::env(THREADS)

# Keep registers by name, as written, without complements
# The sign-off check pairs registers with the RTL, which cannot follow joined or inverted ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set box_options {}
if {$boxes ne "-"} {
  foreach box [split $boxes ,] {
    lappend box_options -blackbox $box
  }
}
read_rtl -top $top {*}$box_options {*}$sources

# Read the flow constraints
read_sdc -read_dir $::env(SDC_DIR) $sdc

# Build and report
synthesize -effort $::env(EFFORT) -stages $work/stages
report_results > $work/results.txt
report_cell_usage -flat > $work/cells.txt
report_checks -path_count 20 > $work/paths.txt
write_netlist $netlist
puts "synth: done"
