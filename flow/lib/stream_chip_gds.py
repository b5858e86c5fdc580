# PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
#   -r flow/lib/stream_chip_gds.py -rd in_def=DEF -rd top=CELL -rd out=GDS [-rd lane_build=DIR]
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
try:
    lane_build
except NameError:
    lane_build = os.environ.get("LANE_BUILD", "build/vtx_lane")

# abstracts for the DEF, then one layout per library
# The technology's LEF paths would count from the DEF's folder, and vias
# would then go missing with only a warning, so every path is given in full.
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "bondpad_70x70.lef"),
]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", f"{sram}.lef") for sram in srams]
lef_files.append(os.path.abspath(os.path.join(lane_build, "vtx_lane.lef")))

# bond pad from the kit's PCell
# The platform's bond pad is not used because it has TopVia2 under its opening
# (Pad.kR). Its abstract, flow/lib/bondpad_70x70.lef, is the one that the
# floorplan reads. The kit's square pad is drawn 66 um deep in the 70 um abstract and
# the last 4 um are bridged on Metal3 to TopMetal2, because a full pad butted
# against the pad cell leaves 8.1 um from its opening to the pad cell's Activ
# (Pad.d1R asks 11.2 um). The bridge and the pad cell's 3 um pin then give the
# 7 um of exit metal that Pad.fR asks.
bond_size = 70.0
bond_exit = 4.0
bond_height = bond_size - bond_exit
dev_library = pya.Library.library_by_name("SG13_dev")
if dev_library is None:
    print("error: no SG13_dev library; run with klayout -n sg13g2 and KLAYOUT_PATH set to the kit's klayout folder")
    sys.exit(1)
bond_layout = pya.Layout()
bond_layout.dbu = 0.001
bond_cell = bond_layout.create_cell("bondpad_70x70")
declaration = dev_library.layout().pcell_declaration("bondpad")
kit_pad = bond_layout.add_pcell_variant(dev_library, declaration.id(), {
    "shape": "square", "diameter": f"{bond_size}u", "hwquota": f"{bond_height / bond_size:.6f}"})
bond_cell.insert(pya.DCellInstArray(kit_pad, pya.DTrans(bond_size / 2, bond_height / 2)))
pad_box = pya.Region(bond_cell.begin_shapes_rec(bond_layout.layer(134, 0))).bbox().to_dtype(bond_layout.dbu)
if pad_box != pya.DBox(0.0, 0.0, bond_size, bond_height):
    print(f"error: the kit's bond pad covers {pad_box} on TopMetal2, expected {bond_size} x {bond_height} um")
    sys.exit(1)
for number in (30, 50, 67, 126, 134):
    bond_cell.shapes(bond_layout.layer(number, 0)).insert(pya.DBox(0.0, bond_height, bond_size, bond_size))
bond_gds = os.path.join(os.path.dirname(os.path.abspath(out)), "bondpad_70x70.gds")
bond_options = pya.SaveLayoutOptions()
bond_options.write_context_info = False
bond_layout.write(bond_gds, bond_options)

# kit libraries first, then the SRAMs and the lane
stdcell_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
gds_files = [
    stdcell_gds,
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    bond_gds,
]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds") for sram in srams]
gds_files.append(os.path.join(lane_build, "final.gds"))

missing = [path for path in [in_def] + lef_files + gds_files if not os.path.isfile(path)]
for path in missing:
    print(f"error: {path} not found")
if missing:
    sys.exit(1)

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(in_def, options)
if layout.cell(top) is None:
    print(f"error: {in_def} has no cell {top}")
    sys.exit(1)
top_index = layout.cell(top).cell_index()

abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)


def shape_counts(source, cell):
    counts = {}
    for index in source.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = source.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts, cell.child_instances()


# library cells in place of the abstracts
# A cell that an earlier library already brought in is renamed, because the
# SRAM files carry cells of one name with different layouts. The lane's own
# standard cells are renamed too: a shared, cleared copy would be copied over
# empty by the full cell mapping below.
errors = 0
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        print(f"error: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        errors += 1
        continue

    targets = [cell for cell in library.each_cell() if cell.name in abstracts and layout.cell(cell.name).is_empty()]
    expected = {}
    for target in targets:
        for index in [target.cell_index()] + list(target.called_cells()):
            expected[library.cell(index).name] = shape_counts(library, library.cell(index))

    target_names = {cell.name for cell in targets}
    suffix = os.path.splitext(os.path.basename(path))[0]
    for cell in list(library.each_cell()):
        existing = layout.cell(cell.name)
        if cell.name in target_names or existing is None:
            continue
        expected[f"{cell.name}_{suffix}"] = expected.pop(cell.name, None)
        cell.name = f"{cell.name}_{suffix}"

    # one mapping for all targets, so that their common subcells are copied once
    if targets:
        mapping = pya.CellMapping()
        mapping.for_multi_cells_full(layout, [layout.cell(cell.name).cell_index() for cell in targets],
                                     library, [cell.cell_index() for cell in targets])
        layout.copy_tree_shapes(library, mapping)

    for name, counts in expected.items():
        if counts is not None and layout.cell(name) is not None and shape_counts(layout, layout.cell(name)) != counts:
            print(f"error: cell {name} from {path} differs after the merge")
            errors += 1
    print(f"{os.path.basename(path)}: {len(targets)} cells placed from it")

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# Some SRAM files hold empty cells of their own, so only the DEF's masters must have layout.
masters = {streamed.cell(index).name for index in streamed.cell(top).each_child_cell()}
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name in masters | {top}:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)
streamed.write(out)
print(f"wrote {out}: {streamed.cells()} cells")
