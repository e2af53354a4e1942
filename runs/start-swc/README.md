# start-swc

## 1. Run

The start floorplan of the full swc arrangement was built by `make start`
(with `BUILD_DIR` set to a folder of its own) from the generated top of
`tests/cases/swc` and block views of the three full masters. The flow
files were those of commit cd849d8. Synthesis and the start took under a
minute on four threads. An earlier start of the first session, on a bank
variant that was later replaced, is superseded by this one.

The block views were not all those of routed masters. The parser's are its
routed views (runs/blocks-swc). The bank's and the scheduler's were written
from each master's clock-tree database with placement parasitics
(`flow/blocks/placed_views.tcl` and `placed_abstract.tcl`), because their
routing had not finished when the top started. The bank's clock-tree
database is the one that was then routed, and its routed abstract has the
same pins. The inputs are identified in the table below.

| Input | SHA-256 |
|---|---|
| Bus table `tests/cases/swc/buses.toml` | `96c382756fb06cb3...` |
| `swc_parser.lef` (routed) | `ea4fbc877f5ef165...` |
| `swc_bank.lef` (clock tree) | `b76df908d3eae6e5...` |
| `swc_sched.lef` (clock tree) | `af7743ad757d3446...` |

## 2. Floorplan

The parsers stand at the west and east edges, the banks in two columns
inside them and the scheduler in the middle, with the east half mirrored
(FN, written MY by OpenROAD). Every channel is held at its 20 um minimum
plus 0.1 um of track snapping. The partitions fill 48.5% of the die, so the
die is not grown towards the 70% fill. The figures written by the start
are given below.

```
die_um                   693.792 x 514.620
partition_fill_pct       48.5
u_parser_0               R0     21.168   342.384    97.168   418.384
u_bank_0                 R0    117.264   267.312   237.764   493.312
u_bank_2                 MY    456.004   267.312   576.504   493.312
u_sched                  R0    257.904   141.216   435.904   373.216
port_buffers             595
reset_nets               23
top_cells                636
top_cell_area_um2        72.81
```

![start placement](start.png)

The picture shows the partitions in grey, the port buffers in yellow and
the reset buffers in pink.

## 3. Not checked

The start's own DRC and IR drop were not measured. The rerun of the same
start (runs/top-swc) gives its routing figures.
