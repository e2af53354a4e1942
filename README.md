<!-- ==========================================================================
     README.md
     grouper-bp bus planner and its test chip
     ========================================================================== -->

# grouper-bp

grouper is a top-level bus planner. On a floorplan whose partitions and pins
are fixed, it routes every inter-partition bus as one trunk through the
channels and over the blocks, gives all bits of a bus the same number of
pipeline-register stages within the bus table's maximum, and places the
stage flops and repeaters as bus-wide blocks on legal sites. It writes the
edited Verilog and DEF, a replayable change list and a per-bus report. A
Tcl layer runs it inside OpenROAD, replays the change list on the open
database and hands the result to the stock clock-tree, repair and routing
steps.

The test chip swc is a small packet switch on ASAP7 with three hardened
masters (parser, bank with four fakeram7_2048x39, scheduler with two) and
about 2,100 bus bits. Its reduced arrangement mini serves CI.

The datasheet is [doc/specification.rst](doc/specification.rst), the
block owner's guide is [doc/user_guide.rst](doc/user_guide.rst), and the
review findings with their covering tests are in
[doc/design_review.rst](doc/design_review.rst).

## 1. Repository

The parts of the project are listed in the table below.

| Path | Contents |
|---|---|
| `crates/grouper-db` | LEF, DEF, Verilog, Liberty, SDC, bus table and settings readers; design model; writers, change lists, `check` |
| `crates/grouper-plan` | tile grid, trunk routing, stage and repeater dynamic programming, placement, delay model, correlation |
| `crates/grouper` | the `grouper` command (`plan`, `apply`, `check`, `correlate`, `eco`) |
| `tcl/grouper.tcl` | OpenROAD flow layer: clock arrivals of the start, plan, replay, route guides, signed-off slack |
| `tests/cases/swc`, `tests/cases/mini` | chip RTL, bus tables, generated top and package, chip testbench |
| `tests/cases/tool` | small hand-written inputs for the tool's specification tests |
| `flow/` | block hardening, characterization, start, rerun, baseline, planned flow and judge |
| `signoff/` | signoff configurations of the top |
| `runs/` | records of each run that decided something, with a placement image and report lines |
| `tests/faults` | planted-fault table and its runner |

## 2. Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the Rust tests, the generator check, the RTL lint and directed
benches, the chip testbench on mini, the SDC check, the island cases, the
KLayout DRC self-test, the judge's unit tests, the IR-drop check's
cases, the mini arrangement end to end and the planted faults, and
prints the time of each step. The end-to-end step (`tests/e2e/run.sh`) hardens each mini
master only to its clock tree, then builds the start with its clock
distribution and arrivals file, plans, replays, runs the planned flow's
stock sessions with route guides through detailed routing and extraction,
the chip testbench on the planned netlist (and on two doctored copies that
must fail), a bad-input check, a check that no loaded guide reaches into an
obstruction, the static IR drop and the bars that can run there. The
tools it needs are OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog,
KLayout, Rust and ORFS with the asap7 platform in `$FLOW_HOME`.

The full-size runs are one target, outside CI:

    make full

It builds the tool, characterizes the wires, hardens the three masters and
runs start, rerun, baseline, planned flow, the static IR-drop check
(`make ir`) and judge for swc. Every stage keeps its database under
`build/` and is redone only when the content of its inputs changes.
`build/` may be a link to a folder elsewhere. A check that fails stops
make, so `make -k full` runs every stage that does not depend on it.

## 3. Status

The figures below come from the runs named in each row, at the commits
they name; this README was written at the commit that adds it. The bus
tables were frozen before any planning run with SHA-256 `96c38275...`
(swc) and `11fae507...` (mini), as the generated packages record in full.
The second revision of the plan (top clock taps, chip-port I/O registers,
route guides, the same stock repair in both flows, ECO rounds) runs end to
end on mini in CI.

Release 1.0 is commit af5ce52 (version 1.0.0). `make full` ran from a
clean clone of it with an empty build folder, from the masters' RTL to
the judge, in 3 h 18 min (runs/release-1.0). Its bars are given in the
table below, the planned chip against the baseline and the limits of
the specification.

| Bar | Mode | Baseline | Planned | Limit | Met |
|---|---|---|---|---|---|
| setup failing endpoints | func | 4.67% | 0.03% | 1.00% | yes |
| setup failing endpoints | coresync | 13.43% | 5.88% | 1.00% | no (known issue 3) |
| hold violations | func / coresync | 252 / 436 | 244 / 370 | 0 | no (known issues 1, 3) |
| max-slew violations | func / coresync | 6 / 6 | 11 / 11 | 0 | no (known issue 1) |
| max-capacitance violations | both | 0 | 0 | 0 | yes |
| stages equal and within maximum, chip testbench, equivalence, stage flops | | pass | pass | pass | yes |
| placement legal, nothing outside channels and islands | | yes | yes | yes | yes |
| new KLayout DRC markers (sampled windows) | | 6 | 432 | 0 | no (known issue 23) |
| router DRC markers, global-route overflow | | 0 | 0 | 0 | yes |
| added top-level cell area | | 179.74 um2 | 968.32 um2 | 185.13 um2 | no (known issue 7) |
| planning run time | | | 36.9 s | 900 s | yes |
| correlation: mean setup error, guard band | | | -10.4 ps, 36.9 ps | 20 ps, 40 ps | yes |

The release's start, change list and rerun routes are byte-identical to
those of runs/top-swc-slvt and runs/top-swc-routing, and its chips'
figures move from theirs by a few hundredths of a percent. Trims at both
corners with wire loops put the start's top flops 6.2 ps from P at fast
(runs/start-swc-trims), but the chips built on that start were worse on
every timing bar, because the flows time the loops' wire at another
figure than the start (runs/top-swc-trims); they were reverted.

After the release, the stock repairs on global-route parasitics, which
both flows share, were given wider margins (a hold margin of 35 ps and
a slew margin of 45%), because the flow's global-route estimate read
hold up to 29.2 ps better than signoff's extraction (99th percentile)
and slew violations appeared only after extraction. The planned flow
also keeps the router's own routes through its repairs (commit
5cd446c). Both chips were built again on the release's start and plan
(runs/top-swc-margins); their bars are given in the table below beside
the release's, planned chip against baseline.

| Bar | Mode | Release (af5ce52) | Margins 1 (1bd1b33) | Margins 2 (4fd0cb7) | Limit |
|---|---|---|---|---|---|
| setup failing endpoints | func | 4.67% / 0.03% | 4.79% / 0.03% | 4.99% / 0.05% | 1.00% |
| setup failing endpoints | coresync | 13.43% / 5.88% | 16.47% / 7.83% | 13.75% / 5.88% | 1.00% |
| hold violations | func | 252 / 244 | 8 / 9 | 78 / 152 | 0 |
| hold violations | coresync | 436 / 370 | 17 / 66 | 228 / 264 | 0 |
| max-slew violations | both | 6 / 11 | 0 / 0 | 0 / 0 | 0 |
| new KLayout DRC markers | | 6 / 432 | 10 / 444 | 8 / 447 | 0 |
| router DRC markers, overflow | | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 179.74 / 968.32 | 381.20 / 1185.43 | 334.31 / 1118.51 | 1.03 x baseline |
| correlation: mean error, guard band | | -10.4, 36.9 ps | -5.1, 36.4 ps | -5.9, 24.4 ps | 20, 40 ps |

