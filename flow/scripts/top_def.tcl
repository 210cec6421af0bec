# DEF of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
write_def $::env(TOP_DEF)
