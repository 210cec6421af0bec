# Slew repair after setup repair at placement
# Setup repair may replace a buffer tree by a single driver, as on the drain's row buses to the
# eight banks, and leave slews of nanoseconds that it never times again. Repair the slews,
# then repair setup once more without removing buffers.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
