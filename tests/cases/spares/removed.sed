# expect spare_kept
# An XNOR2 spare removed with its pins on the tie net
/^    - spare_020_XNOR2_1 /d
s/ ( spare_020_XNOR2_1 [A-Z0-9]* )//g
