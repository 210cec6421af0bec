# Bank GDS for the top's merge
#
# The top's merge reads the kit's cell GDS and then the bank's GDS, and shapes of a cell that
# both define are added to one cell. The bank's GDS carries its own copies of the kit's cells
# and of its vias, so without this step those cells held every shape twice in the top's GDS.
# This copy keeps the kit's cells as empty definitions, after checking that they equal the
# kit's, and gives the bank's vias names of their own.

import argparse
import sys

import klayout.db as db


def cell_shapes(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        region = db.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            shapes[key] = region
    return shapes


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    shapes_a = cell_shapes(layout_a, cell_a)
    shapes_b = cell_shapes(layout_b, cell_b)
    if shapes_a.keys() != shapes_b.keys():
        return False
    return all((shapes_a[key] ^ shapes_b[key]).is_empty() for key in shapes_a)


parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True)
parser.add_argument("--kit", action="append", required=True)
parser.add_argument("--prefix", default="ofb_bank_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the bank and the kit
bank = db.Layout()
bank.read(args.bank)
kit = db.Layout()
for path in args.kit:
    kit.read(path)
kit_cells = {cell.name: cell for cell in kit.each_cell()}
top = bank.top_cell()
print(f"bank_gds_merge: {args.bank}: top cell {top.name}, {bank.cells() - 1} child cells")

# Empty the kit's cells, and rename the vias
emptied = renamed = kept = 0
failed = []
for cell in list(bank.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit_cells:
        if not same_geometry(bank, cell, kit, kit_cells[cell.name]):
            failed.append(cell.name)
            continue
        cell.clear()
        emptied += 1
    elif cell.name.startswith("VIA"):
        cell.name = args.prefix + cell.name
        renamed += 1
    else:
        kept += 1
        print(f"bank_gds_merge: {cell.name} kept with its shapes")

if failed:
    print(f"bank_gds_merge: FAIL, {len(failed)} cells differ from the kit's: {' '.join(failed[:10])}")
    sys.exit(1)

# Write the copy, with the emptied cells still defined
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
bank.write(args.out, options)
print(f"bank_gds_merge: {emptied} kit cells emptied after an equal compare, {renamed} vias renamed, "
      f"{kept} cells kept, written to {args.out}")
