# expect spare_ties
# A NAND2 spare input taken off its tie net and left open
s/ ( spare_040_NAND2_1 A )//
