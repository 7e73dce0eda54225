# expect outline
# An M1 rectangle drawn 4 um south-west of the die corner in the merged GDS
# klayout -zz -r shape_outside.gds.py -rd gds=IN -rd out=OUT

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
top.shapes(layout.layer(19, 0)).insert(pya.DBox(-5, -5, -4, -4))
layout.write(out)
