# top-swc

## 1. Runs

The rerun, the baseline and the planned flow of the full swc arrangement
were run by `make rerun`, `make baseline` and `make planned` (with
`BUILD_DIR` set to a folder of their own) on the start of runs/start-swc,
side by side on two to four threads each. The flow files were the working
tree on top of commit 5e1b1ba, whose changes were committed in 05ec069,
and the planner was that of 5e1b1ba. The block views were those of
runs/start-swc: routed for the parser, written from the clock-tree
database for the bank (a variant that was not routed) and the scheduler.

None of the three runs finished detailed routing. Each was stopped during
the first repair iteration of the router, after 60 to 80 minutes of
detailed routing, so that the scheduler's own detailed route could have
the memory it needed (runs/blocks-swc). Nothing was extracted, and neither
the judge nor signoff was run at full size. The figures below come from
the logs and from `flow/top/report.tcl` on each flow's global-route
database with placement parasitics (`SPEF=placement`). They are interim
figures, not the bars.

## 2. Plan

`grouper plan` took 253.5 s on the full chip, against the 15-minute bar,
and the replay 0.1 s. Of 56 buses with 1,848 bits, it planned 6, left 22
unchanged and refused 28, each refusal with its reason. It added 26
repeaters (3.4 um2) and no stage flop. The change list holds 410 layer
ranges.

```
wr1      refused  0/3  setup coresync slow: short by 3103.0 ps, a segment misses setup between two partition clock arrivals
desc0    refused  0/3  setup coresync slow: short by 133.2 ps, a segment misses setup between two partition clock arrivals even with 3 stages on the 321 um trunk
tx0_cr   refused  0/3  setup coresync slow: short by 153.5 ps, a segment misses setup before the receiving partition's clock arrival even with 3 stages
```

The refusals follow from the trial tree's clock arrivals, given in the
table below for mode func at the slow corner. The stock tree builder puts
the partitions on a macro tree of their own and balances it against the
register tree of the trial's channel sinks with chains of up to 16 delay
buffers, so the partitions' clock pins spread over 400 ps and the channel
sinks arrive 260 to 660 ps after them.

| Point | Arrival |
|---|---|
| channel sinks (mean) | 1,565 ps |
| u_sched | 909 ps |
| u_bank_0 to u_bank_3 | 996 to 1,129 ps |
| u_parser_0 to u_parser_3 | 1,212 to 1,308 ps |

## 3. Interim figures

The baseline's owner's script set one stage on desc0, desc0_cr, desc2 and
desc2_cr (the four buses over its 300 um reach) and none elsewhere. The
figures of both flows are given in the table below, from the global-route
database with placement parasitics, in both modes, slow and fast.

| Figure | Rerun | Baseline | Planned |
|---|---|---|---|
| setup failing, func | | 679 of 1,900 (35.7%), -890.6 ps | 1,065 of 1,865 (57.1%), -733.2 ps |
| setup failing, coresync | | 823 of 1,900 (43.3%), -934.1 ps | 1,112 of 1,865 (59.6%), -818.0 ps |
| hold failing, func | | 786, -469.6 ps | 296, -147.4 ps |
| hold failing, coresync | | 498, -469.6 ps | 296, -215.4 ps |
| max-slew / max-capacitance | | 2 / 0 | 2 / 0 |
| stage flops | 0 | 64 | 0 |
| hold buffers (after tree, after global route) | | 16,209 and 692 | 8,353 and 300 |
| top cell area | | 1,329.8 um2 | 718.6 um2 |
| global-route overflow | 0 | 0 | 0 |
| router violations after the first pass | 508 | 1,432 | 1,118 |
| stage times (repair, tree, global route) | | 16 s, 190 s, 1,223 s | 8 s, 46 s, 399 s |

The worst planned path runs from the scheduler to a tx pin through an
unchanged bus. The planned chip has no stage flop and so no top-level
register, so `at_mean_arrival` gives the port budget no reference pin and
it counts from the clock source, while the planner counted it from the
channel arrival (specification 7.1).

```
u_sched/core_clk       318.84
u_sched/tx_o[140]      828.27   (509.4 ps clock to output, 165.7 ps slew)
u_port_tx1_o_68/Y      988.23
output external delay -120.00   required 255.00
slack                 -733.23   (VIOLATED)
```

The baseline's worst paths are hold buffer chains and the same tx pins.
Both flows are dominated by the top clock tree: 16,209 hold buffers in the
baseline after the tree show a skew that no bus plan can absorb.

## 4. Not run

Detailed routing did not finish, so there is no extraction, no signed-off
slack, no `grouper correlate`, no DRC, no judge, no signoff and no logic
check at full size. The rerun routed one copy only, and that copy too was
stopped. The bank's views belong to a variant that was never routed.
