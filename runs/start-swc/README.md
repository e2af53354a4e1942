# start-swc

## 1. Run

The start of the full swc arrangement was built again by `make start` on
four threads, from the generated top of `tests/cases/swc` and the routed
views of the three full masters (runs/blocks-swc, section 6), with the
flow files of commit dc3ce1a. The one change against the earlier start of
this revision (commit 502ad9c, section 5) is the insertion that each
partition clock pin is trimmed for: the mean clock arrival of the
master's interface registers instead of the view's latest register
(section 4). The start is frozen from here on: the rerun, the baseline
and the planned chip all start from this database and its clock arrivals
file. The start took 8 minutes; synthesis was not run again, because its
inputs had not changed. The inputs are identified in the table below.

| Input | SHA-256 (first 16 digits) |
|---|---|
| Bus table `tests/cases/swc/buses.toml` | `96c382756fb06cb3` |
| `swc_parser.lef`, `_slow.lib`, `_fast.lib` | `ea4fbc877f5ef165`, `6365d1f5ef5557ce`, `3cb8ebc4e926ad98` |
| `swc_bank.lef`, `_slow.lib`, `_fast.lib` | `43cdf74dbc0848a6`, `3e49c6b797db2484`, `2d1c3ad02efbb689` |
| `swc_sched.lef`, `_slow.lib`, `_fast.lib` | `af7743ad757d3446`, `a947a7a295fb1a51`, `b2bfc028c4f1ac2f` |
| interface insertions, parser slow and fast | `12e44b813437f487`, `67d34283c060ed17` |
| interface insertions, bank slow and fast | `af99e503161526ce`, `824ceb8c69a57fb7` |
| interface insertions, scheduler slow and fast | `142fb31ad11717a6`, `440d81e229bf0efe` |
| start input stamp `build/swc/start/inputs.sha256` | `9463952f0a6654cd` |
| `clock_arrivals.json` written by the start | `c2015735c50b2669` |

One planning run (`grouper plan`, 147.8 s) was made on this start before
this record was written, to see whether the change reached the buses into
the banks (section 4). Nothing in the flow, the settings or the start was
changed after it, and the planned chip's flow uses that plan.

## 2. Floorplan

The floorplan is that of the first revision: parsers at the west and east
edges, banks in two columns inside them, the scheduler in the middle, the
east half mirrored, every channel at its 20 um minimum. The start's own
figures are given below.

```
die_um                   693.792 x 514.620
partition_fill_pct       48.5
top_cells                3401
top_cell_area_um2        678.32
io_registers_attached    592
clock_ctree_cells        246
clock_ctap_cells         172
clock_ctrim_cells        1700
clock_cell_area_um2      389.72
core_aim_slow_ps         849.3
port_aim_slow_ps         645.3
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
core_clk  func      slow    849.3    -3.5    +1.3    -2.2    +3.2    -3.4    +0.3  296
pclk_0    func      slow    645.3    +3.4    +3.4    -0.7    +0.5    -0.5    +0.7   74
core_clk  func      fast    539.7   -20.5   +20.5   -74.0   -28.7    -3.3    +0.2  296
pclk_0    func      fast    405.2    +0.0    +0.0   -19.4   -17.9    -1.3    +0.2   74
core_clk  coresync  fast    539.7   -20.5   +20.5   -74.0   -28.7    -3.3    +0.2  296
pclk_0    coresync  fast    540.6    +0.0    +0.0   -19.4   -17.9    -1.3    +0.2   74

derate cost, tap to partition, from u_io_rx0_i_0    14.6 ps (setup slack 355.3 with, 369.9 without)
derate cost, partition to tap, into u_io_tx0_o_0    75.3 ps (setup slack 19.3 with, 94.6 without)
I/O register clock slew, typical           11.6 ps (aim 60)
distribution slew, typical                 34.9 ps
```

The targets of the distribution and the start's figures are given in the
table below, the worst over both modes and all clocks. A partition's
registers are its interface registers (section 4).

| Figure | Target | Slow | Fast | Met |
|---|---|---|---|---|
| partition registers from the aim | 30 ps | 3.5 ps | 20.5 ps | yes |
| top flops from the aim | 10 ps | 3.4 ps | 74.0 ps | slow only |
| top flops from the start's prediction | | 3.4 ps | 3.3 ps | |
| top flop clock slew, typical | 60 ps | 11.6 ps | | yes |

