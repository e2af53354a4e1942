<!-- ==========================================================================
     runs/top-swc-estimate/README.md
     swc chips with the flows' clock-wire estimate mended, built by make full
     ========================================================================== -->

# top-swc-estimate

## 1. Run

This record holds the layout run after the flows' estimate of the clock
wires was mended (commit 308844b, flow/top/parasitics.tcl). Every
estimate after the top's clock tree, at placement and at global route,
in every stock session of both chips, now times the clock nets on their
Steiner trees at the clock-wire figures that the start times its
distribution with (23.5 ohm/um and 0.078 fF/um), where the platform's
layer figures had been on them before.

Every stage was built by `make -k RERUN_COPIES=. full` in /work/main on a
replaced machine (15 cores, 47 GB), with nothing run by hand, skipped
with `make -o` or changed in the tree while make ran. The run was
stopped twice from outside make, so make was started three times, each
on a clean checkout of the commit given in the table below, the first
with an empty build folder. Each later start kept what the earlier one
had finished, by the content stamps.

| Start | Commit | Time (UTC) | Built |
|---|---|---|---|
| 1 | f03baf2 | 12:36 to 15:30 | the tool, the wire characterization and the three masters from RTL (parser 34 min and bank 36 min side by side, then the scheduler 140 min, 5 cores each); then make stopped, because the start's and the IR check's input stamps asked for the masters' views while the masters were still running and found no rule for them |
| 2 | 5eb83c1 | 15:49 to 17:55 | the start, the plan, one rerun copy, the baseline chip to its judge inputs, and the planned chip up to its `route` session, which the stop ended |
| 3 | ba592fb | 18:34 to 20:03 | the baseline's signoff run, the whole planned chip from its `cts` session (the recipe runs all its stock sessions again), its extraction, reports, signoff run and correlation, the IR check and the judge |

Commit 5eb83c1 gives each master's outputs an empty rule that waits for
its harden target; harden.sh does not hash flow/blocks.mk, so the masters
stayed up to date. Commit ba592fb changes only README.md against
5eb83c1, and 5eb83c1 changes only flow/blocks.mk against f03baf2, whose
flow, RTL and scripts are those of commit 308844b. The planned chip's
stock sessions of start 3 gave the same global-route repair figures as
those that start 2 had logged before its stop (grt_func -70.82 ps and
21 failing endpoints, hold 8 failing).

The bank's and scheduler's views came out byte-identical to those of
runs/release-1.0 again, and the parser's summaries equal those of
runs/top-swc-crossing (+13.5 ps setup at slow, +6.3 ps hold at fast,
14,362 cells). Stage times of the planned chip: global-route sessions
956 s (func), 296 s (coresync) and 476 s (check), detailed route 2,448 s;
of the baseline: 1,374, 351, 633 and 3,058 s.

The inputs and results are identified in the table below (SHA-256,
first 16 digits).

| File | SHA-256 | Against runs/top-swc-crossing |
|---|---|---|
| `start/start.def` | `f0b52d4a0fa0fe39` | same |
| `start/clock_arrivals.json` | `b4a35442d17a2c39` | same |
| `planned/plan/changes.jsonl` | `95d15012e1295f68` | same |
| `rerun/routed.def` | `1eaafbcb50f788fd` | new |
| `baseline/6_final.def` | `24460d4841c27174` | new |
| `planned/6_final.def` | `0a7c2a1d5f605e89` | new |

The start, its arrivals and the plan are those of runs/top-swc-crossing,
so the chips differ from that run's only by the flows' estimate and by
the stock sessions having run in one piece.

## 2. The estimate against extraction

flow/top/estimate_check.tcl routes a `route` session's `4_grt.odb`
globally again as that session does, times it on an estimate and on the
chip's extracted `6_final.spef`, and gives the median error (estimate
minus extraction) of every register's clock arrival and of the setup and
hold slack of the endpoints within 60 ps of failing on extraction. Its
bars are 10 ps on each median. Its figures are given in the table below:
the error was found on the planned chip of runs/top-swc-crossing, the
check runs on mini in CI, and it was run by hand on this run's planned
chip.

