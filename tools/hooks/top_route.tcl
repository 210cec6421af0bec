# Global routing's repair of the top without the crosstalk terms of the aim
# With them the repair after global routing sharpened some 11,500 nets into or over the banks and
# cut some 2,700 long ones with 17,000 buffers, and global routing overflowed (GRT-0232) in three
# runs on the bank of SLVT clock buffers. Sign-off reads this top without those terms, as the
# repair on the routed top does (top_eco.tcl), and that repair closes what is left.
set_signoff_aim -ports 0 -coupling 1
