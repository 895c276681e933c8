# Activ, GatPoly and Metal1 fill outside the cells

import sys
import time

import pya

# Read the sealed GDS (klayout -rd input=GDS -rd output=GDS -rd top=cocoon)
start = time.time()
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"fill: ERROR no cell {top} in {input}")
    sys.exit(1)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def filled(number):
    shapes = pya.Region(top_cell.begin_shapes_rec(layer(number, 22)))
    return shapes.area() * dbu * dbu / 1e6


# Find the area inside the seal ring, clear of its inner edge
seal = pya.Region(top_cell.begin_shapes_rec(layer(39, 0))).merged()
if seal.is_empty():
    print("fill: ERROR no seal ring (EdgeSeal) in the layout; add it first")
    sys.exit(1)
inside = seal.holes().sized(-um(5.0))
print(f"fill: {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Keep clear of every instance but the seal ring
# The kit's filler.py takes well over half an hour for Activ and GatPoly on this die, because it
# fills around every shape of every cell, and it leaves Activ and Metal1 under their density
# minimums. This fill goes only where no instance stands (between the seal ring and the pads, in
# the core margin and in the macro halos), and filler.py then fills the metal layers around it.
# A margin of 1.5 um covers the fill rules' largest distance (to a PWell:block edge).
outlines = pya.Region()
for instance in top_cell.each_inst():
    if not instance.cell.name.startswith("sealring"):
        outlines.insert(instance.bbox())
outlines.merge()
if not inside.bbox().contains(outlines.bbox().p1) or not inside.bbox().contains(outlines.bbox().p2):
    print(f"fill: ERROR the seal ring {inside.bbox()} does not enclose the design {outlines.bbox()}")
    sys.exit(1)
free = inside - outlines.sized(um(1.5))
print(f"fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of instances")

# Fill Activ blocks with GatPoly bars across them, as in the kit's own fill: each bar ends
# 0.25 um beyond its block (GFil.j asks an end cap of 0.18 um) and 0.9 um from the next bar
# (GFil.c asks 0.8 um); the blocks stand 1.4 and 1.0 um apart (AFil.b asks 0.42 um).
pitch = um(5.6)
front = layout.create_cell("cocoon_fill_front")
front.shapes(layer(1, 22)).insert(pya.Box(um(0.7), um(0.5), um(4.9), um(5.1)))
front.shapes(layer(5, 22)).insert(pya.Box(um(0.45), um(1.3), um(5.15), um(4.3)))
top_cell.fill_region(free, front.cell_index(), pya.Box(0, 0, pitch, pitch), None)
print(f"fill: Activ {filled(1):.3f} mm2, GatPoly {filled(5):.3f} mm2")

# Fill Metal1 clear of the supply rails that cross the core margin
metal1 = (pya.Region(top_cell.shapes(layer(8, 0))) + pya.Region(top_cell.shapes(layer(8, 2)))).merged()
metal1_free = free - metal1.sized(um(1.0))
metal = layout.create_cell("cocoon_fill_metal1")
metal.shapes(layer(8, 22)).insert(pya.Box(um(0.5), um(0.5), um(5.1), um(5.1)))
top_cell.fill_region(metal1_free, metal.cell_index(), pya.Box(0, 0, pitch, pitch), None)
print(f"fill: Metal1 {filled(8):.3f} mm2")

layout.write(output)
print(f"fill: {output} written, {time.time() - start:.0f} s")
