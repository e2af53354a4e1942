# top-swc-slvt

## 1. Start

The swc start was built again after the three masters were hardened from
RTL on a new machine (parser 27 min, bank 35 min, scheduler 90 min, all
without error) with the top clock distribution and the taps' local trees
in SLVT buffers (commit 7635a3a). Its inputs are those of that commit;
the bus table's SHA-256 begins 96c382756fb0, as before. The start's record
was written while the plan of section 2 ran, not before it: the plan was
started at once to keep the full-size runs within the session. Later make runs built the start again three times after commits that
changed its inputs (sections 3 and 5); each gave the same `start.def` and
arrivals file (SHA-256 89173aff... and 8afacc91...), so every chip of
this record is on the same start.

The start's clock figures (`start.txt`) are given in the table below
against the start of runs/top-swc-start2, whose distribution was RVT.

| Figure | RVT distribution | SLVT distribution | Aim |
|---|---|---|---|
| core aim P, slow | 849.3 ps | 638.8 ps | |
| partition registers from P, slow / fast | 3.5 / 20.5 ps | 3.8 / 20.1 ps | 30 ps |
| top flops from P, slow / fast | 3.4 / 74.0 ps | 3.8 / 45.0 ps | 10 ps |
| top flops from the arrivals file's prediction, slow / fast | | 2.5 / 2.5 ps | 10 ps |
| I/O register clock slew, typical | 11.6 ps | 9.2 ps | 60 ps |
| derate cost, partition into tx I/O register | 75.3 ps | 60.3 ps | |

Some lines of `start.txt` are given below.

```
core_aim_slow_ps         638.8
clock_ctrim_cells        2145
clock_cell_area_um2      441.98
clock     mode      corner  aim_ps   partitions_ps    top_flops_ps    predicted_ps flops
core_clk  func      slow    638.8    -3.8    +2.8    -3.8    +2.6    -2.5    +1.1  296
core_clk  func      fast    466.6   -20.1   +14.8   -45.0   -14.9    -2.5    +0.5  296
pclk_0    func      fast    350.4    +0.0    +0.0    -8.6    -7.1    -1.8    -0.3   74
```

The core clock's top flops still come 14.9 to 45.0 ps early at fast. The
likely cause, not yet measured apart, is that the taps reach P at slow
through 2,145 trim cells, whose delay is all cell delay, while the
partitions' insertion holds the masters' own wires, whose delay does not
shrink at fast as cells do. The port clocks' top flops are within 9.1 ps.

![start placement](start.png)

## 2. Plan

`grouper plan` ran once on the start, with the planner of commit 0c963d7
(over-block tracks cut by a blockage counted as taken), in 45.9 s. Its
summary line and some report lines are given below.

```
56 buses: 46 planned, 10 unchanged, 0 refused; 1256 stage cells, 1478 repeaters, 1001 hold cells, 627.77 um2 added
bus              class    width status    stages   manh_um  route_um  detour layers     setup_ps   hold_ps  cells  hold  area_um2
wr0              wr         132 planned      1/3     102.6     104.0    1.3% M4-M5          32.4     -72.0    396   132     63.51
desc1            desc        14 planned      2/3     239.2     322.4   34.8% M6-M7          40.7       9.2     56     0     10.61
rddata3          rddata     131 planned      0/3     120.8     128.3    6.2% M6-M7          25.5      23.5    131     0     34.38
tx3              tx          72 unchanged  0+1/3     152.9     166.3    8.8% M6-M7          59.0      30.2      0     0      0.00
```

Against the plan on the RVT start (1,474 stage cells, 136 hold cells,
574.22 um2), the lower P leaves fewer segments short, but the wr buses
still need hold cells on every bit, because the top flops that their
stages sit on come early at fast (section 1).

## 3. Baseline

The owner's script (reach 300 um) staged desc0, desc2 and their credit
returns once, and the stock sessions added 1,545 cells (151.60 um2;
2,575 cells and 278.77 um2 on the RVT start). Its first route session
stopped at the filler step (DPL-0050, no SLVT filler in the list) after
the detailed route. The make run meant to finish it was given its `-o`
files as relative paths, which match none of make's absolute targets, so
it built the start again (the same `start.def` and arrivals file, SHA-256
89173aff... and 8afacc91..., as at first), ran the owner's script again
and every stock session with the filler fix and the `fill` session of
commit d89153e. The figures here come from that second, complete run.
Its detailed route took 1,965 s on seven threads and ended with no
violation and no global-route overflow. The chip testbench (six runs), the
equivalence proof of 2,498 outputs with 624 registers and `grouper
check` pass.

