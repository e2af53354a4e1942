#!/usr/bin/env python3
# ==========================================================================
# lift_obs.py
# Partition LEF copy without obstructions above M5
# ==========================================================================
# usage: lift_obs.py LEF_IN LEF_OUT > lifted.tcl
#
# pdngen adds up a macro pin's overlap with the obstructions of every layer
# above it and stops (PDN-0006) once the sum reaches the pin's area, which
# a bank's M6 and M7 obstructions over its SRAM do, and it keeps its straps
# out of obstructions. The start floorplan puts the lifted rectangles back
# as top-level obstructions, so routing sees the same blockage, and builds
# its grid while they are away, so that the grid reaches the pins below.

import re
import sys

LIFTED = {"M6", "M7", "M8", "M9"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lift_obs.py LEF_IN LEF_OUT")
    lines = open(sys.argv[1]).read().splitlines(keepends=True)
    kept, macro, in_obs, layer = [], None, False, None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs, layer = False, None
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in LIFTED:
                continue
        elif in_obs and layer in LIFTED:
            if words[:1] != ["RECT"]:
                sys.exit(f"{sys.argv[1]}: cannot lift '{line.strip()}'")
            x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4])
            print(f"lappend lifted_obs {{{macro} {layer} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}}}")
            continue
        kept.append(line)
    open(sys.argv[2], "w").write("".join(kept))


if __name__ == "__main__":
    main()
