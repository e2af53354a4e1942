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

The datasheet is [doc/specification.rst](doc/specification.rst), and the
review findings with their covering tests are in
[doc/design_review.rst](doc/design_review.rst).

## 1. Repository

The parts of the project are listed in the table below.

| Path | Contents |
|---|---|
| `crates/grouper-db` | LEF, DEF, Verilog, Liberty, SDC, bus table and settings readers; design model; writers, change lists, `check` |
| `crates/grouper-plan` | tile grid, trunk routing, stage and repeater dynamic programming, placement, delay model, correlation |
| `crates/grouper` | the `grouper` command (`plan`, `apply`, `check`, `correlate`) |
| `tcl/grouper.tcl` | OpenROAD flow layer: trial tree, clock arrivals, plan, replay, layer ranges, signed-off slack |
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
benches, the chip testbench on mini, the SDC check, the mini arrangement
end to end and the planted faults, and prints the time of each step. The
end-to-end step (`tests/e2e/run.sh`) hardens each mini master only to its
clock tree, then runs start, trial tree, plan, replay, the planned flow
through detailed routing and extraction, the chip testbench on the planned
netlist and the bars that can run there. The tools it needs are OpenROAD,
OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Rust and ORFS with the
asap7 platform in `$FLOW_HOME`.

The full-size runs are one target, outside CI:

    make full

It builds the tool, characterizes the wires, hardens the three masters and
runs start, rerun, baseline, planned flow and judge for swc. Every stage
keeps its database under `build/` and is redone only when the content of
its inputs changes. `build/` may be a link to a folder elsewhere.

## 3. Status

The figures below come from the runs recorded under `runs/`, at the
commits their records name; this README was written at the commit that
adds it. The bus tables were frozen before any planning
run with SHA-256 `96c38275...` (swc) and `11fae507...` (mini), as the
generated packages record in full.

What has been run and what has not is given in the table below.

| Item | State |
|---|---|
| Planner on the tool case and three small asap7 cases | every specification test passes; predicted minus estimated setup slack +0.5 ps mean, +7.9 ps 95th percentile (runs/correlation-estimate, commit 1eb1400; an estimate after placement, not signed-off slack) |
| Stage reach | 308 um on M4/M5 and 396 um on M6/M7 at 400 ps (runs/characterization, commit b07fac1) |
| Chip RTL | lint clean; link, bank, scheduler and chip testbenches pass on mini and swc (commit 600e9da) |
| Mini masters | all three routed at 400 ps with setup and hold met, 50 to 95 minutes each (runs/blocks-mini) |
| Mini baseline | routed and judged: setup fails on 15.9% (func) and 29.8% (coresync) of endpoints, all at chip ports; no hold, slew or capacitance violation (runs/baseline-mini) |
| Mini planned chip | routed and judged (runs/planned-mini, planner of 5e1b1ba): 5 buses planned, none refused, 88 stage flops; setup fails on 0% (func) and 1.74% (coresync); 88 hold misses in coresync; 4 new KLayout markers; added area +17.4% over the baseline; plan 3.4 s, replay 0.4 s |
| Layer ranges in the planned flow | mini: 483 of 498 planned nets given M4-M5 stayed 97.2% in range; the 15 nets planned for M6-M7 got no range (runs/planned-mini) |
| Logic checks of bar 2 | testbench on the final netlist and equivalence proof pass on the routed mini baseline and planned chips, and fail on doctored netlists (flow/judge/logic.sh; specification 12.1) |
| Full masters | all three routed with router-clean views: parser -8.8 ps setup and +8.0 ps hold; bank -258.4 ps and -113.5 ps on its SRAM address pins; scheduler -58.9 ps and -25.3 ps (runs/blocks-swc) |
| Full start | built on the routed parser's and the other masters' clock-tree views (runs/start-swc, commit cd849d8) |
| Top clock tree | flow/top/tree.tcl: partition registers within 30 ps of one another at 884 ps, against 667 to 913 ps with the stock builder; stage flops spread over 370 ps (runs/top-swc) |
| Full plan | `grouper plan` 38.9 s, replay 5.7 s on 1,848 bits: 47 buses planned, 9 unchanged, none refused; 1,531 stage flops (runs/top-swc) |
| Full rerun | routed twice: no global-route overflow, no router violation (runs/top-swc) |
| Full baseline | routed, extracted and judged (`make judge`, signoff timing and placement): setup fails on 44.69% (func) and 58.20% (coresync) of endpoints; 329 and 41 hold misses; logic checks pass (runs/top-swc) |
| Full planned chip | routed, extracted and judged: setup fails on 48.75% (func) and 53.97% (coresync); 1,171 and 1,355 hold misses; added cell area 1,196.7 um2 against the baseline's 651.2 (limit 670.7); 118 new KLayout markers in the sampled windows; logic checks pass; the planner 152 ps optimistic on setup at the slow corner (mean; runs/top-swc) |
| Bars 1 to 4 on swc | measured: the planned chip passes eleven bars (run time 44.6 s among them) and fails setup, hold, slew, DRC and area; the baseline fails setup, hold and slew too (runs/top-swc) |

