# Standalone constraints of one mode

# Load the final layout on its extracted wires at every corner
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints against the built tree
# The wires are read first, because the port budgets pick their reference register by its
# extracted clock arrival when the constraints are read.
set ::clock_tree_built 1
set ::ofb_mode $::env(HANDOFF_MODE)
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Write them with every reference register named
write_sdc $::env(HANDOFF_SDC)

# Drop the library name from the driving cells
# The writer names the slow corner's library, which a session of the fast corner alone lacks.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $file