The first build took hold misses from hundreds to tens and max slew to
none on both chips, and signoff's electrical check passes on both, but
its 35 ps margin put about 200 more hold buffers on every rx bus in
func, where under the flow's own constraints the estimate lay on the safe side, and coresync
setup failed on all 288 rx inputs. The second build kept the 5 ps
margin on the paths from chip input ports: coresync setup came back to
the release's 5.88%, but the rx hold misses returned, because signoff
counts port budgets from another reference register than the flow.
The flow's steps are again those of the first build (commit 1bd1b33's
`flow/top/stock.tcl`), which fails fewer endpoints over both modes (365
against 635 on the planned chip). The release's table above stays the
release's; no release was cut from these builds.

The parser then got a repeater island, which the start gives to every
parser instance (commit 44d4736). On a replaced machine the masters were
hardened from RTL (the bank's and scheduler's views came out
byte-identical to the release's), and the start, one rerun copy, both
chips and the judge were built again with the flow steps of commit
1bd1b33 (runs/top-swc-islands). The start's island check kept a flop and
an inverter in each of the four islands, two of them in FN instances,
legal and routed with no marker; no planned cell needed an island. Its
bars are given in the table below beside the first margins build,
planned chip against baseline.

| Bar | Mode | Margins 1 (1bd1b33) | Islands (44d4736) | Limit |
|---|---|---|---|---|
| setup failing endpoints | func | 4.79% / 0.03% | 5.64% / 1.39% | 1.00% |
| setup failing endpoints | coresync | 16.47% / 7.83% | 16.67% / 7.66% | 1.00% |
| hold violations | func / coresync | 8, 17 / 9, 66 | 6, 6 / 7, 7 | 0 |
| max-slew violations | both | 0 / 0 | 0 / 0 | 0 |
| new KLayout DRC markers | | 10 / 444 | 0 / 360 | 0 |
| router DRC markers, overflow | | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 381.20 / 1185.43 | 405.91 / 1217.79 | 1.03 x baseline |
| correlation: mean error, guard band | | -5.1, 36.4 ps | +0.5, 41.6 ps | 20, 40 ps |
| planned wire in its layer range | | 32.5% | 43.1% | 90% |

Every partition bus of that planned chip meets setup; its func misses
are 49 rx0 inputs (worst -21.8 ps) and four tx credit inputs, all
counted from signoff's port reference (known issue 3). The guard band is
1.6 ps over the 40 ps that the plan used. signoff's clocks check fails
on both chips by 0.7 ps of port skew at fast in coresync (known issue
3), and its placement check on the parsers' padding (known issue 5).

The top grid was then mended for the static IR-drop budget (commit
6e49dab, runs/top-swc-grid): the start builds its grid while a bank's
M6 and M7 obstructions over its SRAMs are away, so that the top's M6 and
M7 straps reach the bank's pins there while signal routing stays off
them, and the M8 and M9 mesh is 2.0 um straps every 10.8 um. The start,
rerun, both chips and the judge were built again on the same masters;
the plan came out byte-identical. Every share of the drop is met (44 of
44 figures; section 12.3 of the measurement chapter). Its bars are given
in the table below beside the islands build, planned chip against
baseline.

| Bar | Mode | Islands (44d4736) | Grid (6e49dab) | Limit |
|---|---|---|---|---|
| setup failing endpoints | func | 5.64% / 1.39% | 5.56% / 0.47% | 1.00% |
| setup failing endpoints | coresync | 16.67% / 7.66% | 16.51% / 7.61% | 1.00% |
| hold violations | func / coresync | 6, 6 / 7, 7 | 6, 6 / 19, 19 | 0 |
| max-slew violations | both | 0 / 0 | 0 / 1 | 0 |
| new KLayout DRC markers | | 0 / 360 | 2 / 384 | 0 |
| router DRC markers, overflow | | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 405.91 / 1217.79 | 404.50 / 1217.42 | 1.03 x baseline |
| correlation: mean error, guard band | | +0.5, 41.6 ps | -0.6, 43.1 ps | 20, 40 ps |
| planned wire in its layer range | | 43.1% | 43.7% | 90% |
| static IR drop: figures within their share | | 12 of 44 | 44 of 44 | 44 of 44 |

The planned chip of the grid build meets the func setup bar; its misses
are 12 rx0 inputs and the tx2 and tx3 credit inputs, counted from
signoff's port reference (known issue 3), and two partition-bus
endpoints (`desc3_cr` -6.7 ps, `rdreq1_cr` -3.5 ps, both on clock
arrival). Hold fails on the four tx credit inputs and 15 `wr2` inputs of
one bank, and one desc1 stage flop's input misses max slew at slow by
24.8 ps (known issue 24 gives their causes). signoff's clocks check
fails on both chips by up to 2.2 ps of port skew at fast (known issue
3), its placement check on the parsers' padding (known issue 5), and on
the planned chip its electrical check on that slew.

The parser's crossing FIFO then took its write side's reset from the
parser's core side (commit 6f440d4) and got one write-enable register per
entry (commit c7bbb7e), and the `route` session repairs slew on its own
global route (commit 9c51d98). The parser was hardened again, and the
start, rerun, both chips, the judge and the IR check were built again
(runs/top-swc-crossing, whose section 1 gives how the run was pieced
together). Its bars are given in the table below beside the grid build,
planned chip against baseline.

| Bar | Mode | Grid (6e49dab) | Crossing (a7351b1) | Limit |
|---|---|---|---|---|
| setup failing endpoints | func | 5.56% / 0.47% | 5.11% / 0.18% | 1.00% |
| setup failing endpoints | coresync | 16.51% / 7.61% | 16.80% / 7.77% | 1.00% |
| hold violations | func / coresync | 6, 6 / 19, 19 | 8, 45 / 9, 18 | 0 |
| max-slew violations | both | 0 / 1 | 0 / 0 | 0 |
| new KLayout DRC markers | | 2 / 384 | 13 / 389 | 0 |
| router DRC markers, overflow | | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 404.50 / 1217.42 | 374.48 / 1202.47 | 1.03 x baseline |
| correlation: mean error, guard band | | -0.6, 43.1 ps | -1.7, 49.3 ps | 20, 40 ps |
| planned wire in its layer range | | 43.7% | 43.2% | 90% |
| static IR drop: figures within their share | | 44 of 44 | 44 of 44 | 44 of 44 |

On that planned chip signoff's clocks and electrical checks pass. Hold
fails on the eight tx credit inputs and one `wr` input of `u_bank_2`
(-1.3 ps) in func, and on 18 endpoints in coresync, the credit inputs
and, by the flow's own report, rx1 inputs among them; setup fails on
`desc3_cr` (-23.1 ps), three `desc3` endpoints and three tx1 outputs,
each on clock arrival, and in coresync on the 288 rx inputs (known
issues 3 and 24). The parser's new views changed the plan, so the two
planned chips differ in more than the flow.

On mini the guide loader cuts every pair rectangle clear of the
obstructions that hold none of the net's pins, so desc1 passes under the
east bank's SRAM on M6, and the mini bars pass with the IR drop as their
one listed miss (runs/mini-guides).

The flows' estimate of the clock wires was then mended (commit 308844b):
every estimate after the top's tree times the clock nets on their
Steiner trees at the start's clock-wire figures, where the platform's
layer figures had put the register clocks of the crossing build's
planned chip 30 to 95 ps late at slow on its global route (known issue
24). On mini the e2e step `estimate` compares the repaired top's
estimate with its extraction; it passes with the mended estimate and
fails with the platform's figures, both on the mini chip that a clean
clone of commit 3991fc6 built before the mend and in the CI run of
commit f03baf2.

Both chips were then built again with the mend by `make full` at commit
5eb83c1 on the crossing build's masters, start and plan
(runs/top-swc-estimate; make was started three times around two stops,
each later start keeping the finished stages by their content stamps).
Its bars are given in the table below beside the islands build, the
last before the grid, and the crossing build, planned chip against
baseline.

| Bar | Mode | Islands (44d4736) | Crossing (a7351b1) | Estimate (5eb83c1) | Limit |
|---|---|---|---|---|---|
| setup failing endpoints | func | 5.64% / 1.39% | 5.11% / 0.18% | 4.75% / 0.10% | 1.00% |
| setup failing endpoints | coresync | 16.67% / 7.66% | 16.80% / 7.77% | 16.43% / 7.69% | 1.00% |
| hold violations | func / coresync | 6, 6 / 7, 7 | 8, 45 / 9, 18 | 4, 5 / 8, 9 | 0 |
| partition-bus setup, planned chip: failing (worst) | both | 0 (+1.8 ps) | 7 (-23.1 ps) | 4 (-35.2 ps) | 0 |
| max-slew violations | both | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| new KLayout DRC markers (unexplained) | | 0 / 360 (98) | 13 / 389 (123) | 20 / 366 (100) | 0 |
| router DRC markers, overflow | | 0 / 0 | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 405.91 / 1217.79 | 374.48 / 1202.47 | 363.17 / 1205.56 | 1.03 x baseline |
| correlation: guard band | | 41.6 ps | 49.3 ps | 44.7 ps | 40 ps |
| planned wire in its layer range | | 43.1% | 43.2% | 43.4% | 90% |
| static IR drop: figures within their share | | 12 of 44 | 44 of 44 | 44 of 44 | 44 of 44 |

Against the islands build that planned chip is better in func setup and
worse in six bars: hold in both modes (the eight tx credit inputs, and
one rx1 input in coresync), setup on four partition-bus endpoints
(`desc3_cr` -35.2 ps down to `enq1` -0.6 ps), coresync setup, new
KLayout markers and the guard band (known issues 3, 24 and 25 give the
causes found). Against the crossing build it is better on every bar
that either build fails, except the worst partition-bus endpoint and
the added area (1205.56 against 1202.47 um2). signoff's clocks and
electrical checks pass on both chips. The estimate check's figures on
that planned chip are given in known issue 24.

What has been run and what has not is given in the table below.

| Item | State |
|---|---|
| Planner | every specification test passes, among them the revision-2 interface and method tests and the tests of buses planned short at their ends, each written from the specification (`tests/cargo_test.sh` in the CI run of commit 02b4931); a stage flop block is placed on the sites of its own tap's area; a synthetic full-size plan (`crates/grouper-plan/tests/scale.rs`) took 40.8 s on 4 threads at a machine load of about 24 |
| Chip RTL | one I/O register (DFFHQx4) on every chip-pin bit in the generated top; lint, directed benches and the chip testbench pass on mini and swc with every bus at its table maximum, I/O registers included; the testbench fails on a netlist with two desc1 bits swapped and on one with a desc0 bit a stage short (CI run of 02b4931); its test `slow_core` (2,000 port resets of the least length in traffic with `core_clk` at 2,600 ps) passes on mini and swc, plain and staged, and fails on the RTL of commit de6c68b, whose crossing FIFO reset its write side from the pin |
| Mini end to end | CI run of commit 5cd446c (clean clone, empty HOME), with the start's trims at both corners since reverted (a clean clone of the revert passed all 13 steps in 1,427 s): start with the SLVT clock distribution and arrivals file (top flops 2.2 ps from P at slow and 3.0 ps at fast, no wire loop needed), plan, replay, the stock sessions with route guides, detailed route, fill and extraction on clock-tree block views; 28 buses: 6 planned, 22 unchanged, 0 refused, 17.36 um2 added by the plan; setup fails on 0 of 433 endpoints in each mode, no hold, slew or capacitance violation; 95.0% of the planned wire in its layer range; the stock steps added 194 cells (14.14 um2); plan 1.5 s with replay |
| User guide | followed as a new user would on mini, from a clean worktree with an empty HOME, through installation, block views, start, settings, plan, apply, check, the Tcl layer and correlate; five faults of the guide and one of the tool (a missing-option error that did not name the option) were fixed (merge commit cb490ce). The guide's planned flow was stopped in its detailed route at 8.3 GB on two threads, over the trial's memory allowance, so correlate and the timing figures were tried on the routed mini chip of a CI run; the ECO round of the guide was not tried |
| Stage reach | 308 um on M4/M5 and 396 um on M6/M7 at 400 ps (runs/characterization, commit b07fac1) |
| Islands | the legalizer keeps a top cell in an N, FN or FS instance's island only with the OVERLAP layer in a run-time copy of the technology LEF and the footprint in the abstract (runs/islands); the parser carries one island in both arrangements, and the start's island check passes on the full start (4 islands, 8 test cells kept, 0 router markers) and on mini (runs/top-swc-islands); the full bank's island was withdrawn after its global route overflowed |
| ECO rounds | `make eco` and `make mini-eco` run up to two rounds after extraction; on mini both rounds made no edit; one round on the SLVT planned chip (runs/top-swc-slvt, section 8) cut the edited endpoints' negative setup slack from -662.5 to -203.9 ps and was not kept, because signoff's port-budget reference register moved (known issue 6); on the chip of runs/top-swc-routing two rounds were kept and took func setup failures from 1 to 0 by the flow's timing, and the closing hold repair left 10 router violations; on the islands chip (runs/top-swc-islands, section 7) no bus failed, both rounds made no edit, and the closing hold repair's route had 33 violations left at its 54th pass, when it was stopped |
| Full masters | hardened again from RTL by the release run (runs/release-1.0): scheduler 103 min, bank 30 min, parser 22 min on 7 cores, with the same LEFs as the views of runs/blocks-swc, whose figures stand: parser -8.8 ps setup, bank -258.4 ps setup and -113.5 ps hold, scheduler -58.9 ps setup and -25.3 ps hold; on replaced machines (runs/top-swc-islands, runs/top-swc-estimate) the bank's and scheduler's views came out byte-identical again; the parser with the crossing FIFO of commit c7bbb7e meets setup by 13.5 ps at slow and hold by 6.3 ps at fast (runs/top-swc-crossing) |
| Full start | release (runs/release-1.0, the start of runs/top-swc-slvt, commit 7635a3a): P = 638.8 ps, partition registers within 3.8 ps of P at slow and 20.2 ps at fast, top flops within 3.8 and 45.0 ps (aim 10, known issue 3), I/O-register clock slew 9.2 ps; trims at both corners (runs/start-swc-trims) reached 3.4 and 6.2 ps and were reverted after their chips (runs/top-swc-trims) |
| Full plan | 56 buses: 46 planned, 10 unchanged, 0 refused; 1,256 stage cells, 1,478 repeaters, 1,001 hold cells, 627.77 um2; 33.9 s (runs/release-1.0) |
| Full baseline | release (runs/release-1.0): routed with no router violation and no overflow; setup fails on 4.67% (func) and 13.43% (coresync) of signoff's endpoints, worst -228.2 ps on desc3_cr, which the owner's reach leaves unstaged; hold on 252 and 436; 6 max-slew violations; testbench, equivalence proof and `grouper check` pass; signoff fails slack and electrical and passes clocks |
| Full planned chip | release (runs/release-1.0): routed on a fresh global route's guides (known issue 4), extracted and judged; setup fails on 1 of 3,689 endpoints in func (0.03%, bar met) and on 5.88% in coresync, the 216 rx inputs of parsers 0 to 2 and that desc1 endpoint (known issue 3); hold on 244 and 370; 11 max-slew violations; testbench, equivalence proof and `grouper check` pass; signoff fails slack and electrical and passes clocks; 33.9% of the planned wire in range; `grouper correlate` gives a mean setup error of -10.4 ps and a guard band of 36.9 ps, both correlation bars met. The same chip of runs/top-swc-routing gave the same figures within a few hundredths of a percent; on the earlier routing (runs/top-swc-slvt): 0.70% and 6.56%, 9.1% in range, guard band 72.5 ps |
| Static IR drop | `make ir` on the planned chip of the grid build (runs/top-swc-grid, commit 6e49dab): all 44 figures within their share; every master within 21 mV (parser 4.4 mV, bank 9.7 mV, scheduler 5.0 mV), the top within 14 mV at every partition's pins (banks up to 6.9 mV, parsers up to 13.2 mV, scheduler 8.2 mV), its cells at 25.5 mV against 35, pins and inside up to 17.6 mV against 35; on the planned chips of runs/top-swc-crossing and runs/top-swc-estimate (commit 5eb83c1) 44 of 44 again, the closest `u_parser_3`'s VDD pins at 13.43 mV against 14; on the earlier grid (runs/ir-swc) 12 of 44 were within; on mini in CI the top misses 14 mV by up to 0.4 mV on VDD at the banks and the scheduler, a listed miss, and the check fails a share set below the measured drop |
| Full rerun, judge | two rerun copies routed with no violation and no overflow, byte-identical to each other and to the rerun of runs/top-swc-routing, so the noise floor is zero; the judge of the release (runs/release-1.0, section 3): the planned chip passes the func setup, correlation, logic, stage, placement, router, overflow and run-time bars and fails coresync setup, hold, max slew, new KLayout markers (432, of which 266 are the added flops' own and 166 come from a deck line and a technology-LEF keep-out, known issue 23) and added area (968.32 um2 against a limit of 185.13) |
| Earlier full-size chips | on the RVT distribution (runs/top-swc-start2, commit 43bee47): setup failed on 12.78% and 24.46% (baseline) and 1.79% and 9.16% (planned) of signoff's endpoints in func and coresync; on the first start of revision 2 (runs/top-swc-rev2, commit 502ad9c): 14.91% and 25.54% (baseline) and 10.49% and 18.97% (planned) of the flow's endpoints; on the first top clock tree and flows (runs/top-swc): 44.69% and 58.20% (baseline) and 48.75% and 53.97% (planned) |

CI ran on commit ba592fb, whose flow equals that of f03baf2 but for flow/blocks.mk, and passed in 2,359 s. CI (`make test`) ran on a clean clone of commit f03baf2 with an empty HOME, on a replaced machine, and passed all 14 steps in 2,316 s of steps (e2e-mini 1,587 s, its step `estimate` 23 s); its mini bars list one miss, the static IR drop (known issue 24), coresync setup fails on 1 of 435 endpoints (-19.33 ps, within the 1% bar), the planned chip's route ends with no marker, and the estimate check passes with the mended clock estimate (clock medians +2.2 ps at slow and +2.1 ps at fast) and fails with the platform's figures (+25.4 and +15.6 ps). Before that, it ran on a clean clone of commit a7351b1 with an empty HOME, beside the full-size build of runs/top-swc-crossing, and passed all 14 steps in 1,900 s of steps (e2e-mini 1,224 s); its mini bars list one miss, the static IR drop (known issue 24), and the planned chip's route ends with no marker. Before that, it ran on a clean clone of commit da72200 with an empty HOME and passed all 14 steps in 4,763 s of steps (e2e-mini 4,199 s), with the mini bars' two listed misses of that grid (router markers and static IR drop). On commit f85fbaf it passed in 4,518 s with the same figures. On commit 55e9a26, beside the full-size build of runs/ir-swc, it passed all 14 steps in 4,809 s of steps (e2e-mini 4,183 s, its IR step 173 s). Before that, it ran on a clean clone of commit aa00729 with an empty HOME, beside the ECO run of runs/top-swc-islands, and passed all 13 steps in 3,616 s of steps (e2e-mini 3,086 s, faults 197 s); on commit 44d4736, beside that record's full-size build, in 3,820 s. The mini island makes the planned chip's detailed route take 63 passes (known issue 5). The run of 55e9a26 is the first to include commit 73c4c7d, which gives the islands one reader of a master's island file; the full start built with it came out byte-identical (runs/ir-swc). The commits after 55e9a26 add the run record and documents. On commit 1bd1b33, before the island, it passed in 1,547 s (e2e-mini 1,070 s).

## 4. Known issues

Every target that is not met, every test that fails and every part not
yet built is listed below with its reason.

1. The bars are not met at full size. With the top routing of commit
   e8aa482 (runs/top-swc-routing) the planned chip meets the setup bar in
   func (1 endpoint of 3,689, -4.2 ps, against 4.71% for the baseline) and
   both correlation bars (mean error -10.4 ps, guard band 37.0 ps against
   the 40 ps used), but not the setup bar in coresync (5.88% against
   13.47%), where the rx inputs of parsers 0 to 2 fail in both chips
   (known issue 3). Hold fails on 244 and 370 endpoints (baseline 252 and
   436), on the banks' wr inputs, the rx inputs and the tx credit inputs,
   and max slew on 11 pins (baseline 6): second-stage desc1 and desc3 flop
   inputs and tx I/O-register inputs. The tx nets from the scheduler's
   south pins stay unbuffered in both chips because at placement
   parasitics they are within the slew limit (285 ps against 320) with
   over 100 ps of setup slack, so no stock repair acts on them. The
   planned chip adds 627.77 um2 by the plan and 243.54 um2 by the stock
   sessions, over five times the baseline's (known issue 7). Of its 431
   new KLayout markers, 266 are the pairs that the 133 added flops in the
   sampled windows carry by the kit's own layout (known issue 23) and 165
   (M4.S.5, V5.M6.AUX.2, M5.S.5, M4.S.3) lie on the upper layers to which
   the new routing moved the planned wire (their causes are in known
   issue 23). The max-slew violations cross the limit only after
   extraction: the extracted capacitance of the dense tx and descriptor
   bus wires is up to 37% above the layer RC that every repair uses, and
   no repair has a slew margin (runs/top-swc-routing, section 7). On the
   planned chip the repairs after global route also time the planned nets
   on the plan's lifted M6 and M7 routes while the detailed router follows
   a fresh global route on M3 to M5 (`DRT_GUIDES=router`), where the same
   database shows a setup WNS of -43.0 ps against the repairs' -10.5 ps.
   The flow now loads no plan guide at all with `DRT_GUIDES=router`, so
   that the repairs after global route time the routes that the detailed
   router builds; no chip has been built with that change. A design
   repair with a 45% slew margin on the router's global route was tried
   on copies of the databases without routing (no slew violation left at
   global route, 85.4 um2 more on the planned chip, 53.3 um2 on the
   baseline) and is not in the flow. On the earlier routing (runs/top-swc-slvt) setup failed on 0.70%
   and 6.56%, with 26 func misses on M3 wire, and every new marker was a
   flop's. The release run (runs/release-1.0) gave the same misses.
   The repairs on global-route parasitics now keep a hold margin of 35 ps
   and a slew margin of 45% (runs/top-swc-margins): every max-slew
   violation and all but three wr-input hold misses (-3.1 ps on the
   planned chip) went away, and the other hold misses left are tx
   credit inputs (-37 to -42 ps, which the flow itself sees and cannot
   repair) and rx inputs in coresync. The
   cause of the wider margins is that the flow's global-route estimate
   times wires at the platform's layer RC, which put the clock branches
   and sparse data wires up to twice their extracted capacitance; the
   margins are a stand-in for a repair on the extracted parasitics,
   which was tried on a mini chip and stopped in the detailed router
   (28,308 violations after its first pass, then `checkConnectivity
   break`), and is not in the flow.
2. The start of the first full-size chips of revision 2 trimmed each
   partition clock pin for the view's `max_clock_tree_path`, the latest
   register of the whole master. On the bank that lies 133 ps after the
   mean of its 298 interface registers, so every bank input was clocked
   that much early and every bus into a bank missed setup by 129 to
   167 ps at any staging, margins included; that was taken for a limit of
   the masters' interface arcs. The start now trims for the interface
   registers' mean arrival, measured in each master's own database
   (`flow/top/interface.tcl`, runs/start-swc section 4). On the rebuilt
   start 35 buses are still planned short (`margins.plan_short_ends`) by
   at most 46.6 ps, the 40 ps guard band and 20 ps skew margin included,
   and the buses out of the banks now need a stage, which doubled the
   plan's area. The bank's interface registers themselves spread from
   218 to 379 ps at slow, so a single pin aim favours either its inputs
   or its outputs; the mean is used, and no balance of the two is sought.
3. Every full-size chip so far, the release's included, stands on a
   start whose top flops come up to 45.0 ps early at fast (aim 10). Its
   buffers and the taps' local trees are SLVT since commit 7635a3a, as
   are the masters' own trees, and on that start (runs/top-swc-slvt,
   section 1) partition registers lie within 3.8 ps of P at slow and
   20.1 ps at fast (aim 30), top flops within 3.8 ps and 45.0 ps, and the
   I/O registers' clock slew is 9.2 ps at typical (aim 60). The trims
   were set at the slow corner from SLVT cells, which shrink by 1.50 to
   1.66 from slow to fast against 1.30 to 1.40 for the partitions'
   insertion. Trims at both corners, with wire loops of 2 x 150 um beside the
   cells, put the top flops of the full start within 3.4 ps of P at slow
   and 6.2 ps at fast (runs/start-swc-trims). The chips built on that
   start failed setup on 13.02% (baseline) and 25.30% (planned) of
   endpoints in func, because the start times clock wires at the
   extracted 0.078 fF/um and the flows at the platform's 0.172 fF/um for
   M5, so a looped tap came about 115 ps late in every repair step
   (runs/top-swc-trims). The change was reverted; it needs one
   clock-wire figure for the start and the flows.
   The early top flops of the built chips cost hold on segments from a
   top flop into a partition (the plan on the SLVT start predicts down
   to -72.2 ps on the wr buses at fast) and at the chip ports, whose
   budgets count from a reference register near the mean arrival of the
   clock's registers (`at_mean_arrival` of signoff). P is 638.8 ps on
   swc, and the derate costs 60.3 ps on a segment from a partition into
   a tx I/O register (setup slack with and without the derate,
   reconvergence pessimism removal on). signoff's clocks check and the
   start's arrivals against an extracted copy (`make signoff-start`) were
   not run at full size, because routing the check copy needs another
   17 GB detailed route. The same swing fails every rx input of parsers
   0 to 2 in coresync, in both chips (runs/top-swc-slvt, section 10).
   There the port taps, fed through long tree wires to the parsers'
   clock muxes, are clocked 25 ps before the budget's reference register
   at slow and 30 ps after it at fast, so hold at fast needs about 85 ps
   with the derate, and the eight RVT buffers that give it cost 243 ps of
   setup at slow. The rx inputs' window is shared by two modes: the func
   hold repair (port clock) adds buffers that coresync's setup (core
   clock) pays for, and no session after the last func one times
   coresync again. With a 35 ps hold margin on them the first build of
   runs/top-swc-margins failed all 288 rx inputs in coresync setup; a
   second build that kept 5 ps on them failed 216 there and brought back
   144 and 244 rx hold misses, and was reverted.
   The start with parser islands (runs/top-swc-islands), whose parsers
   moved by up to 1.1 um, has its top flops 52.2 ps early at fast, and
   signoff's clocks check fails on both of its chips: 11 of 592 port
   registers lie up to 0.7 ps beyond the 30 ps port-skew limit at fast in
   coresync. On that planned chip 49 rx0 inputs also miss setup in func
   (worst -21.8 ps). Why the swing grew was not looked into.
