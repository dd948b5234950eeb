# A gate whose poly reaches a 100 um Metal1 wire through one contact, with no
# diffusion on the net, so its Metal1 ratio is about 460 against the limit of 200.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


# TRANSISTOR
box(1, 0.0, 0.0, 0.5, 1.0)
box(5, 0.185, -0.2, 0.315, 1.6)

# GATE CONTACT AND WIRE
box(5, 0.05, 1.6, 0.45, 2.0)
box(6, 0.16, 1.71, 0.34, 1.89)
box(8, 0.1, 1.65, 100.1, 1.95)

layout.write(output)
