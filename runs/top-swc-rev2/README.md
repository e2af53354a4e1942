# top-swc-rev2

## 1. Runs

The rerun, the baseline and the planned chip of the second revision were
built by the make targets of `flow/top.mk` and `flow/planned.mk` on the
frozen start of runs/start-swc (routed views of all three masters), beside
each other and beside CI runs on 15 cores and 47 GB. The flow files and
the planner are those of the commits named in each section. Memory bound
the schedule: a detailed route of the swc top holds 17 to 19 GB on four
to six threads, so at most two ran at a time, and the rerun's copies were
stopped twice to let the baseline and the planned chip through.

## 2. Plan

`grouper plan` ran on the frozen start with `margins.plan_short_ends`
(commit 8fb7f41, 95.1 s; the planner of commit 00ceb98 writes the same
change list byte for byte in 139.7 s). Its summary line and the clock
means that it predicts before routing are given below.

```
56 buses: 28 planned, 28 unchanged, 0 refused; 692 stage cells, 854 repeaters, 134 hold cells, 301.37 um2 added
core_clk func slow: aim 861.33 ps, predicted mean of 988 top registers 867.02 ps; tx I/O groups -5.5 to -6.5 ps from it
pclk_0..3 func slow: aim 646.02 ps, means 645.7 to 648.7 ps
```

Without `plan_short_ends` the same inputs gave `0 planned, 8 unchanged,
48 refused`: the routed masters' arcs leave the segment into a bank (wr)
or out of the scheduler (rdreq, enq and rddata credits) 89 to 167 ps short
of setup, guard band and skew margin included, whatever the staging, and
the tx credit returns 3 to 56 ps short after their I/O register. 24 buses
are planned short with those ends taken as given. The first lines of the
report are given below.

```
bus              class    width status    stages   manh_um  route_um  detour layers     setup_ps   hold_ps  cells  hold  area_um2
wr0              wr         132 planned      1/3     102.6     104.0    1.3% M4-M5        -117.9     -29.1    264     0     50.04
desc0            desc        14 planned      2/3     326.9     331.1    1.3% M6-M7           4.0      18.7     56     0     10.61
enq0_cr          enq_cr       2 planned      1/3     130.3     130.3    0.0% M4-M5        -109.2      21.7      4     0      0.76
rdreq0           rdreq       14 unchanged    0/3     128.8     137.9    7.0% M4-M5        -127.4     113.4      0     0      0.00
tx0_cr           tx_cr        2 planned    1+1/3     142.7     145.3    1.9% M4-M5         -16.1       7.3      4     0      0.76
tx1              tx          72 planned    0+1/3     153.3     153.3    0.0% M6-M7          59.7      14.6     72     0     10.50
```

## 3. Baseline

The owner's script (`flow/top/owner.tcl`, reach 300 um) staged desc0,
desc2 and their credit returns once (32 stage flops, 10.73 um2), and the
five stock sessions added 1,906 cells (223.45 um2) before the detailed
route, which ended with no violation (commit 502ad9c for the flow files).
Its timing from the flow's own report on the extracted chip
(`flow/top/report.tcl`, slow and fast corners with the 5% derate) is given
below.

```
mode                         func     coresync
endpoints                    2709     2709
setup_failing                404      692
setup_failing_pct            14.91    25.54
setup_worst_slow_ps          -293.75  -293.75
hold_failing                 29       317
hold_worst_fast_ps           -103.52  -89.56
max_slew_violations          9        9
max_capacitance_violations   0        0
grt_overflow_last            0
router_drc_markers           0
```

