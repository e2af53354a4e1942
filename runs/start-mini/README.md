# start-mini

## 1. Run

The start floorplan of the mini arrangement was built by `make mini-start`
from the generated top of `tests/cases/mini` and the three mini masters as
last hardened (runs/blocks-mini). It was built twice. The first start
(working tree on top of commit 3fe0672) serves the rerun. The second
(working tree on top of commit 5e1b1ba) followed a change of
`flow/top/setup.tcl` that estimates clock wires on M5, and serves the
baseline and the planned chip. Both have the same floorplan and figures.
The inputs are identified in the table below.

| Input | SHA-256 |
|---|---|
| Bus table `tests/cases/mini/buses.toml` | `11fae50753b80ea0...` |
| `swc_parser.lef` | `fc7f7b22a0b0eda5...` |
| `swc_bank.lef` | `554495dbf042ebcf...` |
| `swc_sched.lef` | `fbd1295d858abe0e...` |

Synthesis and the start took 35 s on four threads.

## 2. Floorplan

The five partitions stand in one row (parser, bank, scheduler, bank,
parser), and the east half is mirrored (FN, written MY by OpenROAD). Every
channel is held at its 20 um minimum plus 0.1 um of track snapping, so the
channels and not the 70% fill size the die, and the partitions fill 34% of
it. The masters kept their sizes, so the die and the placement are those of
the earlier start. The figures written by the start are given below.

```
die_um                   370.872 x 110.700
partition_fill_pct       33.7
placed_bank_sched_um     20.096
placed_north_south_um    25.124
u_bank_1                 MY    239.624    26.496   285.624    84.496
u_sched                  R0    151.392    21.360   219.392    89.360
port_buffers             99
reset_nets               4
top_cells                107
top_cell_area_um2        11.96
[INFO RSZ-0038] Inserted 5 buffers in 2 nets.
[WARNING PDN-0007] VDD on M5 is partially blocked (74.1%) by obstructions on M6 for u_bank_0
```

![start placement](start.png)

The picture shows the partitions in grey, the port buffers in yellow and
the reset buffers in pink.

## 3. Faults met on earlier starts

The first start stopped in pdngen with `[ERROR PDN-0006] VDD on M5 is
blocked by obstructions on M6, M7 for u_bank_0`. Each bank supply pin is
covered 74% by the bank's M6 obstruction over its SRAM and 74% by the M7
one, and pdngen adds the two before it compares them with the pin's area.
The start now reads a copy of each partition LEF without its obstructions
above M6 and puts them back as top-level obstructions through each
instance's mirror, so pdngen only warns (PDN-0007) and the router sees the
same blockage. In a trial baseline on stand-in partitions, timing repair
sized fixed port buffers in place and the legalizer could not move them
(DPL-0033), so the port buffers now stay placed and only taps, muxes and
reset buffers are fixed.

The effect of the two fixes is given in the table below.

| Item | Before | After |
|---|---|---|
| pdngen on the bank | PDN-0006, no start | grid built, VDD and VSS connected |
| Bank M7 obstruction | in the master | top-level obstruction, same rectangle |
| Port buffers after setup repair | 30 overlaps, DPL-0033 | legal |
| dont-touch | reset nets and muxes | 4 reset nets, 2 muxes, no clock or bus net |

## 4. Not checked

signoff's `macros` check was not run on the start. It would see the
partition masters without their M7 obstructions and so differ from the LEF
that the blocks wrote.
