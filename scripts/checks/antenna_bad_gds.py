# Writes a GDS that the stricter antenna check must fail: one transistor gate (0.13 x 1.0 um) whose poly is
# contacted to a bare Metal1 wire of 1,000 x 0.3 um, with no diode on the net (a Metal1 ratio of about 2,300).
# Run as: klayout -zz -r antenna_bad_gds.py -rd out=FILE.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_antenna")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 2.0, 1.0)          # Activ
box(5, 0.935, -0.5, 1.065, 2.4)     # GatPoly across the active area: the gate
box(5, 0.7, 2.4, 1.3, 3.0)          # GatPoly landing for the contact
box(6, 0.92, 2.62, 1.08, 2.78)      # Cont
box(8, 0.8, 2.5, 1.2, 2.9)          # Metal1 over the contact
box(8, 0.8, 2.55, 1000.8, 2.85)     # the long Metal1 wire
layout.write(out)
