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