The logic checks of the judge (`flow/judge/logic.sh`) pass on the final
netlist: the chip testbench (six runs, partitions from RTL) and the
equivalence proof of 2,498 outputs with the 624 registers of the stage
record (592 I/O registers and the owner's 32 stage flops).

signoff (`timing,placement,clocks`, the routing check left out) gave the
verdicts below. Setup misses 404 and 692 of 2,169 endpoints at the slow
corner, worst on `u_parser_3/desc_o[3]` into `u_sched/desc_i[45]`, a
239 um desc bus that the owner's reach leaves unstaged. Hold misses up to
144 ps on the tx credit inputs. The clocks check fails only on the skew of
the core-clock port registers at the fast corner, 30.4 ps in func and
38.3 ps in coresync against 30 ps, the fast-corner spread of
runs/start-swc; the clock slew at typical is 12.0 ps.

```
PASS  placement    4 of 4 items passed
PASS  parasitics   3 of 3 items passed
PASS  corners      11 of 11 items passed
PASS  sdc          23 of 23 items passed
PASS  constrained  19 of 19 items passed
PASS  exceptions   3 of 3 items passed
FAIL  slack        18 of 30 items passed
FAIL  clocks       11 of 13 items passed
FAIL  electrical   7 of 13 items passed   (9 I/O-register D pins over 320 ps slew)
```

KLayout DRC ran on a sample of the die (`DRC_SAMPLE=48`: 35 main windows
of 20 um at a stride of 5, and 9 latch-up windows of 100 um at a stride
of 2), in 50 minutes on four processes (9,135 processor seconds). It
found 47,466 markers. Those of the supply-grid via rules (section 12.2.3
of the measurement chapter) are most of them, as the counts below show.
With no rerun (section 5), none of them can be called new or old.

```
klayout_drc V4.M5.AUX.2      23056
klayout_drc V2.M3.AUX.2      10419
klayout_drc V7.M8.AUX.2      4165
klayout_drc LIG.S.4-5        2752
klayout_drc V1.S.4           2751
klayout_drc V6.M7.AUX.2      2520
klayout_drc V5.M6.AUX.2      984
klayout_drc M1.S.2           322
klayout_drc M4.S.2           266
klayout_drc M4.S.5           206
```

The baseline's tree-step logs and stage times were overwritten when a
change to `flow/top/stock.tcl` (read only by the planned flow's route
step) restarted its stock sessions, which were stopped after the tree
step; the tree step was run once more to restore its coresync log, and the
stage times of global and detailed routing are lost. Its database,
netlist and the logs of global and detailed routing are those of the run.

![baseline placement](baseline.png)

The picture shows the partitions in grey, stage flops in red, hold
buffers in blue, port buffers in yellow and every other top cell in pink.

## 4. Planned chip

The plan of section 2 was replayed and taken through the same five stock
sessions, with the plan's guides loaded after every global route. Its
first detailed route on those guides did not get through its first pass
(213,041 violations a tenth of the way on one-tile guides, 140,971 a fifth
of the way on guides widened by a tile, against 93 and 234 on the
baseline), and a third was killed by the kernel when the machine ran out
of memory. The route that finished (commit e2d961b, `DRT_GUIDES=router`)
runs a fresh global route just before the detailed route, so the planned
nets kept the plan's layers through the repair steps but not in the
routed chip: 32.1% of the planned wire lies in its range (3.9% on M6 and
M7). The detailed route took 3,511 s on ten threads and ended with no
violation; the stock sessions added 2,232 cells (213.17 um2) to the plan's
1,680.

The timing from the flow's own report on the extracted chip is given
beside the baseline's in the table below (slow and fast corners, 5%
derate).

| Figure | Baseline | Planned |
|---|---|---|
| endpoints | 2,709 | 3,395 |
| setup failing, func | 404 (14.91%), worst -293.75 ps | 356 (10.49%), worst -140.45 ps |
| setup failing, coresync | 692 (25.54%), worst -293.75 ps | 644 (18.97%), worst -187.65 ps |
| hold failing, func | 29, worst -130.9 ps | 297, worst -108.4 ps |
| hold failing, coresync | 317, worst -145.7 ps | 418, worst -116.6 ps |
| max-slew / max-capacitance | 9 / 0 | 2 / 0 |
| cells added by the plan or owner | 32 stage flops (10.73 um2) | 1,680 (301.37 um2) |
| cells added by the stock sessions | 1,906 (223.45 um2) | 2,232 (213.17 um2) |
| global-route overflow, router violations | 0, 0 | 0, 0 |

The logic checks pass on the planned netlist: the chip testbench (six
runs), the equivalence proof of 3,158 outputs with 1,284 registers (692
stage flops and 592 I/O registers), and `grouper check`.

signoff (`timing,placement,clocks`) fails slack, clocks and electrical, as
on the baseline. Setup misses 356 and 644 of 2,829 endpoints at the slow
corner, worst on `u_sched/rdreq_o[13]` into `u_bank_0/rdreq_i[13]` (func)
and `rx0_i[37]` into its I/O register (coresync). The clocks check fails
the core-clock port skew at all three corners in func (30.9 ps at slow)
and at typical and fast in coresync, where the baseline failed at fast
only: the stage flops move the mean of the top registers on core_clk
(review T4). Two stage flops of tx3_cr miss minimum pulse width by 2.5 ps.

`grouper correlate` joined the prediction of every bus with the signed-off
slack. At the slow corner the setup error (predicted less signed-off) has
a mean of -3.3 ps and a 95th percentile of 72.2 ps over 112 samples,
against the bars of 20 ps and the 40 ps guard band: the mean is met, the
tail is not, and the correlation asks for a guard band of 73.1 ps. The
planner is most optimistic on the rx credit returns (144 to 159 ps in
func, 64 to 84 ps in coresync), unstaged chip-port buses out of a parser,
and most pessimistic on tx0 and wr0 (59 to 67 ps).

The sampled KLayout DRC of the planned chip, on the same 44 windows as
the baseline's (23 of them unchanged and taken from the cache, 21 checked
in 11 minutes on six processes), found 47,443 markers, and
`flow/top/drc_compare.py` with the baseline as reference gave no rule
above it (lines below). The bar compares with the rerun, which was not
run, so this is a comparison with the baseline only.

```
rule                      reference        run      new
M4.S.5                          206        198        0
M5.S.5                           18         10        0
V4.M5.AUX.2                   23056      23056        0
V5.M6.AUX.2                     984        977        0
total                         47466      47443        0
pass no rule above the reference
```

![planned placement](planned.png)

## 5. Not done

The rerun was started three times and stopped each time for memory in
favour of the baseline and the planned chip, so there is no noise floor,
and the judge (`make judge`) was not run: the DRC, router-marker and
overflow bars and the added-area bar are unmeasured by it.
signoff's clocks check and the arrivals against an extracted copy were not
run on the start, no ECO round ran at full size, and release 1.0 (`make
full` from a clean checkout) was not attempted.
