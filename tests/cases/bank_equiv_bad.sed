# Deliberate bug: the first XNOR2 of the placed bank netlist becomes an XOR2, so one gate gives the complement
0,/^ XNOR2x2_ASAP7_75t_R /s// XOR2x2_ASAP7_75t_R /
