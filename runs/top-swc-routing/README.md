# top-swc-routing

## 1. Change and start

The top's global router derated every layer from M2 to M7 by 0.25, and
on the planned chip of runs/top-swc-slvt it put 71% of the planned
buses' routed wire on M3, which has nearly twice the resistance of M5.
The top uses about 2% of its routing resources, so that choice was the
router's via saving, not congestion (runs/top-swc-slvt, section 10).
Commit e8aa482 derates M2 and M3 by 0.85 and keeps 0.25 above, in one
proc (`routing_layers` in `flow/top/setup.tcl`) that the stock sessions
of both flows, the rerun, the ECO round and the start's check copy call.

The start was built again by make, since `setup.tcl` is one of its
inputs, and gave the same `start.def` and arrivals file as before
(SHA-256 89173aff... and 8afacc91...), so every chip below stands on the
SLVT start of runs/top-swc-slvt. The planner's binary had changed
(commits f35a4da and aa428c1, which touch only correlation and the ECO
round), so the plan was made again, with the same summary line and the
same 627.77 um2.

## 2. Runs

`make -j2 baseline planned` built both chips in one make run from
00:44 to 01:36, and `make RERUN_COPIES=. rerun` routed one copy of the
start after them. The second copy was not routed again, because the two
copies of runs/top-swc-slvt gave byte-identical routes. The judge was run
with make's `-o` on the built stages (absolute paths). Its first run
left the cell counts, areas and placement check of both chips from the
earlier chips, because `-o` on `6_final.odb` also keeps their dependants
from being rebuilt; those files were removed and the judge run again, and
its figures below are from that second run.

The route times and results are given in the table below.

| Run | Detailed route | Router violations | Overflow | Stock cells added |
|---|---|---|---|---|
| baseline | 1,663 s | 0 | 0 | 1,462 (141.48 um2) |
| planned chip | 1,853 s | 0 | 0 | 3,184 (243.54 um2) |
| rerun | 1,553 s | 0 | 0 | |

The planned buses' routed wire now lies 33.9% in its layer range (9.1%
before), with 52% of it on M5 and 24% on M3, as `layers.txt` shows.

```
planned_wire_in_range_pct  33.9
planned_wire_M3_um         54227.9
planned_wire_M4_um         38864.3
planned_wire_M5_um         117507.0
planned_wire_M6_um         2341.2
planned_wire_M7_um         6517.8
```

![baseline placement](baseline.png)

![planned placement](planned.png)

## 3. Judge

The judge's table (`judge.md`) is given below.

```
| Bar | Mode | Baseline | Planned | Limit | Planned passes |
| setup failing endpoints | func | 4.71% | 0.03% | 1.00% | yes |
| hold violations | func | 252 | 244 | 0 | **no** |
| max-slew violations | func | 6 | 11 | 0 | **no** |
| max-capacitance violations | func | 0 | 0 | 0 | yes |
| setup failing endpoints | coresync | 13.47% | 5.88% | 1.00% | **no** |
| hold violations | coresync | 436 | 370 | 0 | **no** |
| max-slew violations | coresync | 6 | 11 | 0 | **no** |
| max-capacitance violations | coresync | 0 | 0 | 0 | yes |
| stages equal and within maximum |  | pass | pass | pass | yes |
| chip testbench on the final netlist |  | pass | pass | pass | yes |
| equivalence with the reported stages |  | pass | pass | pass | yes |
| stage flops against the reported stages |  | pass | pass | pass | yes |
| placement legal |  | yes | yes | yes | yes |
| added cells outside channels and islands |  | 0 | 0 | 0 | yes |
| new KLayout DRC markers |  | 6 | 431 | 0 | **no** |
| router DRC markers |  | 0 | 0 | 0 | yes |
| global-route overflow |  | 0 | 0 | 0 | yes |
| added top-level cell area |  | 179.72 um2 | 968.32 um2 | 185.11 um2 | **no** |
| planning run time |  |  | 34.2 s | 900.0 s | yes |
```

In func one endpoint of 3,689 fails setup on the planned chip
(`gbp_desc1_s2_*`, -4.2 ps, predicted +40.7 ps), against 26 before.
In coresync the planned chip fails only on the rx inputs of parsers 0
to 2 (216 endpoints, down to -113.8 ps) and that desc1 endpoint. The rx
misses are the hold buffers that the port taps' corner swing needs
(runs/top-swc-slvt, section 10), and the baseline has them too. signoff
passes clocks, constrained, corners, exceptions, parasitics, placement
and sdc on both chips and fails slack and electrical on both.

`grouper correlate` gives a mean setup error (predicted less signed
off) of -10.4 ps over 112 samples and asks for a guard band of 37.0 ps,
within the 40 ps the plan used, so both correlation bars are met for the
first time. Its largest errors are listed below.

