# DEF of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BANK_STAGE).odb $::env(BANK_STAGE).sdc
write_def $::env(BANK_DEF)