CI (`make test`) passed all ten steps of section 2 on clean clones of
commits df01486 and d3ea309 with an empty HOME, in 48 and 35 minutes, at
loads of 15 to 20 with full-size runs beside it; the end-to-end step took
1,676 s and 1,569 s of them, over the 20-minute aim.

## 4. Known issues

Every target that is not met, every test that fails and every part not
yet built is listed below with its reason.

1. The planned full chip is not better than the baseline. Setup fails on
   48.75% (func) and 53.97% (coresync) of its endpoints against the
   baseline's 44.69% and 58.20% (limit 1%), hold on 1,171 and 1,355
   endpoints against 329 and 41, its added cell area is 84% above the
   baseline's (limit 3%), and it shows 118 new KLayout markers in the
   sampled windows (LIG.S.4-5, V1.S.4, M4.S.5 and others). The planner
   was 152 ps optimistic on setup at the slow corner (mean; 273 ps at the
   95th percentile), for the three causes of items 2 to 4
   (runs/top-swc). The baseline fails bar 1 too, on bank-to-scheduler
   buses and on chip ports, and its stage bar, because `grouper check`
   does not take the owner's stage flops for stage cells.
2. The planner times every stage flop at one mean channel arrival of the
   trial tree (847 ps), while the stage tree that the stock builder makes
   on sinks along the channels spreads them from 694 to 1,051 ps; its
   `-obstruction_aware` and `-balance_levels` changed nothing, and a trial
   that put delay cells in front of every stage leaf did not converge in
   three rounds. The arrival file (specification 7.1) has no place for
   an arrival by location.
3. The router takes one layer range: nets that the plan puts on M6-M7 get
   none when most planned nets are on M4-M5, the clock tree's trunk nets
   move to the shared range, and a planned net that a later repair splits
   loses its range. On the full chip 0.3% of the planned wire lies on
   M6-M7, though the plan put the desc, tx and several credit buses
   there with the M6-M7 repeater spacing; on mini 10%.
4. The planned flow repairs hold but not setup (review R2), so a hold
   buffer at a stage flop's input costs its segment's setup: hold repair
   stopped at -90.9 ps after the tree and -138.4 ps after global route on
   stage flop inputs. The stock steps also repair hold in mode func only;
   the mini planned chip misses hold on 86 endpoints in coresync in CI's
   run, a listed miss of the end-to-end step.
5. The full-size top runs used block views written from the bank's and
   the scheduler's clock-tree databases, not routed views. Both were
   routed afterwards with the same pins; the bank's GDS was used for the
   top's KLayout DRC, the scheduler's came too late, and a GDS of its
   placed cells without wires stood in. Timed again with the routed
   views, unrepaired, the chips fail setup on 36.3% and 49.7% (baseline)
   and 42.7% and 47.8% (planned) of endpoints in func and coresync, and
   hold on 731 and 443 against 834 and 1,021 endpoints (flow reports,
   runs/top-swc); the judge's bars are those of the clock-tree views.
6. The full masters miss their own timing: the bank by 258.4 ps setup
   and 113.5 ps hold on its SRAM address pins (hold buffers from the tree
   step routed along the SRAMs, with no repair after global route, which
   held at -147 ps for 90 minutes; the SRAM clock reaches the macro
   220 ps after its address registers at the fast corner), the scheduler
   by 58.9 ps setup (bank deliver to port word) and 25.3 ps hold (inputs
   from the banks), the parser by 8.8 ps setup (rx FIFO full flag to its
   write enables). The scheduler's detailed route needs about 29 GB and
   was killed for lack of memory twice beside other runs before it ran
   alone. Block DRC, LVS and antenna checks were never run, and block IR
   drop was measured with the supply on every M5 strap.
7. The top clock tree (flow/top/tree.tcl) clocks every partition's
   registers together, but at 884 ps, because the partitions' tree is the
   stock builder's H-tree over 13 sparse sinks; the 5% derate, late on
   the launch and early on the capture side of that latency, takes about
   90 ps from each segment (an estimate, not a measured figure). A parser's port side
   in coresync only follows the aim and arrives up to 48 ps after it in
   the planned chip. The chip-port budgets count from the top registers'
   mean clock arrival (`at_mean_arrival`): a chip with no top register on
   a clock, such as the baseline on the port clock, has them counted from
   the clock source (baseline rx credit outputs -504 ps), and the
   planner counts from the channel arrival whether or not it adds a stage
   flop there. The arrival file holds one figure per partition, so a
   parser in coresync is timed with its core pin's arrival on its port
   side too.
8. On mini the planned chip (stock tree) added 17.4% more top-level cell
   area than the baseline (limit 3%), because stages at the chip pins cost
   flops and inverters where the baseline adds hold buffers; it showed 4
   new KLayout markers (M4.S.5) against the rerun's 2. The planner also
   stages bits that a partition ties off (tx*_o[17]), which signoff's
   `constrained` check fails, as it fails the baseline on the same pins.