```
tx3              func       slow  setup          59.0           0.5      58.5
desc1            func       slow  setup          40.7          -4.2      44.9
desc3            func       slow  setup          45.9           8.9      37.0
enq0             func       slow  setup          41.9           8.8      33.1
tx1              func       slow  setup          42.5          10.4      32.1
```

The 11 max-slew violations are second-stage desc1 and desc3 flop inputs
(up to 372 ps against 320) and three tx I/O-register inputs; the
baseline's 6 are all tx I/O-register inputs. The tx nets from the
scheduler's south pins are left unbuffered because, at placement
parasitics, `tx3_from[43]` of the baseline has a slew of 285 ps (limit
320) and +109.5 ps of setup slack with an ideal clock, so neither
repair_design nor repair_timing acts on it (a timing session on the
baseline's `2_repair.odb`). Hold still fails on the wr inputs of the
banks, the rx inputs and the tx credit inputs, as before.

Of the planned chip's 431 new KLayout markers (44 sampled windows), 266
are the pairs of the 133 added flops and 165 are not explained: 90
M4.S.5, 60 V5.M6.AUX.2, 14 M5.S.5 and 1 M4.S.3, all on the upper
layers to which the new derating moved the planned wire. The router's
own rules do not flag them. On the chip of runs/top-swc-slvt, routed
mostly on M3, every new marker was explained. The baseline has 6 new
markers.

The added area is unchanged by the routing: the plan's 627.77 um2 with
1,001 hold cells and 1,256 stage flops, as in runs/top-swc-slvt.

## 4. The plan's guides at full size

The detailed route on the plan's own guides (`DRT_GUIDES=plan`) was
tried on this planned chip's `4_grt_coresync.odb` with every guide
widened by three planning tiles (a run-time copy of `tcl/grouper.tcl`
with `-widen 3`, matching the three tiles over which the planner's
congestion model spreads a wide bus). The route session wrote its
`4_grt.odb` with the guides loaded, and a session of two router passes on
it (`-droute_end_iter 1`, 56 min on six threads, 18.3 GB) gave the counts
below.

| Pass | Violations |
|---|---|
| first | 488,948 |
| second | 13,072 |

Every earlier full-size attempt had been stopped inside the first pass,
so the second pass's drop was not known before. Of the 13,072 left,
13,061 touch a planned net, and most lie on a few buses, as the counts of
violations by net family below show.

```
gbp_rddata3_g0n1   6694
gbp_desc3_g1n1     5493
gbp_desc1_g1n1     5276
wr1_from           3437
wr3_from           1571
rddata3_from        421
```

By type they are end-of-line keep-out (5,756), shorts (3,888), cut
spacing (1,855), metal spacing (692), end-of-line spacing (556) and cut
shorts (325), most of them on M5, M3 and M4. The plan's unwidened guides
put up to 438 nets through one 10 um tile on M6 and M7 (156 tracks each
way) at the scheduler's west edge, and 62 tiles carry more nets than 75%
of their M6 and M7 tracks, while the planner counts no overflow: its
model skips the end tiles of every path, where the pins lie, and spreads
bits over neighbouring tiles that the unwidened guides do not give.

## 5. ECO rounds

`make eco` ran both rounds on this planned chip (absolute `-o` files).
Each round moved the 14 repeaters of desc1's second segment
(`gbp_desc1_g1r1_*`) and routed only their 28 nets (56 s of routing in round 2). Both
were kept: no unedited endpoint newly failed, and the unedited endpoints'
negative slack moved by less than 0.5 ps. The figures of the two rounds
are given below (`round1/figures.txt`, `round2/figures.txt`).

| Round | func setup failing | coresync setup failing | Edited worst setup | Unedited largest change |
|---|---|---|---|---|
| before | 1 | 217 | -4.18 ps | |
| 1 | 1 | 217 | -1.10 ps | 10.7 ps setup, 8.4 ps hold |
| 2 | 0 | 216 | +0.82 ps | 1.7 ps setup, 1.3 ps hold |

After round 2 no endpoint of func fails setup by the flow's own timing,
and coresync fails only on the rx inputs. The stock hold repair that
ends the last round then ran on the kept database (523 hold buffers in
func, 38.13 um2); its detailed route ended after 64 passes with 10
violations (5 metal spacing, 3 end-of-line keep-out, 1 end-of-line
spacing, 1 cut spacing), so the ECO's closing hold step does not yet
route clean at full size. Its coresync session was stopped at 30% of a
pass to end the session, so `make eco` did not finish and no ECO chip
was extracted or judged. The rounds' figures are the flow's timing
(`signed_off.tcl`), not the judge's.

## 6. The plan's guides, routed on

A full detailed route on the three-tile guides of section 4 was started
from the same `4_grt.odb` (64 passes allowed) and stopped after eight
passes to end the session, about 90 minutes in. Its violation count
after each pass is given below.

| Pass | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Violations | 488,948 | 13,072 | 7,160 | 5,044 | 4,783 | 4,530 | 4,327 | 4,200 |

From the fourth pass on the count falls by 3 to 5% a pass; at that rate
the router would not end clean within its 64 passes on these guides.

## 7. Causes of the new DRC markers and slew violations

Both causes were measured on the chips of this record after the run,
with no routing: the markers on the sampled DRC windows with small
single-thread KLayout runs on cut windows and synthetic layouts, the
slew on copies of `4_grt.odb` and on `6_final.odb` with its SPEF in
OpenROAD sessions of two threads.

The new KLayout markers of the planned chip that no added flop explains
are given in the table below, with the rerun's and the baseline's
counts of the same rules.

| Rule | Rerun | Baseline | Planned | New on planned |
|---|---|---|---|---|
| M4.S.3 | 5 | 4 | 6 | 1 |
| M4.S.5 | 206 | 212 | 296 | 90 |
| M5.S.5 | 4 | 0 | 18 | 14 |
| V5.M6.AUX.2 | 971 | 967 | 1,031 | 60 |

Every V5 cut of the router's VIA56 on an M6 route is marked by
V5.M6.AUX.2 (93 of 93 in the planned chip's windows, 33 of 33 in the
rerun's), so the 60 new markers are the 60 extra M5-to-M6 vias of the
planned wire. The deck's line asks for the cut's flush edges with M6 at
90 degrees, as its V4.M5 line does for the vertical M5, where M6 is
horizontal and V3.M4.AUX.2 asks for 0. With 0 degrees the rule marks no
signal via on the cut windows and still marks a V5 under a wider M6 and
a turned V5 on a synthetic layout. The deck is the platform's and the
bar still counts these markers.

The M4.S.5, M5.S.5 and M4.S.3 markers are 53 places where line ends on
adjacent M4 or M5 tracks are staggered by 1 to 40 nm, 72 of the 114 new
M4.S.5 edges by 1 nm, mostly at via pads and router patches of the pin
access stacks. All lie on the rddata1 and rddata3 nets where the plan
packs a column of flops and repeaters between u_bank_1, u_sched and
u_bank_3 (window_12_7 holds 786 VIA34 cuts against 74 in the rerun).
The technology LEF has a keep-out for such ends (EOLKEEPOUT with a side
reach of 0.02425 um), but at 1,000 database units a micron the reach
rounds to 24 units, the adjacent-track space, and the router counts only
corners strictly inside the box, so the rule never fires and the router
reports no violation. The router's reading comes from the public
OpenROAD source, not the installed binary. A run-time copy of the
technology LEF with a side reach of 0.025 on M4 and M5 (0.033 on M6 and
M7) for every chip would let the router see the rule; it was not tried.

The max-slew violations (11 pins on the planned chip, 6 on the
baseline, limit 320 ps) cross the limit only after detailed routing and
extraction. On the parasitics that the repairs saw every pin was under
it, so the last `repair_design` repaired no net in either flow, and the
route stage runs no design repair. The lines below are from the slow
corner in func.

| Pin | Chip | Placement | Repairs' routes | Router's global route | Extracted |
|---|---|---|---|---|---|
| u_io_tx3_o_39/D | baseline | 271.7 | 234.6 | 234.6 | 373.2 |
| u_io_tx3_o_39/D | planned | 271.7 | 192.3 | 234.5 | 368.0 |
| gbp_desc3_s2_6/D | planned | 212.6 | 169.4 | 264.5 | 372.3 |
| gbp_desc1_s2_9/D | planned | 204.4 | 184.3 | 283.9 | 368.7 |

On these dense bus wires the extracted capacitance is up to 37% above
the layer RC (tx3_from[39]: 27.2 fF at global route, 36.2 fF
extracted, with the same 3.03 kohm), and the scheduler's output pins
turn that into up to 1.76 times the slew. On the planned chip the
repairs time the planned nets on the plan's routes lifted to M6 and M7,
while with `DRT_GUIDES=router` the detailed router follows a fresh
global route on M3 to M5, where the same database already shows 7 slew
violations and a setup WNS of -43.0 ps against the repairs' -10.5 ps.
A `repair_design -slew_margin 45` on the router's global route, tried on
copies of `4_grt.odb` without routing, left no slew violation at global
route and added 498 buffers (85.4 um2) to the planned chip and 364
(53.3 um2) to the baseline, and cost setup on the planned chip
(placement WNS -16.8 to -51.6 ps). It was not routed or extracted and
is not in the flow.

## 8. Not done

The judge did not run on a chip after the ECO rounds, and the ECO's
coresync hold session was stopped (section 5). The second rerun copy was
not routed (see section 2). The full route on the plan's guides was
stopped after eight passes (section 6).
