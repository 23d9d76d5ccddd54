# a BISnp's first cycle found by a rising edge of bisnp_valid, so the second of two back to back has none
s/^\(\s*waiting\[slice\] <= slice_valid\[slice\]\) & ~take\[slice\];$/\1;/
