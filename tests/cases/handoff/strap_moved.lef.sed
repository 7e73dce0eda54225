# expect straps
# The easternmost VDD strap on M9 shifted 1 um east of the layout's
/^  PIN VDD$/,/^  END VDD$/ s/RECT  255.7 0 257.3 120.5 ;/RECT  256.7 0 258.3 120.5 ;/
