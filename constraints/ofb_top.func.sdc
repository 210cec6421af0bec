# Functional mode
set ofb_mode func
source [file join [file dirname [info script]] ofb_top.sdc]
