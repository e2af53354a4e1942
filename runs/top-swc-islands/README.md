<!-- ==========================================================================
     runs/top-swc-islands/README.md
     swc chips on a start whose parsers carry a repeater island
     ========================================================================== -->

# top-swc-islands

## 1. Run

This record holds the first full-size build with a repeater island: the
parser master hardened again with one island, a new start that gives
every parser instance its island, and the rerun, baseline, planned chip
and judge built on it. The machine had been replaced, so the build folder
started empty and every master was hardened from RTL. Flow code of commit
44d4736; the stock repair steps are those of commit 1bd1b33 (the first
build of runs/top-swc-margins). The commands and times are given in the
table below (15 cores, 47 GB).

| Step | Command | Start (UTC) | Time |
|---|---|---|---|
| scheduler and bank | `make -j2 BLOCK_CORES=7 block-swc-swc_sched block-swc-swc_bank` | 21:04 | 101 and 31 min |
| parser with island | `make BLOCK_CORES=4 block-swc-swc_parser` | 21:28 | 33 min |
| start to judge | `make -j2 RERUN_COPIES=. full` | 22:49 | 1 h 55 min |

One rerun copy was routed, not two: the two copies of every earlier start
came out byte-identical, and the second would have shared the machine
with two other detailed routes. The inputs and results are identified in
the table below (SHA-256, first 16 digits).

| File | SHA-256 | Against the release |
|---|---|---|
| `swc_bank.lef`, `_slow.lib`, `_fast.lib` | `43cdf74dbc0848a6`, `3e49c6b797db2484`, `2d1c3ad02efbb689` | identical |
| `swc_sched.lef`, `_slow.lib`, `_fast.lib` | `af7743ad757d3446`, `a947a7a295fb1a51`, `b2bfc028c4f1ac2f` | identical |
| `swc_parser.lef`, `_slow.lib`, `_fast.lib` | `1891a651fd8a37ba`, `96619426b327bd0a`, `0a6c5bf46773b9bb` | new (island) |
| `start/start.def` | `b47cea9774998ed0` | new |
| `start/clock_arrivals.json` | `f88d8680a289d369` | new |
| `planned/plan/changes.jsonl` | `8255bef8aa1dd612` | new |
| `rerun/routed.def` | `9423ee9798d4728d` | new |

The bus table is the frozen one (`96c382756fb06cb3`). The plan ran once
on this start, inside `make full`; nothing was changed after it.

## 2. Parser with its island

The island `rep` (54.000, 33.480, 64.800, 38.880 um in master
coordinates, 20 rows) lies east of the parser's middle. The block flow's
lines are:

    islands: rep 54.000 33.480 64.800 38.880, 20 rows, 0 taps removed, obstructed on M2,M3,M4,M5
    islands_abstract: rep RECT 54.000 33.480 64.800 38.880 ; open on 11 layers
    islands_abstract: 741 supply shapes on 18 net layers added to the pins

The parser's figures against those without the island (runs/blocks-swc)
are given in the table below, from the views' own timing reports.

| Figure | Without island | With island |
|---|---|---|
| cells | 14,436 | 14,256 |
| setup at slow | -8.8 ps | -28.7 ps |
| hold at fast | +8.0 ps | +6.4 ps |
| insertion core_clk, slow/fast | 88/64 ps | 87.8/64.2 ps |
| insertion port_clk, slow/fast | 116/83 ps | 116.4/83.1 ps |

The worst setup path runs inside the rx FIFO (`u_rx_fifo.full` to
`u_rx_fifo.entries[1][284]`), register to register; three endpoints miss.
The island changed the parser's placement; the path was not looked into
further. The master's picture shows only the island blockage, so it is
not copied here.

## 3. Start

Since `place_macro` moves a partition onto the track grid of its pins,
the parsers now stand on a 2.16 um step (the first mini start without it
stopped in `add_islands`: `place_macro` had put a parser 24 nm above its
row). The parsers moved down by up to 1.1 um against the release's start.
The islands as placed and the start's island check are given below, from
`start/start.txt`.

    u_parser_0   R0  rep   75.168 376.920  85.968 382.320  20 rows of 200 sites, 2 taps a row
    u_parser_1   R0  rep   75.168 130.680  85.968 136.080  20 rows of 200 sites, 2 taps a row
    u_parser_2   MY  rep  607.800 376.920 618.600 382.320  20 rows of 199 sites, 2 taps a row
    u_parser_3   MY  rep  607.800 130.680 618.600 136.080  20 rows of 199 sites, 2 taps a row

    island_check islands            4
    island_check test_cells         8
    island_check kept_in_island     8
    island_check rows_out_of_reach  0
    island_check check_placement    fail Padding_failures
    island_check island_placement   pass
    island_check router_markers     0
    island_check island_markers     0
    island_check unrouted_nets      0
    island_check result             pass

