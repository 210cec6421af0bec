# Routing settings of the top, from global routing on
# Sign-off times without crosstalk, and with the aim's crosstalk terms the repair after global
# routing sharpens every slow edge into or over the banks: on the layouts of 2735260 it found
# 28,238 such nets and inserted 52,531 buffers (11,620 nets and 14,667 buffers on that of
# c5e7840), and global routing then overflowed. Placement and the clock tree keep the terms.
set_signoff_aim -ports 0 -coupling 1
