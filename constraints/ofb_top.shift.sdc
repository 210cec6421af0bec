# Scan shift mode
set ofb_mode shift
source [file join [file dirname [info script]] ofb_top.sdc]