![baseline placement](baseline.png)

The pictures show the partitions in grey, stage flops in red, hold
buffers in blue, port buffers in yellow and every other top cell in pink.

## 4. Rerun

One copy of the start was routed as it stands (`make RERUN_COPIES=.
rerun`), in 1,936 s of detailed route, with no violation and no
overflow. Its make run had the same relative `-o` files and also built
the start again, at the same time as the baseline's, into the same
folder; both wrote the same content, and the rerun read the start after
its own build of it, but the two writers were not kept apart. The second copy was not routed in this session, so the noise
floor is one route. Its sampled KLayout DRC (44 windows) holds the
markers below.

```
klayout_drc_markers          47477
klayout_drc LIG.S.4-5        2752
klayout_drc V1.S.4           2751
klayout_drc V2.M3.AUX.2      10419
klayout_drc V4.M5.AUX.2      23056
```

## 5. Planned chip

The plan was replayed and taken through the stock sessions. The first
route session was killed by the kernel's out-of-memory handler during
its detailed route (20 GB, beside the baseline's route, the rerun and a
CI run). The route and fill sessions were then run again from the same
`4_grt_coresync.odb`; the detailed route took 1,619 s (27 min) on eight
threads and ended with no violation and no overflow. The make run that
was to finish the chip, with the same relative `-o` mistake as in
section 3, built the start again (identical `start.def` and arrivals
file), replayed the plan and ran the stock sessions up to the global
route once more before it was stopped; their repair figures matched the
first run line for line, and the routed chip, its `stock.log` and
`layers.txt` are those of the first run. `stage_times.txt` was
overwritten by that run and holds no route or fill time.

The stock sessions added 3,172 cells (242.13 um2) to the plan's
627.77 um2. 9.1% of the planned wire lies in its layer range, 71% of it
on M3 (known issue 4 of the README: the detailed route follows a fresh
global route's guides at full size). The chip testbench (six runs), the
equivalence proof of 3,722 outputs with 1,848 registers (1,256 stage
flops and 592 I/O registers) and `grouper check` pass.

![planned placement](planned.png)

## 6. Judge

`make RERUN_COPIES=. judge` ran on the built stages (make's `-o` with
absolute paths) and wrote the table below (lines of `judge.md`).

```
| Bar | Mode | Baseline | Planned | Limit | Planned passes |
| setup failing endpoints | func | 4.79% | 0.70% | 1.00% | yes |
| hold violations | func | 161 | 142 | 0 | **no** |
| max-slew violations | func | 15 | 30 | 0 | **no** |
| setup failing endpoints | coresync | 13.55% | 6.56% | 1.00% | **no** |
| hold violations | coresync | 445 | 338 | 0 | **no** |
| max-slew violations | coresync | 15 | 30 | 0 | **no** |
| stages equal and within maximum |  | pass | pass | pass | yes |
| chip testbench on the final netlist |  | pass | pass | pass | yes |
| equivalence with the reported stages |  | pass | pass | pass | yes |
| placement legal |  | yes | yes | yes | yes |
| added cells outside channels and islands |  | 0 | 0 | 0 | yes |
| new KLayout DRC markers |  | 0 | 266 | 0 | **no** |
| router DRC markers |  | 0 | 0 | 0 | yes |
| global-route overflow |  | 0 | 0 | 0 | yes |
| added top-level cell area |  | 189.84 um2 | 966.91 um2 | 195.54 um2 | **no** |
| planning run time |  |  | 48.7 s | 900.0 s | yes |
```

The planned chip meets the setup bar in func for the first time: 26 of
3,689 endpoints fail, on tx1 and tx3 outputs into their I/O registers
(down to -41.0 ps, unstaged buses whose long nets from the scheduler's
south pins stay unbuffered), on the second stage of desc3 and desc1
(-26.6 and -24.0 ps, predicted +45.9 and +40.7 ps; their stage-flop
inputs also carry the 30 slew violations, up to 472 ps on
`gbp_desc3_s2_6/D`, on wire the router put on M3) and one endpoint each
of rdreq3_cr and rddata3 (clock arrival). In coresync every rx input of
parsers 0, 1 and 2 fails as well (rx0 down to -102.1 ps; the baseline
-80.6 ps), from the port budgets counted from the mean clock arrival of
the top's registers (README known issue 3). Against the RVT start the
baseline's failing share fell from 12.78% and 24.46% to 4.79% and
13.55%, and the planned chip's from 1.79% and 9.16% to 0.70% and 6.56%.

The 266 new KLayout markers of the planned chip are all LIG.S.4-5 and
V1.S.4, one pair for each of the 133 added flops in the sampled windows,
so none is unexplained (README known issue 23). The planned chip adds
five times the baseline's area: 627.77 um2 by the plan, with 1,001
hold cells, most of them on the wr, rddata and tx0 buses, and 242.13 um2 by the stock
sessions. signoff passes clocks, constrained, corners, exceptions,
parasitics, placement and sdc on both chips and fails slack and
electrical on both.

`grouper correlate` gives a mean setup error (predicted less signed off)
of -0.7 ps over the 56 buses at slow in func, and asks for a guard band
of 78.5 ps over 112 setup samples against the 40 ps in use; the 95th
percentile of the error is 149.6 ps, set by the rx credit buses, whose
plan predicts 410 ps of slack where 255 to 262 ps were signed off.

## 7. Second rerun

The second copy of the start was routed after the judge
(`make RERUN_COPIES=second rerun`, absolute `-o` files), in 1,618 s of
detailed route against the first copy's 1,936 s. Its routed DEF is
byte-identical to the first copy's (SHA-256 1074d8e7f2ed... for both), so
it had no router violation and no overflow either, and the KLayout DRC
cache took its 44 windows from the first copy's results (47,477 markers,
the same per rule). The noise floor of this start is therefore zero for
every count.