| Chip, estimate | Clock, slow max | Clock, fast min | Setup slack | Hold slack | Result |
|---|---|---|---|---|---|
| runs/top-swc-crossing, platform clock figures | +60.8 ps | +36.6 ps | -21.7 ps | +8.5 ps | fail |
| runs/top-swc-crossing, mended estimate | -4.4 ps | -1.2 ps | -3.8 ps | +1.6 ps | pass |
| mini, CI clone of commit 3991fc6 (before the mend), platform | +26.2 ps | +16.2 ps | -6.9 ps | +0.1 ps | fail |
| mini, CI clone of commit 3991fc6, mended estimate | +2.1 ps | +1.8 ps | -2.6 ps | +2.0 ps | pass |
| mini, CI clone of commit f03baf2, platform | +25.4 ps | +15.6 ps | -5.6 ps | -0.4 ps | fail |
| mini, CI clone of commit f03baf2, mended estimate | +2.2 ps | +2.1 ps | -4.1 ps | +2.0 ps | pass |
| this planned chip, platform clock figures | +51.7 ps | +30.7 ps | -23.1 ps | +8.2 ps | fail |
| this planned chip, mended estimate | -10.8 ps | -5.6 ps | -3.7 ps | +1.9 ps | fail (clock, slow) |

On this chip the mend takes the clock error at slow from +51.7 to
-10.8 ps and the setup-slack error from -23.1 to -3.7 ps, but the clock
median at slow misses the check's 10 ps bar by 0.8 ps: the clock-wire
figures now read the register clocks early (5% to 95%: -27.1 to
+8.6 ps). On the crossing build's chip the same figures gave -4.4 ps.
Why the two chips differ by 6.4 ps was not looked into.

## 3. Chips

The judge's bars are given in the table below against the islands build
(runs/top-swc-islands, the last build before the grid) and the crossing
build (runs/top-swc-crossing), baseline / planned.

| Bar | Mode | Islands (44d4736) | Crossing (a7351b1) | This build (5eb83c1) | Limit |
|---|---|---|---|---|---|
| setup failing endpoints | func | 5.64% / 1.39% | 5.11% / 0.18% | 4.75% / 0.10% | 1.00% |
| setup failing endpoints | coresync | 16.67% / 7.66% | 16.80% / 7.77% | 16.43% / 7.69% | 1.00% |
| hold violations | func | 6 / 7 | 8 / 9 | 4 / 8 | 0 |
| hold violations | coresync | 6 / 7 | 45 / 18 | 5 / 9 | 0 |
| partition-bus setup on the planned chip, failing endpoints (worst) | both | 0 (+1.8 ps) | 7 (-23.1 ps) | 4 (-35.2 ps) | 0 |
| max-slew violations | both | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| max-capacitance violations | both | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| stages, testbench, equivalence, stage flops | | pass / pass | pass / pass | pass / pass | pass |
| placement legal, nothing outside channels and islands | | yes / yes | yes / yes | yes / yes | yes |
| new KLayout DRC markers (sampled windows), unexplained | | 0 / 360 (98) | 13 / 389 (123) | 20 / 366 (100) | 0 |
| router markers, overflow | | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 405.91 / 1217.79 | 374.48 / 1202.47 | 363.17 / 1205.56 | 1.03 x baseline |
| planning run time | | | 42.6 s | 61.1 s (plan 53.8 s) | 900 s |
| correlation: guard band | | 41.6 ps | 49.3 ps | 44.7 ps | 40 ps |
| planned wire in its layer range | | 43.1% | 43.2% | 43.4% | 90% |
| static IR drop: figures within their share | | 12 of 44 | 44 of 44 | 44 of 44 | 44 of 44 |

Every partition bus of the islands build's planned chip met setup
(worst +1.8 ps). Against that column this planned chip is better in func
setup, added area, planned wire in range and IR drop, equal in max
slew, and worse in func hold (8 against 7), coresync hold (9 against
7), partition-bus setup (four endpoints), coresync setup (7.69% against
7.66%), new KLayout markers (366 against 360, 100 unexplained against
98) and the correlation guard band (44.7 against 41.6 ps). Against the
crossing build it is better on every bar that either build fails,
except the added area (1205.56 against 1202.47 um2) and partition-bus
setup, where fewer endpoints fail (four against seven) but the worst
fails by more (-35.2 against -23.1 ps).

signoff's clocks, constrained, corners, electrical, exceptions,
parasitics and sdc checks pass on both chips; placement fails on the
parsers' padding (README known issue 5) and slack as before. The
baseline's coresync hold misses fell from 45 to 5.

A few lines of the judge:

    | desc3_cr | 0 | 1 | 40.6 | -35.2 | 40.6 | -35.2 | clock arrival |
    | hold violations | func | 4 | 8 | 0 | **no** |
    judge: FAIL new KLayout DRC markers : 366 against 0 LIG.S.4-5: 133, M4.S.3: 4, M4.S.4: 2, M4.S.5: 78, V1.S.4: 133, V5.M6.AUX.2: 16

