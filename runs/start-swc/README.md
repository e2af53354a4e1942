# start-swc

## 1. Run

The start of the full swc arrangement for the second revision was built by
`make start` on twelve threads from the generated top of `tests/cases/swc`
and the routed views of the three full masters (runs/blocks-swc, section
6). The flow files are those of the commit that adds this record. The start
is frozen from here on: the rerun, the baseline and the planned chip all
start from this database and its clock arrivals file. Synthesis and the
start took 9 minutes. The inputs are identified in the table below.

| Input | SHA-256 (first 16 digits) |
|---|---|
| Bus table `tests/cases/swc/buses.toml` | `96c382756fb06cb3` |
| `swc_parser.lef`, `_slow.lib`, `_fast.lib` | `ea4fbc877f5ef165`, `6365d1f5ef5557ce`, `3cb8ebc4e926ad98` |
| `swc_bank.lef`, `_slow.lib`, `_fast.lib` | `43cdf74dbc0848a6`, `3e49c6b797db2484`, `2d1c3ad02efbb689` |
| `swc_sched.lef`, `_slow.lib`, `_fast.lib` | `af7743ad757d3446`, `a947a7a295fb1a51`, `b2bfc028c4f1ac2f` |
| start input stamp `build/swc/start/inputs.sha256` | `8a69b4903da95da4` |
| `clock_arrivals.json` written by the start | `741947f0ba220a56` |

## 2. Floorplan

The floorplan is that of the first revision: parsers at the west and east
edges, banks in two columns inside them, the scheduler in the middle, the
east half mirrored, every channel at its 20 um minimum. The start's own
figures are given below.

```
die_um                   693.792 x 514.620
partition_fill_pct       48.5
top_cells                3424
top_cell_area_um2        682.96
io_registers_attached    592
clock_ctree_cells        246
clock_ctap_cells         172
clock_ctrim_cells        1723
clock_cell_area_um2      394.36
core_aim_slow_ps         861.3
port_aim_slow_ps         646.0
tap_reach_um             36.1 (aim 38)
```

![start placement](start.png)

The picture shows the partitions in grey and the port buffers in yellow.
Every other top cell (the clock distribution with its taps and trims, the
I/O registers and the reset buffers) is drawn in pink.

## 3. Clock distribution

The arrivals were read on the start's check copy, which has the local
trees that the flows build under the taps, with placement parasitics, in
one session per mode and corner. Each column gives the lowest and highest
difference (ps) from the clock's aim. The lines below are from
`start.txt`.

```
clock     mode      corner  aim_ps   partitions_ps    top_flops_ps    predicted_ps flops
core_clk  func      slow    861.3    -4.8    +4.7    -3.2    +0.2    -2.7    +1.0  296
pclk_0    func      slow    646.0    +1.5    +1.5    -0.8    +0.4    -0.5    +0.8   74
core_clk  func      fast    578.0   -49.9   +51.9  -110.6   -63.2    -2.8    +0.4  296
pclk_0    func      fast    406.1    +0.0    +0.0   -18.5   -17.0    -1.3    +0.2   74
core_clk  coresync  fast    578.0   -49.9   +51.9  -110.6   -63.2    -2.8    +0.4  296
pclk_0    coresync  fast    548.3    +0.0    +0.0   -18.5   -17.0    -1.3    +0.2   74

derate cost, tap to partition, from u_io_rx0_i_0    14.7 ps (setup slack 355.1 with, 369.8 without)
derate cost, partition to tap, into u_io_tx0_o_0    74.6 ps (setup slack 54.1 with, 128.8 without)
I/O register clock slew, typical           11.6 ps (aim 60)
distribution slew, typical                 33.8 ps
```

The targets of the distribution and the start's figures are given in the
table below, the worst over both modes and all clocks.

| Figure | Target | Slow | Fast | Met |
|---|---|---|---|---|
| partition registers from the aim | 30 ps | 4.8 ps | 51.9 ps | slow only |
| top flops from the aim | 10 ps | 3.6 ps | 110.6 ps | slow only |
| top flops from the start's prediction | | 2.7 ps | 2.8 ps | |
| top flop clock slew, typical | 60 ps | 11.6 ps | | yes |

The distribution is trimmed at the slow corner, where setup binds, and
every figure at slow is met. At fast the spread is the masters': each
partition register is clocked through its master's own tree, built by the
stock flow of the master, whose insertion scales from slow to fast by
other factors than the top's RVT buffers (0.74 to 0.81 against 0.54 to
0.59 on the clock-tree views, section 4 of runs/top-swc). The banks and the
scheduler, with about 330 ps of insertion at slow, land late at fast
against the parsers (about 100 ps) and against the top flops, whose trims
stand in for the missing insertion. A trim that scaled like the masters'
trees (SLVT cells in the top, which reads RVT cells only) or trims set for
both corners at once would close the gap; neither is built. The clock-tree
views gave 31.5 and 84.5 ps at fast on the same flow.

The derate cost was measured on two chip-port segments by timing them with
and without the 5% derate on the clock path after launch and capture
divide, with reconvergence pessimism removal on.

## 4. Earlier start

The first revision's start (commit cd849d8), on clock-tree views of the bank
and the scheduler and without taps or I/O registers, served the runs of
runs/top-swc. It is superseded by this one.

## 5. Not checked

signoff's clocks check and the start's arrivals against an extracted copy
(`make signoff-start`) had not run on this start when it was frozen. The
start's own DRC and IR drop were not measured; the rerun gives its routing
figures.
