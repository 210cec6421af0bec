# Swap the first links of scan chains 0 and 3
s/(scan_in\[0\])/(scan_in[@])/
s/(scan_in\[3\])/(scan_in[0])/
s/(scan_in\[@\])/(scan_in[3])/