![planned chip placement](planned.png)

The picture shows the planned chip: partitions in grey, the plan's cells
in red, the stock hold buffers in blue, the local clock trees in green,
the port buffers in yellow and every other top cell in pink.

## 4. Misses and their causes

The planned chip's misses against the islands build are given below,
each with what was measured on this run's databases.

- Hold, func: the eight tx credit inputs (-23.2 to -29.3 ps at fast, by
  signoff's port budgets), which the flow's own report also fails
  (worst -32.4 ps). The hold repair of every global-route session stops
  on them at -44.4 ps (RSZ-0064); the islands build's func misses were
  four of them and three `wr2` inputs. Their budgets count from a
  reference register near the mean clock arrival (README known issue 3).
  Why four more credit inputs miss since the parser's new views was not
  traced.
- Hold, coresync: the same eight and `rx1_i[62]` (-0.2 ps).
- Partition-bus setup, all at slow with the judge's cause "clock
  arrival": `desc3_cr` -35.2 ps (plan +40.6), `desc3` -15.5 ps (+38.8),
  `desc2_cr` -4.3 ps (+40.4) and `enq1` -0.6 ps (+1.3). The mended
  estimate no longer hides them: on the `route` session's global route
  the first three read -57.3, -26.3 and -91.6 ps, and that session's setup repair
  made two resizes and no other move (RSZ-0062; worst -91.5 to -90.8 ps,
  19 to 18 endpoints). The estimate is pessimistic on their last nets,
  which the detailed route makes faster (on `desc2_cr`, 42.4 ps of wire
  delay and 129.8 ps of slew at the flop on the estimate, 13.0 ps and
  42.5 ps extracted). On `desc3_cr` the 75.8 ps between plan and
  extraction was split as follows.
  - Clock terms: the plan took the stage flop's early clock at 593.6 ps
    (the start's tap arrival plus its local tree, 620.8 ps, less 5%
    past the 77.9 ps trunk) and the scheduler's late clock at 385.0 ps.
    Extracted, they are 560.1 ps (548.5 ps plus 11.6 ps of reconvergence
    credit) and 376.2 ps, so together 24.8 ps of the plan's slack is
    not there. The start's tree itself comes within 9 ps of extraction:
    the tap's late arrival is 590.5 ps in the start's file and 599.4 ps
    extracted. The start's file holds late arrivals with the SDC's cell
    derate applied (`grouper::pin_arrival` reads `arrival_max_rise` in a
    session that has read the SDC), and the planner derates them once
    more past the trunk (README known issue 25).
  - Data path, setup time and the plan's other terms: 51.0 ps. From the
    scheduler's pin to the flop's D pin the path takes 155.7 ps, and its
    last net ends with 105 ps of slew (36.0 ps setup time). The plan
    placed two repeaters on 268.7 um of M6 and M7; the chip routes on
    the router's own guides, and 2.6% of the planned wire lies on M6 or
    M7 (43.4% in its range; README known issue 4).
- Coresync setup: the 288 rx inputs (README known issue 3) and the four
  bus endpoints above, 292 of 3,798.
- New KLayout markers: 366 in the sampled windows, of which 266 are the
  added flops' own (133 LIG.S.4-5 and 133 V1.S.4) and 100 are 78
  M4.S.5, 16 V5.M6.AUX.2, 4 M4.S.3 and 2 M4.S.4 (README known issue
  23).
- Correlation guard band 44.7 ps over 112 setup samples, against the
  40 ps that the plan used.

## 5. Static IR drop

`make ir` on the planned chip gives 44 of 44 figures within their share.
The closest is `u_parser_3`'s VDD pins at 13.43 mV against 14; the
banks' pins reach 6.93 mV, the scheduler's 8.22 mV and the top's cells
25.06 mV against 35.

## 6. Not done

- The rule that a mend leave no bar worse than before the grid is not
  met: six bars of the planned chip are worse than the islands build's
  (section 3). No further layout run was made.
- The planner's double derate of the start's clock arrivals was found
  by reading the code and by the figures of one bus; it was not changed,
  and no chip was built without it.
- The estimate check's miss at slow on this chip (-10.8 ps against a
  10 ps bar) was not traced.
- Electromigration, dynamic drop and signoff's drop check were not run,
  and the package is not modelled.
