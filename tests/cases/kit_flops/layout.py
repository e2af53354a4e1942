# ==========================================================================
# layout.py
# Isolated kit cells for the KLayout DRC
# ==========================================================================

import pya

# Run-time values: kit (cell GDS folder), table (expected markers),
# instances (per master), out_dir
masters = [line.split()[0] for line in open(table)
           if line.strip() and not line.startswith("#") and line.split()[0] != "master"]
count = int(instances)

layout = pya.Layout()
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds",
             "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(f"{kit}/{name}")
missing = [master for master in masters if not layout.has_cell(master)]
if missing:
    raise RuntimeError(f"not in the kit GDS: {' '.join(missing)}")
tap = layout.cell("TAPCELL_ASAP7_75t_R")
top = layout.create_cell("kit_flops")

# Placement
# Every instance has a well tap 1 um to its west, because a device without
# one marks ACTIVE.LUP.1 across the layout. Odd instances are flipped as FS
# rows are. Columns of 4 um and rows of 3 um keep each instance far beyond
# any spacing rule of its neighbours, and off the 20 um window lines.
row_height = 0.27
listing = open(f"{out_dir}/instances.tsv", "w")
listing.write("name\tmaster\tx0\ty0\tx1\ty1\n")
for column, master in enumerate(masters):
    cell = layout.cell(master)
    for index in range(count):
        flipped = index % 2 == 1
        x = 4.0 * column + 2.0
        y = 3.0 * index + 1.0 + (row_height if flipped else 0.0)
        place = pya.DCplxTrans(1.0, 0.0, flipped, x, y)
        top.insert(pya.DCellInstArray(cell.cell_index(), place))
        top.insert(pya.DCellInstArray(tap.cell_index(), pya.DCplxTrans(1.0, 0.0, flipped, x - 1.0, y)))
        box = cell.dbbox().transformed(place)
        listing.write(f"{master}_{index}\t{master}\t{box.left:.4f}\t{box.bottom:.4f}\t"
                      f"{box.right:.4f}\t{box.top:.4f}\n")
listing.close()

# Every other cell of the three libraries is dropped
for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.prune_cell()
layout.write(f"{out_dir}/kit_flops.gds")
