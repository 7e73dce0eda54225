# expect pins
# cmd_valid moved 0.5 um into the die from its place on the west edge
/^  PIN cmd_valid$/,/^  END cmd_valid$/ s/RECT  0 \([0-9.]*\) 0.084 \([0-9.]*\) ;/RECT  0.5 \1 0.584 \2 ;/
