# PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
#   klayout -n sg13g2 -zz -r flow/lib/seal_fill.py -rd input=GDS -rd top=CELL -rd output=GDS [-rd seal=0]
import sys
import time

import pya

started = time.time()
try:
    seal
except NameError:
    seal = "1"
seal = seal not in ("0", "false", "no")

layout = pya.Layout()
layout.read(input)
if layout.cell(top) is None:
    print(f"error: {input} has no cell {top}")
    sys.exit(1)
chip = layout.cell(top)
dbu = layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


# die from the DEF outline
outline = pya.Region(chip.shapes(layer(189, 4)))
if outline.is_empty():
    print(f"error: {top} has no outline on 189/4")
    sys.exit(1)
die = outline.bbox()

# seal ring
# The kit's sealring PCell is placed here directly, because the kit's sealring.py
# passes the width as the PCell's w, which is its y extent, and so turns the ring
# of a wide die on its side. The EdgeSeal boundary is the die, and the ring is
# flattened, because extra shapes may only go into the top cell.
if seal:
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        print("error: no SG13_dev library; run with klayout -n sg13g2 and KLAYOUT_PATH set to the kit's klayout folder")
        sys.exit(1)
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge_box = float(str(defaults["edgeBox"].default).rstrip("u"))
    width = die.width() * dbu - 2 * edge_box
    height = die.height() * dbu - 2 * edge_box
    ring = layout.add_pcell_variant(library, declaration.id(), {"l": f"{width}u", "w": f"{height}u"})
    instance = chip.insert(pya.CellInstArray(ring, pya.Trans(die.left, die.bottom)))
    instance.flatten()
    layout.cell(ring).prune_cell()
    edge_seal = pya.Region(chip.shapes(layer(39, 0)))
    if edge_seal.is_empty():
        print("error: the seal ring has no EdgeSeal shapes")
        sys.exit(1)
    frame = edge_seal.holes().sized(-um(5.0))
    print(f"seal ring: {width + 2 * edge_box:.2f} x {height + 2 * edge_box:.2f} um")
else:
    frame = pya.Region(die)

# keep-outs by instance
# The kit's macros, pads and bond pads get no fill on any layer. Standard cells
# and the lanes keep fill off the device layers only, because no device layer
# may lie over a cell.
hard_prefixes = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
hard_masters = set()
hard = pya.Region()
spacers = pya.Region()
bond_pads = pya.Region()
cells = pya.Region()
for instance in chip.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    cells.insert(box)
    if name.startswith(hard_prefixes):
        hard_masters.add(name)
        hard.insert(box)
    if name.startswith(("sg13g2_Filler", "sg13g2_Corner")):
        spacers.insert(box)
    if name.startswith("bondpad_"):
        bond_pads.insert(box)
cells.merge()
hard.merge()


def drawn(numbers, spacing, inside_cells=True):
    shapes = pya.Region()
    for number in numbers:
        for datatype in (0, 2):
            if inside_cells:
                iterator = chip.begin_shapes_rec(layer(number, datatype))
                iterator.unselect_cells([layout.cell(name).cell_index() for name in hard_masters])
                shapes.insert(iterator)
            else:
                shapes.insert(chip.shapes(layer(number, datatype)))
    return shapes.sized(um(spacing))


def pattern(name, shapes, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    for (number, datatype), (left, bottom, right, top_edge) in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(um(left), um(bottom), um(right), um(top_edge)))
    return cell, pya.Box(0, 0, um(pitch_x), um(pitch_y))


scratch = layout.create_cell("fill_scratch")


def fill(region, passes):
    remaining = region
    for cell, footprint in passes:
        left = pya.Region()
        scratch.fill_region(remaining, cell.cell_index(), footprint, None, left, pya.Vector(0, 0), None)
        remaining = left


# device layers
# Activ and GatPoly fill go in pairs, the GatPoly crossing the Activ square with
# 0.2 um end caps (GFil.j), and stay 1.5 um from every cell (AFil.c, AFil.d,
# GFil.d) and 12 um from the bond pads (Pad.d1R).
device_keepout = cells.sized(um(1.5)) + bond_pads.sized(um(12.0)) + drawn([1, 5, 6, 7, 14, 26, 28, 31, 46], 1.5, False)
device_region = frame - device_keepout
device_coarse = pattern("fill_activ_coarse", [((1, 22), (0.9, 0.9, 5.1, 5.1)), ((5, 22), (0.7, 1.7, 5.3, 4.3))], 6.0, 6.0)
device_fine = pattern("fill_activ_fine", [((1, 22), (0.6, 0.6, 2.4, 2.4)), ((5, 22), (0.4, 1.1, 2.6, 1.9))], 3.0, 3.0)
fill(device_region, [device_coarse, device_fine])

# metal layers
# Squares of falling size go in one after the other, each into what the larger
# ones left, so that the gaps between routed wires are filled too. Without the
# small ones a routed block stays near 20% on Metal2 to Metal4. Fill keeps
# 0.5 um from drawn metal on Metal1 to Metal5 (MFil.c asks 0.42 um) and 4 um on
# the top metals (TM1Fil.c and TM2Fil.c ask 3 um).
# The pad ring holds only about 7% Metal2, so Metal2 gets larger coarse squares
# (69% of an open area against 51%) and also fills the pad ring's filler and
# corner cells, which have no Metal2 of their own.
metals = [(8, "metal1", 4.0, 0.8, hard), (10, "metal2", 4.8, 0.5, hard - spacers), (30, "metal3", 4.0, 0.8, hard),
          (50, "metal4", 4.0, 0.8, hard), (67, "metal5", 4.0, 0.8, hard)]
for number, name, coarse, coarse_border, blocked in metals:
    region = frame - blocked.sized(um(2.0)) - drawn([number], 0.25)
    passes = []
    for size, border in [(coarse, coarse_border), (2.0, 0.3), (1.2, 0.25), (1.0, 0.21)]:
        square = (border, border, border + size, border + size)
        passes.append(pattern(f"fill_{name}_{size}", [((number, 22), square)], size + 2 * border, size + 2 * border))
    fill(region, passes)

for number, name, size_x, size_y in [(126, "topmetal1", 10.0, 5.0), (134, "topmetal2", 5.0, 10.0)]:
    border = 1.75
    region = frame - hard.sized(um(4.0)) - drawn([number], 4.0 - border)
    coarse = pattern(f"fill_{name}", [((number, 22), (border, border, border + size_x, border + size_y))],
                     size_x + 2 * border, size_y + 2 * border)
    fill(region, [coarse])

# fill into the top cell as plain shapes
# Flattening with pruning also deletes the fill patterns.
scratch.flatten(True)
counts = {}
for index in layout.layer_indexes():
    shapes = scratch.shapes(index)
    if shapes.size():
        info = layout.get_info(index)
        counts[f"{info.layer}/{info.datatype}"] = shapes.size()
        chip.shapes(index).insert(shapes)
scratch.delete()

errors = 0
for number in [1, 5, 8, 10, 30, 50, 67, 126, 134]:
    count = counts.get(f"{number}/22", 0)
    print(f"fill {number}/22: {count} shapes")
    if count == 0:
        print(f"error: no fill on layer {number}")
        errors += 1
if errors:
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"wrote {output} in {time.time() - started:.0f} s")
