# expect spare_kept
# A NAND2 spare sized up, as a repair that ignored dont_touch would leave it
s/^\(    - spare_010_NAND2_1 \)NAND2x1_ASAP7_75t_L /\1NAND2x2_ASAP7_75t_L /