4. The global router keeps no per-net layer range and rewrites every net's
   guides, so `grouper::load_guides` replaces the planned nets' guides
   after every global and incremental route, widened by one planning tile.
   It reserves no tracks. On mini the detailed router's first pass ended
   with about 1,100 violations on the plan's guides against about 140 on
   the baseline, which later passes cleared (runs of
   `tests/e2e/run.sh --baseline` before commit 97f7552). On swc it did not
   get through its first pass: 213,041 violations a tenth of the way on
   one-tile guides, and 140,971 a fifth of the way on widened ones, against
   93 and 234 on the baseline. On the SLVT start it was tried twice more,
   with clipped guides (340,586 violations at 60% of the first pass) and
   with guides widened by three tiles (488,948 at the end of the first
   pass, 13,072 at the end of the second, all but 11 on planned nets of
   six buses, and 4,200 after the eighth, where it was stopped),
   runs/top-swc-slvt section 10 and runs/top-swc-routing sections 4 and
   6. The earlier attempts had all been stopped inside the first
   pass. The likely cause is the plan's congestion model: it skips the pin
   tiles at each end of a path and lets a wide bus spread over three
   tiles on either side of its trunk, while the guides it writes are one
   tile wide. The unwidened guides put up to 438 nets through one 10 um
   tile on M6 and M7, which have 156 tracks each way there, and the
   planner reports no overflow. Guides that follow the tiles the model
   charged are not built. The swc planned chip is therefore detail-routed
   on a fresh global route's guides (`DRT_GUIDES=router`). Its planned
   nets kept the plan's lifted layers through the repair steps in every
   chip built so far, the release's included; the flow now keeps the
   router's own routes through them instead (known issue 1). The
   route-guide deliverable is not met at full size: 32.1% of the planned
   wire ended in range on the first start's chip, 7.2% and 9.1% on the
   later starts' chips (most of it on M3), and 33.9% once the top's
   routing derated M2 and M3 (commit e8aa482, runs/top-swc-routing),
   with 52% of the planned wire on M5. On
   the rebuilt start the router also refused the lifted routes once, after
   the hold repair on global-route parasitics (GRT-0263 on a planned
   repeater's output), and then its own routes read back; the flow
   stopped, and the guide loader now routes again without lifting when a
   read is refused (the planned chip was resumed from that stage with the
   mended loader). Nets under 90% in range on mini are short pin-to-flop
   nets. A widened guide stops at every obstruction of its layer that the
   plan's own rectangle does not reach: on the mini chip of the SLVT
   start, a desc bus guided one tile into the bank's M6 and M7
   obstruction was routed through it and the detailed router ended with
   136 shorts, and the same database routed clean with the clipped
   guides. A pair rectangle also loses every obstruction that it reaches
   and that holds none of the net's pins (runs/mini-guides). The mini
   planned chip's route still ends clean only through the router's
   guide-tile pass: in the CI run of commit a7351b1 its third pass left
   14 V4 and V6 cut-spacing violations, which that pass cleared, and it
   may take a net off its guides. When the router starts that pass, and
   why runs on the earlier grid went on to pass 64 instead, was not
   looked into.
5. Islands. The parser carries one repeater island (`rep`, 10.8 x 5.4 um
   in swc, 5.4 x 2.7 um in mini), and the start gives it to every parser
   instance, N and FN (commit 44d4736, runs/top-swc-islands). The start's
   island check (a flop and an inverter legalized and routed in each
   island) passes on the full start and on mini, but no planned stage
   lands in an island: the parsers stand beside 20 um channels on every
   side, so no route needs one, and no bus gets an island request. The
   stock repairs may use the island rows like any other row. With the
   island the full parser misses its own setup by 28.7 ps (was 8.8 ps),
   on a register-to-register path of its rx FIFO. The island moved the
   mini parser's desc pins (`desc_o[0]` from y 4.704 to 8.352 um), and
   the mini plan then takes desc1 straight over the east bank on M6 and
   M7 without its repeater in the south channel; the mini planned chip's
   detailed route needed 63 of its 64 passes (4 before), the same
   in every run, so CI's end-to-end step takes about 55 minutes instead of
   about 18. On the grid of commit 6e49dab it ends with 108 violations there
   (known issue 24). signoff's placement check runs `check_placement` and fails
   on the padding of each parser, because that check walks a partition's
   whole bounding box; the judge's placement bar uses
   `check_placement_islands`. The full bank's desc island stays
   withdrawn: its clock tree routed two nets across SRAM columns and
   global routing overflowed (runs/islands). An island request is one
   rectangle per bus, sized by a half-density rule.
6. ECO rounds. On mini (`make mini-eco`) no bus failed, so both rounds
   made no edit. One round ran on the swc planned chip of the SLVT start
   (runs/top-swc-slvt, section 8): it moved 116 cells, cut the edited
   endpoints' negative setup slack from -662.5 to -203.9 ps and func setup
   failures from 26 to 13, and was not kept, because 15 unedited rx and
   tx-credit inputs newly failed hold at coresync fast. Those endpoints
   did not change. signoff's `at_mean_arrival` takes as every port
   budget's reference the register nearest the mean clock arrival, and the
   moves shifted the mean, so the reference moved to another register
   (`gbp_rddata0_s1_72` to `gbp_tx0_s1_68`). The keep rule of the
   specification therefore rejects any round that moves clocked cells
   while port paths sit near zero hold slack; it is kept as specified.
   On the chip of runs/top-swc-routing (section 5) both rounds moved only
   the 14 repeaters of desc1's second segment and were kept, and func setup went
   from one failing endpoint (-4.18 ps) to none by the flow's timing; the
   stock hold repair that closes the last round (523 buffers) left 10
   router violations after 64 passes, and its coresync session was
   stopped, so no ECO chip has been judged. On the islands chip
   (runs/top-swc-islands, section 7) no bus failed and both rounds made
   no edit; the closing hold repair added 29 buffers without moving the
   worst tx credit input (-33.7 ps), and its route had 33 violations
   left at its 54th pass, when it was stopped. The
   round's prediction is first order (planned cells only, no slew effect
   on setup, no clock change from a move), the round's database is
   rebuilt from DEF so guides and layer ranges are lost, and `make eco`
   re-plans the chip when the planner binary's content has changed, as
   `make planned` does. The filler fix of `grouper eco plan` has no test
   of its own.