So a flop and an inverter placed in each of the four islands, two of
them in FN instances, stay there after legalization, pass
`check_placement_islands` and route with no marker. The clock figures of
the start are given in the table below, beside the release's start.

| Figure | Release start | This start | Aim |
|---|---|---|---|
| P (core_clk, slow) | 638.8 ps | 638.8 ps | |
| partition registers from P, slow / fast | 3.8 / 20.2 ps | 3.0 / 20.8 ps | 30 ps |
| top flops from P, slow / fast | 3.8 / 45.0 ps | 2.8 / 52.2 ps | 10 ps |
| I/O register clock slew, typical | 9.2 ps | 9.2 ps | 60 ps |
| derate cost, partition into a tx I/O register | 60.3 ps | 60.3 ps | |

## 4. Chips

The plan planned 46 of 56 buses and refused none, with 1,377 stage
cells, 1,480 repeaters and 1,000 hold cells (649.74 um2), in 31.8 s
(34.5 s with replay). It asked for no island, and no planned cell lies in
an island: every parser has a 20 um channel on each side. On both
routed chips the four islands hold only their 160 taps and filler and
decap cells; no repair put a logic cell there. The judge's bars are
given in the table below, against the first margins build
(runs/top-swc-margins), which has the same flow steps on the release's
start.

| Bar | Mode | Margins 1 (baseline / planned) | This build (baseline / planned) | Limit |
|---|---|---|---|---|
| setup failing endpoints | func | 4.79% / 0.03% | 5.64% / 1.39% | 1.00% |
| setup failing endpoints | coresync | 16.47% / 7.83% | 16.67% / 7.66% | 1.00% |
| hold violations | func | 8 / 9 | 6 / 7 | 0 |
| hold violations | coresync | 17 / 66 | 6 / 7 | 0 |
| max-slew, max-capacitance violations | both | 0 / 0 | 0 / 0 | 0 |
| stages, testbench, equivalence, stage flops | | pass / pass | pass / pass | pass |
| placement legal, nothing outside channels and islands | | yes / yes | yes / yes | yes |
| new KLayout DRC markers (sampled windows) | | 10 / 444 | 0 / 360 | 0 |
| router markers, overflow | | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 381.20 / 1185.43 | 405.91 / 1217.79 | 418.09 |
| planning run time | | 33.9 s | 34.5 s | 900 s |
| correlation: mean error, guard band | | -5.1, 36.4 ps | +0.5, 41.6 ps | 20, 40 ps |

The correlation figures are from `grouper correlate`, setup at the slow
corner, 112 samples: the mean of predicted less signed off, and the guard
band of its own summary line. The guard band is 1.6 ps over the 40 ps the
plan used, so that bar is missed in this build.

Every partition bus of the planned chip meets setup (0 of 2,533
endpoints fail, worst +1.8 ps), as in margins 1. The func misses are chip
ports: 49 rx0 inputs (worst -21.8 ps) and the tx2 and tx3 credit inputs
(-3.7 and -2.4 ps), all with the judge's cause "port budget counted from
the top's mean clock arrival" (known issue 3 of the README). In coresync
all 288 rx inputs fail, as in margins 1. The baseline's misses are its
unstaged desc buses (worst -235.6 ps) and the buses that the owner's
reach leaves short, as before. The hold misses of the planned chip are
three wr2 bank inputs (-3.5 to -4.7 ps at fast) and four tx credit
inputs (-28.8 to -33.6 ps), the same kinds as in margins 1; the
baseline's six are tx credit inputs. 43.1% of the planned wire lies in
its layer range (32.5% in margins 1), 3.2% on M6 and M7.

