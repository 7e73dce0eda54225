# expect top
# A stray empty cell beside the block, which makes a second top cell
# klayout -zz -r second_top.gds.py -rd gds=IN -rd out=OUT

import pya

layout = pya.Layout()
layout.read(gds)
layout.create_cell("timer_wheel_stray")
layout.write(out)