7. Area and hold. The added-area bar (1.03 times the baseline's) is not
   within reach of the plans of this version. On the SLVT start the plan
   adds 627.77 um2 (1,256 stage cells, 1,478 repeaters, 1,001 hold cells)
   and the stock sessions 242.13 um2 more, where the baseline adds
   189.84 um2 in all (runs/top-swc-slvt); on mini the plan of the CI run
   of commit d89153e adds 16.08 um2 and its stock steps 14.00 um2, and
   the mini baseline, last run before commit 97f7552, added 19.36 um2.
   The planner stages every bus whose segments miss its 40 ps guard band
   plus 20 ps skew margin, which the owner's fixed reach leaves alone, and
   it puts hold cells on every bit of a bus whose stages sit on top flops
   that come early at fast (the wr buses, known issue 3). It adds at most
   eight hold cells a bit on a segment and uses buffers, since the
   platform's dont-use list removes the HB delay cells. The four wr buses
   alone take 254 um2: the baseline leaves them unstaged and signs them
   off with 38.8 to 45.7 ps of setup slack, while the plan needs its
   40 ps guard band and 20 ps skew margin. An exploration plan without
   the skew margin (not routed, runs/top-swc-slvt section 10) added
   435.42 um2 and no hold cell, and still staged the wr buses. The
   wider hold margin of the repairs on global-route parasitics
   (runs/top-swc-margins) costs both chips area: in the first build the
   stock steps added 342.80 um2 to the baseline (release 141.48) and
   460.22 um2 to the planned chip (release 243.54). The bar's limit
   follows the baseline and rose with it (392.64 um2 in that build), as
   the same repair steps serve both flows; the planned chip stayed at
   three times it.
8. The planner's derate counts from the trunk end (`trunk_ps`), which is
   pessimistic where two taps share an arm. A stage block is confined to
   the sites of its tap's area inside the slot window, so a slot on a
   tap-area boundary may hold too few sites and is given up. A bus
   planned short is timed by its end shortfall at one layer pair, and a
   refusal's shortfall likewise, so neither is the least over pairs.
   The polarity of a QN I/O register is ignored. A credit partner that is
   released keeps its routing congestion charges.
9. The full masters miss their own timing: the bank by 258.4 ps setup and
   113.5 ps hold on its SRAM address pins (hold buffers from the tree step
   routed along the SRAMs, with no repair after global route), the
   scheduler by 58.9 ps setup and 25.3 ps hold (runs/blocks-swc), the
   parser by 28.7 ps setup with its island (8.8 ps without it,
   runs/top-swc-islands section 2). Their port paths keep to the 200 ps budgets of
   their SDCs: in the bank, wr_i reaches its first register in 98 ps and
   meets it with 21.9 ps to spare, while rdreq_i, enq_cr_i and wr_cr_o
   miss by 5.2, 5.8 and 22.2 ps (a timing session on the routed bank with
   its own SDC, not kept as a script). The interface registers' clock spread inside the bank (218 to
   379 ps) is known issue 2. The scheduler's detailed route needs 24 to
   29 GB. Block DRC, LVS and antenna checks were never run.