9. On mini (stock tree) the planner was 100 to 130 ps optimistic on the
   port-clock rx buses in func and 57 to 284 ps on credit returns at the
   chip ports in coresync; partition buses were predicted 1 to 45 ps low.
   There is no ECO round (architecture step 7), so review finding R8 is
   not covered.
10. CI's end-to-end step takes about 30 minutes alone (55 at a load of
    20) and uses masters that stop at the clock tree, so its figures are
    not sign-off figures. It runs no KLayout DRC, signoff or equivalence
    proof, and without `--baseline` no rerun, baseline or area bar; it
    holds overflow and router markers to zero instead.
11. The chip testbench does not see every bit: it passed with two desc1
    bits swapped on the routed mini planned netlist and with one desc0 bit
    a stage short, which only the equivalence proof caught. On the full
    chips both logic checks took a few minutes each.
12. The full scheduler synthesizes to about 58,000 cells against an
    estimate of 19,000, so the chip comes to about 177,000 cells against
    the 131,000 of the requirements. Its twelve-deep link FIFOs (fixed by
    the round trip) and per-bank read engines hold most of its flops. The
    mini masters are 4,700 to 12,200 cells.
13. The mini masters were hardened with the first form of the SRAM clock
    step, so their input stamps are older than the committed flow files
    and `make mini-blocks` hardens them again. The mini records (start,
    rerun, baseline, planned) predate the top tree of flow/top/tree.tcl;
    with it, CI's end-to-end run shows 0% setup failures in func and
    2.15% in coresync on the planned chip. The mini runs take 50 to 95
    minutes each, far over the 6 minutes aimed at.
14. Repeater islands are read and used by the planner but have not been
    exercised on a real floorplan, and the OVERLAP experiment of the plan
    has not been done. Each bus uses one layer pair for its whole trunk.
    Hold on a long trunk that detours through tile centres is optimistic
    by about 6 ps, lateral wire inside a flop block is modelled only on
    vertical trunks, and a partition output's max capacitance is not
    enforced by the planner.
15. KLayout DRC runs on sampled 10 um windows only, because the deck did
    not finish on the whole mini die. On the full chips 49 windows hold
    about 34,000 markers in all, most of them V4.M5.AUX.2 (25,400 to
    25,900), about the same in the rerun, baseline and planned chip.
    signoff's routing check was not run at full size: it reroutes the top
    in strips, and after 35 minutes it had finished one of about 13, so
    the full chips were judged with `--only timing,placement`
    (TOP_SIGNOFF and JUDGE_SIGNOFF on make's command line). Both fail its
    clocks check (baseline: stage flop clock slew 114.6 ps against 60;
    planned: port-register skew 84 ps against 30) and its electrical
    check (6 slew pins each). The bank's M6 and M7 obstructions
    are lifted to top-level obstructions for pdngen (PDN-0006), so
    signoff's macros check would see LEFs that differ from the blocks'; it
    was not run.
16. The judge counts fewer timed endpoints (315 and 403 on mini) than
    `sta::endpoint_count` (329 and 419). `grouper check` exits 1 both for
    a failing bus and for an error, and the judge reads both as a failed
    bar.
17. A flow script edited while a stage runs changes that run, because
    OpenROAD reads its script as it goes, and the planner binary shared by
    several make runs re-triggers planning when it is rebuilt.
18. The platform's fakeram7 Verilog models OR each write into the old word,
    and fakeram7_256x32.sv never drives its read output. The benches use
    corrected run-time copies under `build/`.
19. Back-to-back longest rx frames run at 85 to 90% of line rate, because
    each fills the parser's port-to-core FIFO, and swc long packets at 947
    beats per 1,000 cycles. An off-chip sender that breaks the link
    protocol by raising ack before it has seen up can lose a frame without
    notice.
20. The chip testbench injects no SRAM error, so the bank's and
    scheduler's error paths are exercised only by their directed benches.
    Icarus resolves an unknown branch condition to its else arm, so the
    four-state run cannot show a dropped reset on ack, valid or up; the
    functional runs catch those instead.
21. Release 2 (two parsers, six banks, three classes): the parser's
    several write ports are linted but not simulated.
22. `grouper apply` reads no LEF, so a bus port whose range neither the
    netlist nor the DEF pin names show could be mapped wrongly. Standard
    cells placed S are accepted; only partitions are held to N, FN and FS.
23. `duplicates --change` shows repeated set-up blocks in the planner's
    unit tests and in the specification tests, between the placed-view
    and routed-view scripts of flow/blocks, and between the two CI step
    runners; they were left as they are.

## 5. Dependencies

The Rust crates depend on clap, serde, serde_json, toml, flate2 and sha2
(MIT or Apache-2.0), whose transitive dependencies carry permissive
licences. Nothing else is fetched from a registry.