## 8. ECO round

`make eco` ran one round on the planned chip after the judge. Its first
attempt stopped in `eco.tcl` on a move with an empty orientation: a
repeater resized and moved within its own row kept no orientation in the
round's model. Commit aa428c1 carries the DEF orientation through, with a
test, and the second attempt ran to its verdict. The round's figures
(`round1/figures.txt`) are given in the table below.

```
edited_cells     116
edited_nets      236
moved_cells      116

scene            check  failing_before  failing_after
func_slow        setup              26             13
func_slow        hold                1              1
func_fast        hold              141            141
coresync_slow    setup             242            229
coresync_slow    hold                3              3
coresync_fast    hold              337            352

endpoints        check    rows worst_before  worst_after   tns_before    tns_after   max_change
edited           setup     500       -40.96       -23.06      -662.50      -203.90      +107.04
edited           hold      500        18.60        20.06         0.00         0.00       -88.51
unedited         setup   14256      -102.13      -102.13     -9949.06     -9950.44       +33.99
unedited         hold    14204       -26.40       -27.58     -4924.60     -5237.59       -24.38
```

The round moved 14 desc1 and 28 desc3 cells and the 72 tx1 repeaters,
and resized and moved the two rdreq3_cr repeaters (0.233 um2). The
edited endpoints' negative setup slack fell from -662.5 to -203.9 ps, and
func setup failures from 26 to 13. It was not kept, because 15 unedited
endpoints newly fail hold at coresync fast (14 rx0 inputs and one tx3
credit input) and the unedited endpoints' negative hold slack grew by
313 ps. The cause is the port budget, not
the layout. signoff's `at_mean_arrival` takes as the reference of every
chip-port budget the register nearest the mean clock arrival of the
clock's registers, and the round's moves changed that mean. A timing
session at coresync fast shows the reference move from
`gbp_rddata0_s1_72/CLK` (routed chip, `u_io_rx0_i_25/D` hold +0.2 ps) to
`gbp_tx0_s1_68/CLK` (after the round, -1.0 ps). Round 2 was not run,
because round 1 was not kept. The round took 218 s of routing for the
edited nets.

## 9. Correlation

