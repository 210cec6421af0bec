# Clock tree settings
# The platform estimates clock wires at 51 ohm/um. The trunk runs on M6 and M7 over the
# banks, so estimate it on M6.
set_wire_rc -clock -layer M6
