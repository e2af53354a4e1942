# start-swc

## 1. Run

The start floorplan of the full swc arrangement was built by `make start`
(with `BUILD_DIR` set to a folder of its own) from the generated top of
`tests/cases/swc` and block views of the three full masters. The flow
files were the working tree on top of commit 5e1b1ba, whose flow changes
were committed in 05ec069. Synthesis and the start took 2.3 minutes on
four threads.

The block views were not those of routed masters. The parser's are its
routed views (runs/blocks-swc). The bank's and the scheduler's were written
from each master's clock-tree database with placement parasitics
(`flow/blocks/placed_views.tcl` and `placed_abstract.tcl`), because their
routing had not finished. The bank's came from the variant with its SRAMs
mirrored top to bottom, which later failed global routing; the bank that
was routed is the unmirrored one, and 166 of its 384 pins sit elsewhere.
The inputs are identified in the table below.

| Input | SHA-256 |
|---|---|
| Bus table `tests/cases/swc/buses.toml` | `96c382756fb06cb3...` |
| `swc_parser.lef` (routed) | `ea4fbc877f5ef165...` |
| `swc_bank.lef` (clock tree, mirrored SRAMs) | `219c4f4c641ae1da...` |
| `swc_sched.lef` (clock tree) | `af7743ad757d3446...` |

## 2. Floorplan

The parsers stand at the west and east edges, the banks in two columns
inside them and the scheduler in the middle, with the east half mirrored
(FN, written MY by OpenROAD). Every channel is held at its 20 um minimum
plus 0.1 um of track snapping. The partitions fill 49% of the die, so the
die is not grown towards the 70% fill. The figures written by the start
are given below.

```
die_um                   693.792 x 490.860
partition_fill_pct       49.2
u_parser_0               R0     21.168   324.576    97.168   400.576
u_bank_0                 R0    117.264   255.456   237.764   469.456
u_bank_2                 MY    456.004   255.456   576.504   469.456
u_sched                  R0    257.904   129.360   435.904   361.360
port_buffers             595
reset_nets               22
top_cells                635
top_cell_area_um2        72.52
[WARNING PDN-0007] VDD on M5 is partially blocked (78.4%) by obstructions on M6 for u_bank_0
```

![start placement](start.png)

The picture shows the partitions in grey, the port buffers in yellow and
the reset buffers in pink.

## 3. Not checked

The start's own DRC and IR drop were not measured. The rerun of the same
start (runs/rerun-swc) gives its routing figures.
