# expect spare_kept
# A whole group moved to another row
/^    - spare_030_/ s/( \([0-9]*\) [0-9]* )/( \1 121770 )/