10. KLayout DRC runs on the whole die for mini but on a sample of 48 main
    and 12 latch-up windows for swc, because a 20 um window of a routed
    master took 166 processor seconds on average (about 42 processor
    hours for the 910 windows of the swc die). The sample lies at the
    same places for every chip of a start. Most markers of every run are
    V4.M5.AUX.2 and V2.M3.AUX.2 on the supply grids' M2-rail-to-M5-strap
    stacks, whose cut arrays are narrower than the 120 nm straps (the
    cause and a via that meets both rules are in section 12.2.3 of the
    measurement chapter); neither grid uses that via yet. signoff's
    routing check reroutes the top in strips and finished one of about 13
    in 35 minutes, so the full chips are judged without it.
11. The mini planned flow's detailed route needs 8 to 14 GB (8.3 GB on two
    threads by its second iteration, 13.6 GB on four), far more than the
    chip's size suggests; the cause was not looked for. `make
    mini-planned`'s correlation target does not write the timing figures
    (`func_figures.txt`, `coresync_figures.txt`), which the user guide has
    the reader make with `flow/top/report.tcl`.
    CI's end-to-end step took 944 s in the CI run of commit 5cd446c,
    beside the release run's judge, and its steps 1,432 s in all, over
    the 20-minute aim, most of it in detailed routing. Since the mini
    parser's island (commit 44d4736) the planned chip's detailed route
    needs 63 of its 64 passes, and the step took 3,338 s and 4,183 s
    beside full-size builds (known issue 5). Block views are content-stamped, so a kept build
    folder would save about 600 s, and more router threads would shorten
    the rest; neither is done. It uses masters that stop at the clock tree,
    so its figures are not sign-off figures, and it runs no KLayout DRC,
    signoff or equivalence proof.
12. The chip testbench's bus monitors stop judging core-clock buses while
    the port reset is asserted, because they use the combined chip reset.
    Verilator now compiles the testbench without optimization, so
    full-length swc runs take three to five times longer.
13. `grouper correlate` is given no evidence of hold repair or detours, so
    those causes are never reported. Until commit f35a4da it compared a
    chip-pin bus with the path from its I/O register to the pin and left
    the register's own input on no bus, so the guard band it asked for on
    the SLVT planned chip read 78.5 ps where it is 72.5 ps, and the judge's
    per-bus lines of earlier records carry that fault. `grouper::options` takes a trailing
    option without a value as an empty string. The judge counts fewer
    timed endpoints (315 and 403 on mini) than `sta::endpoint_count` (329
    and 419), and `grouper check` exits 1 both for a failing bus and for an
    error.
14. A flow script edited while a stage runs changes that run, because
    OpenROAD reads its script as it goes; `flow/blocks/harden.sh` is
    wrapped in one function, but an edit during a run still makes bash
    read past the function's end at the old offset and print an error after
    the run is done. The planner binary shared by several make runs
    re-triggers planning when it is rebuilt. The content stamps are coarse:
    the start depends on all of `tcl/grouper.tcl` and the baseline on all
    of `flow/top/stock.tcl`, so the full-size runs of runs/top-swc-rev2
    rebuilt the start (with a byte-identical arrivals file) after a change
    to the guide loader, and restarted the baseline's stock steps after a
    change that only the planned flow reads, which overwrote the baseline's
    tree-step logs and stage times before it was stopped. Those runs were
    finished with make's `-o` on the stages already built. `-o` must name
    a target as make spells it, with the absolute path that `BUILD_DIR`
    gives; the relative paths given in runs/top-swc-slvt matched nothing,
    so the start was built again three times (the same content each time,
    once by two make runs at once) and the baseline's stock sessions ran
    twice. `-o` on a chip's `6_final.odb` also keeps the judge's cell
    counts, areas and placement check of that chip from being rebuilt, so
    the first judge of runs/top-swc-routing reported the earlier chips'
    areas until those files were removed. Nothing keeps two make runs of
    one arrangement from building the same stage at once. A CI run
    beside the two top detailed routes of `make -j2` took the machine's
    47 GB: in the second build of runs/top-swc-margins the baseline's
    detailed route was killed for memory, and its route and fill
    sessions were run again by hand with make's own commands.
15. The full scheduler synthesizes to about 58,000 cells against an
    estimate of 19,000, so the chip comes to about 177,000 cells against
    the 131,000 of the requirements. Its twelve-deep link FIFOs (fixed by
    the round trip) and per-bank read engines hold most of its flops. The
    mini masters are 4,700 to 12,200 cells. Its hardening took 103 min on
    7 cores in the release run, so the three masters took 104 min against
    the budget of about 1 h side by side; `make full` as a whole took
    3 h 18 min, within its 3.5 h (runs/release-1.0).
16. The platform's fakeram7 Verilog models OR each write into the old word,
    and fakeram7_256x32.sv never drives its read output. The benches use
    corrected run-time copies under `build/`.
17. Back-to-back longest rx frames run at 84% of line rate in mode func
    and 80% in mode coresync, because each fills the parser's port-to-core
    FIFO, and swc longest packets from bank t to port t at 856 to 859
    beats per 1,000 cycles, because a bank's read data slots are held
    for the bank's read latency and the read loop's stages. An off-chip
    sender that breaks the link protocol by raising ack before it has seen
    up can lose a frame without notice.
18. The chip testbench injects no SRAM error, so the bank's and
    scheduler's error paths are exercised only by their directed benches.
    Icarus resolves an unknown branch condition to its else arm, so the
    four-state run cannot show a dropped reset on ack, valid or up; the
    functional runs catch those instead.
19. Release 2 (two parsers, six banks, three classes): the parser's
    several write ports are linted but not simulated.
20. `grouper apply` reads no LEF, so a bus port whose range neither the
    netlist nor the DEF pin names show could be mapped wrongly. Standard
    cells placed S are accepted; only partitions are held to N, FN and FS.
21. `duplicates --change` shows repeated set-up blocks in the planner's
    unit tests and in the specification tests, between the tool case's two
    generators, between the placed-view and routed-view scripts of
    flow/blocks, between the two CI step runners and between two procs of
    `tcl/grouper.tcl`; they were left as they are.
22. The mini records in runs/ (start, rerun, baseline, planned) and
    runs/layer-ranges predate the second revision.
23. The bar on new KLayout DRC markers cannot be met by any flow that adds
    flops at the top, the baseline included. Isolated instances of the
    kit's DFFHQNx1, DFFHQNx2, DFFHQNx3 and DFFHQx4, in RVT, LVT and SLVT
    alike, each carry exactly one LIG.S.4-5 and one V1.S.4 marker of their
    own, in N and FS orientation, with a well tap 1 um away. SDFHx1 carries
    one LIG.S.4-5 and one M1.S.2 marker, DHLx1 one M1.S.2, and DFFLQNx1
    and BUFx4 none (`tests/cases/kit_flops`, step drc-test). Every stage
    flop of the owner's script or of the plan therefore adds a marker pair
    that placement and routing cannot remove, and the bar counts it. The
    bar is kept as specified. Beside it the judge reports how many new
    markers of the two rules the added flops explain, one of each a flop,
    and how many are left unexplained. On a sampled DRC it counts only the
    flops that reach a checked window, which makes the explained count an
    upper bound. With the top routing of commit e8aa482 the planned chip
    also carries 165 markers that no flop explains (runs/top-swc-routing,
    sections 3 and 7). The 60 of V5.M6.AUX.2 are the deck's: its line
    marks every V5 of the router's VIA56 on an M6 route, because it asks
    for the cut's flush edges at 90 degrees on the horizontal M6 (the
    V3.M4 line asks for 0), so the count follows the number of M5-to-M6
    vias. The 105 of M4.S.5, M5.S.5 and M4.S.3 are line ends on adjacent
    tracks staggered by 1 to 40 nm at the pin-access stacks of the dense
    rddata1 and rddata3 flop column. The technology LEF's end-of-line
    keep-out for them reaches 0.02425 um to the side, which rounds to the
    24 nm adjacent-track space at 1,000 units a micron, so the router
    never applies it. Routing with a run-time LEF copy whose keep-out
    reaches the next track was not tried, and the deck is used as the
    platform gives it.

24. Static IR drop and the grid. The budget (specification, sections 10.4
    and 12.3) is measured by `make ir` and met on the full chip
    (runs/top-swc-grid, runs/top-swc-crossing, runs/top-swc-estimate):
    44 of 44 figures, the closest the southern parsers' pins at 13.4 mV
    against 14. It needs the top's M6 and M7 straps over a bank's SRAMs,
    which the start lays while the banks' obstructions are away, and the
    mesh of 2.0 um M8 and M9 straps every 10.8 um; on the earlier grid the banks' pins reached 862.8 mV
    (runs/ir-swc). What the new grid cost or left:
    - The planned chip built on it with the mended clock estimate
      (runs/top-swc-estimate, commit 5eb83c1) is worse than the last
      build before the grid (runs/top-swc-islands) in six bars:
      - hold on the eight tx credit inputs in func (-23.2 to -29.3 ps;
        7 misses before) and on them and `rx1_i[62]` (-0.2 ps) in
        coresync (7 before). Every global-route hold repair stops on the
        credit inputs at -44.4 ps (RSZ-0064); their budgets count from
        signoff's reference register (known issue 3);
      - setup on four partition-bus endpoints, all met before:
        `desc3_cr` -35.2 ps, `desc3` -15.5 ps, `desc2_cr` -4.3 ps and
        `enq1` -0.6 ps. The `route` session's estimate reads them as
        failing (down to -91.6 ps, pessimistic on their last nets), and
        its setup repair makes no move on them but two resizes
        (RSZ-0062). Of `desc3_cr`'s 75.8 ps against the plan, 24.8 ps lie
        in the plan's clock terms (known issue 25) and 51.0 ps in the
        data path, setup time and the plan's other terms, on a route
        that keeps 2.6% of the planned wire on M6 and M7 (known issue 4);
      - coresync setup 7.69% against 7.66% (the 288 rx inputs of known
        issue 3 and those four endpoints), new KLayout markers 366
        against 360 (100 unexplained against 98, known issue 23) and the
        correlation guard band 44.7 against 41.6 ps.
      The mesh was not the cause of the grid build's 19 hold misses (its
      chip extracted without M8 and M9 gave the same 19); that was not
      tried on this chip. Every estimate
      after the tree times the clock nets at the start's clock-wire
      figures (commit 308844b, flow/top/parasitics.tcl); on that chip
      the register clocks then read a median of -10.8 ps (slow) and
      -5.6 ps (fast) against extraction, where the platform's figures
      read +51.7 and +30.7 ps, so the estimate check's 10 ps bar at
      slow is missed by 0.8 ps (not traced). A repair on extracted
      parasitics with a reroute of what it changed broke the router's
      connectivity on untouched nets and is not in the flow.
    - On mini the top misses 14 mV by up to 0.4 mV on VDD at the banks
      and the scheduler (14.1 to 14.4 mV), a listed miss of its bars; where
      along the path that drop lies was not analysed.
    - The supply-grid via markers of V7.M8.AUX.2 grew about six times
      with the mesh (23,961 in the sampled windows of the rerun); they
      follow the grid alone and cancel against the rerun.
    - The package is not modelled, and electromigration, dynamic drop
      and signoff's drop check (which needs a simulated workload) were
      not run. Each partition's current is spread evenly over its pin
      pieces, not by where its cells lie.

25. The planner derates the start's clock arrivals twice. The arrival
    file holds late arrivals with the SDC's cell derate of 1.05 applied
    (`grouper::pin_arrival` reads `arrival_max_rise` in a session that
    has read the SDC), and the planner applies its derate to them once
    more past the trunk (`ModeContext::base` in
    crates/grouper-plan/src/timing.rs): 5% later for a late clock and 5%
    earlier for an early one, where the early clock should be about
    9.5% earlier. So an early capture clock is taken too late and a
    late launch clock 5% of its spread too late. On `desc3_cr` of
    runs/top-swc-estimate the plan's clock terms gave 24.8 ps more setup
    slack than extraction (the stage flop's early clock 593.6 ps against
    560.1 ps, the scheduler's late clock 385.0 ps against 376.2 ps).
    Found by reading the code and by that one bus; not changed, and no
    plan was made without it.

## 5. Dependencies

The Rust crates depend on clap, serde, serde_json, toml, flate2 and sha2
(MIT or Apache-2.0), whose transitive dependencies carry permissive
licences. Nothing else is fetched from a registry.
