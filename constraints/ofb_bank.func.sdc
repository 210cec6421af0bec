# Bank partition, functional mode
set ofb_mode func
source [file join [file dirname [info script]] ofb_bank.sdc]