`grouper correlate` had matched each chip-pin bus to the wrong
endpoints. An rx credit bus was compared with the path from its I/O
register to the pin, which no plan predicts (150 ps of apparent
optimism), and the failing I/O-register inputs of the tx buses were
counted on no bus. Commit f35a4da ends such a bus at its I/O register's
data pin. Run again on this chip's signed-off slack, it gives a mean
setup error of -6.1 ps (was -0.7) and asks for a guard band of 72.5 ps
(was 78.5) over 112 samples. The largest errors lie on nets that the
router put on M2 and M3, as listed below.

```
tx1         pred    42.5 so   -41.0 err   83.4 clock_arrival
tx3         pred    59.0 so   -17.5 err   76.5 clock_arrival
desc3       pred    45.9 so   -26.6 err   72.5 wire_delay
desc1       pred    40.7 so   -24.0 err   64.7 wire_delay
rdreq3_cr   pred    55.4 so    -8.1 err   63.5 clock_arrival
```

The tx1 miss is a planned BUFx6f repeater that drives 30.6 fF over about
150 um, with 104 ps of wire delay and 318 ps of slew at the I/O
register, and the desc3 miss an INVx4 driving 37.1 fF with 146 ps of
wire delay. Both nets lie on M3 (`routed_layers.tsv`).

## 10. Causes measured

Every rx input of parsers 0 to 2 fails setup in coresync because of the
hold buffers that the stock repair put on it, not because of its wire.
At coresync fast the budget's reference register (`gbp_rddata0_s1_72`,
a core tap) is clocked at 418 ps and the rx I/O registers at 448 ps,
so with the derate on both sides hold needs about 85 ps at fast. Eight
RVT BUFx2 give it, and cost 243 ps at slow, where the same I/O
registers are clocked 25 ps before the reference (extracted sink
arrivals 602.6 against 627 ps). The port taps reach the parsers' clock
muxes through long tree wires, whose delay scales little from slow to
fast, while the core taps reach P through SLVT trim chains of pure cell
delay (18 cells on `u_ctap_60`), which scale by about 0.55. Trims that
hold both corners (section 1) would remove both halves of the swing.

The extracted clock arrivals lie below the start's estimate. At slow the
1,256 stage flops average 617.8 ps against the plan's 645.1 ps mean of
the core clock's top registers, and the tx I/O registers 600 to 616 ps.

A global route alone on the planned chip's `3_cts_coresync.odb`
(1.5 min and 2.6 GB a run) shows where the router puts the planned
buses' wire for three sets of layer adjustments. The share of their
guide length per layer is given below, with no overflow in any run.

| Adjustment | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---|---|---|---|---|
| 0.25 on M2 to M7 (this chip) | 13% | 69% | 9% | 7% | 0% | 0% |
| 0.70 on M2 and M3, 0.25 above | 9% | 41% | 14% | 34% | 1% | 1% |
| 0.85 on M2 and M3, 0.25 above | 5% | 24% | 18% | 48% | 1% | 3% |

The top uses 1.5% to 2.2% of its routing resources in each, so the
router's choice of M3 is its via saving, not congestion. Commit e8aa482
makes the last row the top's routing for every flow (runs/top-swc-routing).

The plan's guides were tried once more for the detailed route
(`DRT_GUIDES=plan`, the route session of this chip's
`4_grt_coresync.odb`, with the guide clipping of commit ff80edd). The
router's first pass reported 14,453 violations at 10%, 164,061 at 50%
and 340,586 at 60%, and was stopped there after 20 minutes (19.6 GB).
The guide clipping does not cure the full-size failure, whose cause is
still not found.

A plan with `skew_ps = 0` (an exploration on the same start, not routed)
plans 38 buses with 949 stage cells, 1,364 repeaters, no hold cell and
435.42 um2, against 46, 1,256, 1,478, 1,001 and 627.77 um2 with the
20 ps of the settings. The wr buses keep their stage either way: the
segment into the bank misses the 40 ps guard band by 7.6 ps at any
staging, while the baseline's unstaged wr buses sign off with 38.8 to
45.7 ps.

## 11. Not done

signoff's clocks check on the start was not run. The cause of the
unbuffered tx nets of the baseline (161 um from `u_sched/tx_o[259]` to
`u_io_tx3_o_43/D`, with no repair buffer) was not found.