Of the planned chip's 360 new KLayout markers, 262 are the LIG.S.4-5 and
V1.S.4 pairs of the 131 added flops in the sampled windows; 98 are not
explained (90 M4.S.5, 8 V5.M6.AUX.2). The stock steps added 5,479 cells
(468.41 um2) to the planned chip and 4,125 (367.63 um2) to the baseline.
The detailed routes took 1,838 s (baseline) and 1,784 s (planned), each
with no violation left.

![planned chip placement](planned.png)

The picture shows the planned chip: partitions in grey, the plan's cells
(stage flops, repeaters and hold cells, named `gbp_`) in red, the stock
hold buffers in blue, the local clock trees in green, the port buffers in
yellow and every other top cell in pink. The islands are too small to
see at this scale.

## 5. signoff

signoff's verdicts are the same on both chips: constrained, corners,
electrical, exceptions, parasitics and sdc pass; slack, placement and
clocks fail. The placement and clocks items that fail are:

    placement  check_placement: padding (4): u_parser_0, u_parser_1 and 2 more
    clocks     port_skew/coresync/FF/core_clk 0.030734 ns (at most 0.03), u_io_tx3_o_23/CLK at 0.3999,
               mean 0.4306; 11 of 592 port registers over        (baseline; planned 0.03045 ns)

The placement failure is the padding check of `check_placement`, which
walks each parser's whole bounding box and so counts the island taps;
the judge's own check (`check_placement_islands`, which accepts only
those failures) passes on both chips. signoff offers no setting for it.
The clocks failure is new with this start: the top flops come 52.2 ps
early at fast against 45.0 ps on the release's start, and 11 port
registers on core_clk lie 0.5 to 0.7 ps beyond signoff's 30 ps skew
limit at the fast corner in coresync. Why the start's fast-corner swing
grew when the parsers moved by about a micrometre was not looked into.

## 6. Mini

The mini arrangement carries the same island (5.4 x 2.7 um). The end
to end (`tests/e2e/run.sh`) ran by hand on the tree of commit 44d4736
and again as a clean-clone CI run with an empty HOME; both passed. Its
start's island check kept 4 of 4 test cells in the two islands (N and
FN) with no router marker. Every bar that the step runs passes; one
coresync endpoint fails setup (-22.6 ps, 0.23%, within the 1% bar), where
the run of the previous commit had none.

The island moved the mini parser's desc pins (`desc_o[0]` from y 4.704
to 8.352 um), and the plan then took desc1 straight over the east bank
on M6 and M7, where the plan of the last commit without islands had put
a repeater in the south channel. The planned chip's detailed route then
ended with 0 violations after 63 of its 64 passes, where a run of the
previous commit on the same machine needed 4 (1,231 s for the whole
end-to-end step against 3,142 s). The violation counts of the hand run
and the CI run are the same pass by pass, so the route is repeatable,
but it has one pass to spare. The clean-clone CI run of 44d4736 passed
13 of 13 steps, the end-to-end step in 3,338 s, beside this record's
full-size build.

## 7. ECO rounds

`make eco` ran on the planned chip after the judge (from 00:50). Round 1
found no failing bus: every bus meets setup on the signed-off slack, and
the failing endpoints are chip-port inputs in front of the I/O registers,
which belong to no bus segment. It made no edit and was kept, with the
unedited endpoints' total negative slack unchanged (setup -43,926.60 ps,
hold -272.69 ps), so a round without edits moves nothing. Round 2 made no
edit either and then ran its closing hold repair in func: 32 endpoints
with hold violations on global-route parasitics, 29 buffers inserted,
the worst (`u_io_tx1_cr_i_1/D`, -33.7 ps) unchanged. The detailed route of
the new buffers' nets stood at 51 violations from its 20th to its 37th
pass and at 33 at its 54th, when it was stopped (02:06, to free the
machine for the CI run), before its coresync session, so no ECO chip was
judged. The closing hold repair
of the earlier ECO run (runs/top-swc-routing) likewise left 10 router
violations.

## 8. Not done

- No planned stage landed in an island, because no route on this
  floorplan needs one; the planner's use of islands is shown only by its
  unit tests and by the island check's test cells.
- The parser's new setup miss inside its rx FIFO, the start's larger
  fast-corner swing and the mini desc1 route over the bank were not
  looked into.
- signoff's routing check was not run (known issue 10 of the README);
  KLayout DRC ran on the 44 sampled windows.
- One rerun copy only; the ECO run was stopped in its closing hold
  repair's detailed route (section 7).
