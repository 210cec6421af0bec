# Router settings of the top, kept in the database
# Time, repair and report against the sign-off's reading, with its crosstalk terms, because
# the stock estimate read the top 118 ps better than the sign-off run did. The port budgets are
# fixed times, not shares of the period. Long late nets get spacing and width, and repair may
# spend area, since the top's channels have room.
set_signoff_aim -ports 0
set_opt_config -area_per_period 20 -wide_late_nets 4
