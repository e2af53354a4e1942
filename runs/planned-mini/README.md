# planned-mini

## 1. Run

The planned flow of the mini arrangement was run by `make mini-planned` on
the second start of runs/start-mini: trial clock tree, clock arrivals,
`grouper plan`, replay, the stock clock tree, hold repair and routing with
the plan's layer ranges, extraction, signed-off slack and `grouper
correlate`. The flow files were the working tree on top of commit 5e1b1ba,
whose planner counts the chip-port budgets from the channel arrival. The
routing session ran on three threads beside other jobs. The judge steps
(cell lists, `grouper check`, signed-off slack of the baseline, signoff and
`flow/judge/judge.py`) were run with the commands of their make recipes,
because `make mini-judge` would have routed the rerun again on the second
start (section 6).

## 2. Plan

`grouper plan` took 3.4 s (2.9 s inside the planner) and the replay 0.4 s.
It planned 5 buses, left 23 unchanged and refused none, and added 88 stage
flops and 90 repeaters (33.9 um2). The planned buses are given in the
table below, with the worst predicted setup slack at the slow corner and
hold slack at the fast corner.

| Bus | Stages | Trunk | Layers | Cells | Setup | Hold |
|---|---|---|---|---|---|---|
| rx0 | 1 of 3 | 18.3 um | M4-M5 | 44 | +80.9 ps | -22.2 ps |
| rx1 | 1 of 3 | 19.0 um | M4-M5 | 44 | +68.6 ps | -21.9 ps |
| tx0 | 1 of 3 | 18.9 um | M4-M5 | 44 | +42.3 ps | +5.2 ps |
| tx1 | 1 of 3 | 18.7 um | M4-M5 | 44 | +42.9 ps | +8.8 ps |
| desc1_cr | 0 of 3 | 101.0 um | M6-M7 | 2 | +42.6 ps | +107.4 ps |

Each stage is one DFFHQNx1 per bit beside the chip pins, followed by an
INVx4 that restores the polarity. The new cells were placed on legal sites
by the planner, and `check_placement` passed without the legalizer.
`grouper check` on the routed netlist found one stage on every bit of rx0,
rx1, tx0 and tx1, none elsewhere, and every bus within its maximum.

![planned placement](planned.png)

The picture shows the stage blocks (red) beside the rx pins at the west
and east edges and the tx pins at the north and south edges, and the hold
buffers (blue) that remain at the rx stages.

## 3. Layer ranges

The routing session read the 498 `set_layers` lines of the change list
(`grouper::read_layers`), and `grouper::apply_layers` gave the range shared
by most planned nets to the router's clock range for the first global
route.

```
grouper: 483 planned nets routed on M4-M5 as non-leaf clock nets, beside 50 clock nets already in the design
grouper: 15 nets planned for M6-M7 keep the signal range
grouper: 483 planned nets back to SIGNAL, clock range restored
```

The routed length of the planned nets is given in the table below
(`layers.txt`, `routed_layers.tsv`).

| Range | Nets | Inside range | Outside | Share inside |
|---|---|---|---|---|
| M4-M5 | 483 | 9,065 um | 265 um | 97.2% |
| M6-M7 | 15 | 1,057 um | 286 um | 78.7% |

Of all planned wire (10,674 um), 10.0% lies on M6 and M7. The 15 nets of
desc1_cr and its ports, planned for M6-M7, got no range because the router
takes only one, yet 79% of their wire lies on M6 and M7, because their
trunk runs over partitions, where only M6 and M7 are free.

## 4. Against the baseline

The planned chip against the baseline (runs/baseline-mini) and the rerun
floor (runs/rerun-mini) is given in the table below, as the judge reads
them. Endpoints are those that head a timed path in the signed-off
sessions. Partition-bus endpoints run between partitions, and chip-port
endpoints belong to the rx and tx buses and their credit returns.

| Figure | Baseline | Planned |
|---|---|---|
| Setup failing, all, func | 50 / 315 (15.9%) | 0 / 403 (0%) |
| Setup failing, all, coresync | 94 / 315 (29.8%) | 7 / 403 (1.74%) |
| Setup failing, partition buses, func / coresync | 0 / 0 of 214 | 0 / 0 of 214 |
| Setup failing, chip ports, func | 50 / 101 | 0 / 189 |
| Setup failing, chip ports, coresync | 94 / 101 | 7 / 189 |
| Worst setup, func (slow) | -181.5 ps | +46.3 ps |
| Worst setup, coresync (slow) | -233.8 ps | -225.1 ps |
| Hold failing, func / coresync | 0 / 0 | 0 / 88 |
| Max slew, max capacitance | 0, 0 | 0, 0 |
| Stages, rx0 rx1 tx0 tx1 | 0 | 1 |
| Stages, every other bus | 0 | 0 |
| Hold buffers | 686 | 132 |
| Added top cell area | 54.38 um2 | 63.86 um2 (+17.4%, limit 56.01) |
| Global-route overflow (rerun 0) | 0 | 0 |
| Router DRC markers (rerun 0) | 0 | 0 |
| KLayout DRC markers (rerun 11,508) | 11,510 | 11,508 (M4.S.5 32 against 28) |
| Plan and replay | | 3.4 s, 0.4 s |
| Detailed route | 1,377 s | 1,155 s |

In func every endpoint passes. The stage flops clock the tx outputs and
capture the rx inputs on the top's own tree, so the port budgets, which
count from the mean arrival at the top's registers, now meet the registers
that they describe. Hold repair needed 132 buffers against the baseline's
686, because the rx inputs no longer enter a partition whose clock arrives
late.

Coresync fails bar 1 on two counts, both at the chip ports. In coresync
the rx stage flops take core_clk through the clock muxes and the parsers'
port-side trees, about 400 ps later than the tx stage flops, and both are
registers of core_clk, so the mean arrival that the port budgets count
from moves late. The unstaged tx credit inputs then miss setup by 225 ps,
and the tx outputs and rx inputs miss hold (88 endpoints, -72 ps at the
fast corner). The flow repairs hold in mode func only, and the planner
predicted these segments from the channel arrival of the trial tree
(330 ps), not from the mean over the registers. The failing endpoints read
as follows.

```
tx0_cr_i[0] (input)                  u_sched/tx_cr_i[0] (swc_sched)       -225.08
u_parser_0/rx_cr_o[1] (swc)          rx0_cr_o[1] (output)                  -15.31
coresync	fast	hold	gbp_rx0_s1_0/D	rx0_i[0]	-9.48
```

## 5. Predicted against signed off

`grouper correlate` joined the plan's predictions with the signed-off
slack of every bus. The worst setup slack of each bus at the slow corner is
given in the table below, in ps, predicted against signed off.

| Bus | func | coresync | Bus | func | coresync |
|---|---|---|---|---|---|
| rx0 | +336.5 / +204.5 | +80.9 / +34.5 | enq1 | +77.1 / +90.9 | +77.1 / +90.9 |
| rx0_cr | +120.6 / +157.7 | +43.9 / -15.3 | enq1_cr | +79.8 / +101.0 | +79.8 / +101.0 |
| rx1 | +335.6 / +240.0 | +68.6 / +74.8 | rdreq0 | +45.6 / +84.2 | +45.6 / +84.2 |
| rx1_cr | +137.1 / +176.8 | +55.8 / -1.7 | rdreq0_cr | +129.9 / +143.3 | +129.9 / +143.3 |
| wr0 | +68.1 / +96.4 | +68.1 / +96.4 | rdreq1 | +52.9 / +98.1 | +52.9 / +98.1 |
| wr0_cr | +113.8 / +128.8 | +113.8 / +128.8 | rdreq1_cr | +102.1 / +119.8 | +102.1 / +119.8 |
| wr1 | +104.4 / +129.7 | +104.4 / +129.7 | rddata0 | +108.7 / +136.8 | +108.7 / +136.8 |
| wr1_cr | +74.3 / +88.2 | +74.3 / +88.2 | rddata0_cr | +80.2 / +90.7 | +80.2 / +90.7 |
| desc0 | +50.7 / +68.7 | +50.7 / +68.7 | rddata1 | +92.0 / +102.6 | +92.0 / +102.6 |
| desc0_cr | +41.4 / +61.9 | +41.4 / +61.9 | rddata1_cr | +101.4 / +102.3 | +101.4 / +102.3 |
| desc1 | +61.8 / +78.0 | +61.8 / +78.0 | tx0 | +42.3 / +77.6 | +42.3 / +194.8 |
| desc1_cr | +42.6 / +46.3 | +42.6 / +46.3 | tx0_cr | +72.0 / +57.8 | +57.5 / -225.1 |
| enq0 | +110.8 / +132.4 | +110.8 / +132.4 | tx1 | +42.9 / +64.0 | +42.9 / +188.7 |
| enq0_cr | +63.6 / +90.3 | +63.6 / +90.3 | tx1_cr | +73.9 / +58.6 | +59.4 / -224.2 |

Over the 56 setup comparisons at the slow corner the prediction was low
by 1 to 45 ps on every partition bus, so the planner was on the safe side
there. It was high on the rx buses in func (+132 ps and +96 ps, at the
625 ps port clock) and on the credit returns at the chip ports in
coresync (+57 to +284 ps), whose cause `grouper correlate` gives as the
clock arrival. The guard band that it derives for the next run is 132 ps,
set by the rx buses.

## 6. Earlier planned runs and faults

The first planned run on these blocks stopped in `grouper plan` on
`swc_sched_slow.lib:103: cell swc_sched: input desc_i[2] has no setup
arc`: the scheduler never reads some descriptor bits, and its view has no
arc on them. The planner now times such a bit with a sibling's arc
(commit 10f393d).

The next plan refused wr0, wr1, desc0 and desc1, each short by 220 to
400 ps in coresync. `grouper::arrivals` kept the last clock pin that it met
on each partition, and in coresync a parser sees core_clk on its core pin
(205 ps) and, through the clock mux, on its port pin (611 ps). The arrival
file holds one figure an instance, so it now keeps the earliest pin, and
those buses were planned as unchanged. The cost is that the parsers' port
side is timed in coresync with the core pin's arrival.

That plan (before commit 5e1b1ba) added 11 repeaters on desc1 and no stage
and refused the four chip-port data buses. It was routed to the end and is
compared with this run in the table below. Its baseline ran on the first
start, and its figures are from the same scripts.

| Figure | First plan | This plan |
|---|---|---|
| Setup failing, func / coresync | 72 / 94 of 329 | 0 / 7 of 419 |
| Hold failing, func / coresync | 0 / 0 | 0 / 88 |
| Hold buffers | 840 | 132 |
| Planned wire on M6-M7 | 1.7% | 10.0% |
| KLayout markers, new against rerun | M4.S.5 +4 | M4.S.5 +4 |

Three faults of the flow itself showed in these runs. Three makes of the
same arrangement shared the stamp files' temporary names and truncated each
other's, so the stamps now use a temporary file of their own. The routing
script was edited while two sessions ran it, and OpenROAD, which reads its
script as it executes it, stopped with `invalid command name "cement"`.
A later make of the judge's inputs found the shared planner binary rebuilt
and the start's setup changed, and planned the chip again, which is how
this run came to use the newer planner.

## 7. Verdict and what was not checked

The judge fails the planned chip on four bars: setup in coresync (1.74%
of 403 endpoints), hold in coresync (88), four new M4.S.5 markers against
the rerun, and added area (63.86 um2 against 56.01). The area comes from
the 88 stage flops and their inverters (33.9 um2) and a clock tree three
times the baseline's, which the 554 fewer hold buffers do not make up.
Both chips pass placement, containment, overflow, router DRC, slew,
capacitance and `grouper check`. signoff (`--only
timing,placement,routing`) failed the planned chip on `slack` (coresync
only), `clocks` (port skew in coresync: the 88 port registers spread by
143 ps against 30 ps, for the reason of section 4) and `constrained`
(gbp_tx0_s1_17/D and gbp_tx1_s1_17/D, stage flops on the tx bit that the
scheduler ties off). The judge's planted faults (`flow/judge/faults.sh`)
were all caught on this run's inputs.

The rerun floor comes from the first start (runs/rerun-mini). The chip
testbench and the equivalence proof of bar 2 were not run on the planned
netlist. The KLayout deck ran on 17 windows of 10 um, not on the whole die.
No ECO round was run.
