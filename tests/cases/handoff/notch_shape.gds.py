# expect notch
# An M4 rectangle drawn in the notch of the merged GDS
# klayout -zz -r notch_shape.gds.py -rd gds=IN -rd out=OUT

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
top.shapes(layout.layer(40, 0)).insert(pya.DBox(200, 200, 210, 210))
layout.write(out)
