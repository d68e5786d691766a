# Deliberately bad: chains 0 and 1 take each other's scan input.
s/\.A(scan_in\[0\])/.A(scan_in_swapped)/
s/\.A(scan_in\[1\])/.A(scan_in[0])/
s/\.A(scan_in_swapped)/.A(scan_in[1])/