The distribution is trimmed at the slow corner, where setup binds. At
fast the top flops come early: every top flop is clocked through the
top's RVT buffers alone, while each partition register is clocked through
its master's SLVT tree as well, which scales from slow to fast by another
factor (0.74 to 0.81 against 0.54 to 0.59 on the clock-tree views,
section 4 of runs/top-swc). The trims stand in for the masters' insertion
at slow and are too fast at fast. A top distribution of the masters' Vt
(the top reads RVT cells only) would close the gap; it is not built.

The derate cost was measured on two chip-port segments by timing them with
and without the 5% derate on the clock path after launch and capture
divide, with reconvergence pessimism removal on.

## 4. Interface insertion

A partition register's arrival is its pin arrival plus an insertion. The
earlier start took the view's `max_clock_tree_path`, the latest register
of the whole master; this one takes the mean arrival of the master's
interface registers, those that a data input reaches or that reach a data
output, measured by `flow/top/interface.tcl` in the master's routed
database with its extracted parasitics, one corner a session. The two are
given in the table below at slow (ps).

| Master | Clock pin | Latest register (view) | Interface mean | Interface range | Registers |
|---|---|---|---|---|---|
| swc_parser | core_clk | 97.1 | 97.1 | 89.6 to 101.8 | 150 |
| swc_parser | port_clk | 124.1 | 125.6 | 122.9 to 128.1 | 74 |
| swc_bank | core_clk | 419.5 | 286.8 | 218.1 to 379.4 | 298 |
| swc_sched | core_clk | 299.3 | 264.3 | 239.1 to 307.9 | 996 |

On the earlier start every bank's pin was therefore trimmed 133 ps early,
and the plan found every bus into a bank 129 to 167 ps short of setup on
its last segment whatever its staging, margins included (runs/top-swc-rev2,
section 2). The core-clock pin arrivals of the two starts in mode func are
given below (ps), with the interface registers at each pin arrival plus
the insertion of the table above; the aim of the earlier start at fast
was the mean of its partitions by the latest register.

| Instance | Corner | Pin, earlier | Pin, this | Interface registers, earlier | Interface registers, this |
|---|---|---|---|---|---|
| u_bank_0 | slow | 438.6 | 562.3 | 725.4 | 849.1 |
| u_sched | slow | 557.2 | 582.4 | 821.5 | 846.7 |
| u_parser_1 | slow | 765.0 | 753.6 | 862.1 | 850.7 |
| aim | slow | | | 861.3 | 849.3 |
| u_bank_0 | fast | 278.1 | 340.0 | 498.2 | 560.2 |
| u_sched | fast | 310.6 | 324.6 | 505.1 | 519.2 |
| u_parser_1 | fast | 465.6 | 459.2 | 536.5 | 530.2 |
| aim | fast | | | 578.0 | 539.7 |

The plan on this start (section 1) predicts, against the earlier one, the
figures below. The buses out of the banks (rddata of 131 bits, enq, and
the wr credit returns) now get a stage, since the bank's registers launch
later, and so do the rdreq buses into them, which staging could not save
before; that doubles the plan's area.

| Figure | Earlier start | This start |
|---|---|---|
| worst predicted setup at slow | -127.4 ps | -25.8 ps |
| buses failing setup at slow (of 56) | 32 | 17 |
| planned, unchanged, refused | 28, 28, 0 | 46, 10, 0 |
| planned short (largest shortfall, margins included) | 24 (167.4 ps) | 35 (46.6 ps) |
| stage cells, repeaters, hold cells | 692, 854, 134 | 1,474, 1,480, 136 |
| added area | 301.37 um2 | 574.22 um2 |

## 5. Earlier starts

The first start of this revision (commit 502ad9c, clock arrivals
`741947f0ba220a56`, aim 861.3 ps) served the rerun, the baseline and the
planned chip of runs/top-swc-rev2; its partitions stood within 4.8 ps of
the aim at slow and 51.9 ps at fast by the view's latest register. The
first revision's start (commit cd849d8), on clock-tree views of the bank
and the scheduler and without taps or I/O registers, served the runs of
runs/top-swc. Both are superseded by this one.

## 6. Not checked

signoff's clocks check and the start's arrivals against an extracted copy
(`make signoff-start`) had not run on this start when it was frozen. The
start's own DRC and IR drop were not measured; the rerun gives its routing
figures.
