# ==========================================================================
# drc_windows.py
# Cut a top GDS into windows that tile the die
# ==========================================================================
# klayout -b -rd in_gds=GDS -rd out_dir=DIR -rd size_um=S -rd margin_um=M
#         [-rd layers=L,L] [-rd part=K -rd parts=N] [-rd sample=W] -r drc_windows.py

import hashlib
import math
import os
import sys

import pya

layout = pya.Layout()
layout.read(in_gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{in_gds}: {len(tops)} top cells, not one")
top = tops[0]

# Lattice
# The lattice starts at the lower left corner of the top's bounding box and
# depends on nothing else, so that two routings of one start are cut alike.
dbu = layout.dbu
step = round(float(size_um) / dbu)
margin = round(float(margin_um) / dbu)
die = top.bbox()
if die.empty() or step <= 0 or margin < 0:
    sys.exit(f"{in_gds}: empty layout or bad window size")
columns = max(1, math.ceil(die.width() / step))
lines = max(1, math.ceil(die.height() / step))

# Sample
# With a sample of W windows, only every Kth column and line is cut, K
# chosen for about W windows, starting half a stride in. The choice depends
# on the lattice alone, like the lattice.
sample = int(globals().get("sample", 0) or 0)
stride = max(1, math.ceil(math.sqrt(columns * lines / sample))) if sample > 0 else 1
offsets = (min(stride // 2, columns - 1), min(stride // 2, lines - 1))

wanted = {int(number) for number in layers.split(",")} if "layers" in globals() and layers else None
indexes = [index for index in layout.layer_indexes()
          if not top.begin_shapes_rec(index).at_end()
          and (wanted is None or layout.get_info(index).layer in wanted)]

# Windows
# Every shape that touches a window or its margin is written whole, so that
# no cut edge reads as a fault. A marker belongs to the one window that holds
# the centre of its bounding box, and drc_count.py drops the rest. Process K
# of N cuts every Nth window.
part = int(globals().get("part", 0))
parts = int(globals().get("parts", 1))
os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, f"windows.{part}.txt"), "w") as listing:
    listing.write(f"# lattice {die.left} {die.bottom} {step} {columns} {lines} {dbu}\n")
    listing.write(f"# stride {stride}\n")
    for line in range(lines):
        for column in range(columns):
            if (line * columns + column) % parts != part:
                continue
            if column % stride != offsets[0] or line % stride != offsets[1]:
                continue
            left = die.left + column * step
            bottom = die.bottom + line * step
            window = pya.Box(left, bottom, left + step, bottom + step)
            zone = window.enlarged(margin, margin)

            piece = pya.Layout()
            piece.dbu = dbu
            cell = piece.create_cell(f"{top.name}_{column}_{line}")
            content = hashlib.sha256(f"{dbu} {window}".encode())
            for index in indexes:
                shapes = pya.Region(top.begin_shapes_rec_touching(index, zone))
                if not shapes.is_empty():
                    info = layout.get_info(index)
                    cell.shapes(piece.layer(info)).insert(shapes)
                    content.update(f"{info.layer}/{info.datatype}\n".encode())
                    content.update("\n".join(sorted(str(polygon) for polygon in shapes.each())).encode())

            # The digest of the sorted shapes names the window's content, so
            # that drc.sh can take the markers of an unchanged window from an
            # earlier run.
            path = os.path.join(out_dir, f"window_{column}_{line}.oas")
            piece.write(path)
            listing.write(f"{path} {column} {line} {content.hexdigest()}\n")
