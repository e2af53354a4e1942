# release-1.0

## 1. Run

Release 1.0 is commit af5ce52 (workspace version 1.0.0). It was cloned
into an empty folder and given an empty build folder, and every result
below was built there from committed files. The machine has 15 cores and
47 GB. The commands were the following.

    git clone /work/main src && cd src && ln -s <empty folder> build
    make -j2 tool characterize
    make -j2 BLOCK_CORES=7 block-swc-swc_sched block-swc-swc_parser block-swc-swc_bank
    make -j2 full

The masters were named first only to start the scheduler, the longest
of them, at once; the last command found them up to date and ran start,
rerun, baseline, planned flow and judge. `make -j2` keeps at most two
detailed routes of the top at once (18 to 20 GB each). The clone used the
build user's HOME, since an empty one has no Rust toolchain; CI installs
its own. The first attempt of the masters stopped at once under `make
-j2`, because ORFS's goals under a parent make's jobserver asked for
`2_1_floorplan.sdc` before any step had made it; commit af5ce52 clears
the parent's make flags in `harden.sh` and `placed.sh`, and the release
was cloned again from it.

The phases and their times are given in the table below.

| Phase | Start (UTC) | Time |
|---|---|---|
| tool and wire characterization | 05:41 | 1.6 min |
| masters (scheduler 103 min on 7 cores; parser 22 min, then bank 30 min, on 7) | 05:43 | 104 min |
| start, two rerun copies, baseline, planned flow, judge | 07:26 | 93 min |
| in all | | 3 h 18 min |

`make full` ended with status 2, which is the judge's verdict: the
planned chip fails bars (section 3), and `judge.md` and `judge.json`
were written.

## 2. Same results again

The three masters' LEFs, the parser's and the bank's Liberty views and
interface files, the start's DEF (SHA-256 89173aff...), the plan's
change list and both rerun copies' routes (`routed.def`, ea747683...)
came out byte-identical to those of the earlier build from the same
sources (runs/top-swc-slvt, runs/top-swc-routing). The scheduler's
Liberty views and interface files differ at both corners with the same
LEF, so the start's arrival file differs in four of its 20 entries and
the partition registers lie 20.2 ps from P at fast where they lay 20.1.
The two chips' routes differ from the earlier ones, and their figures
move by a few hundredths of a percent (section 3); the cause of the
scheduler views' difference was not looked for.

## 3. Judge

The judge's table (`judge.md`) is given below.

```
| Bar | Mode | Baseline | Planned | Limit | Planned passes |
| setup failing endpoints | func | 4.67% | 0.03% | 1.00% | yes |
| hold violations | func | 252 | 244 | 0 | **no** |
| max-slew violations | func | 6 | 11 | 0 | **no** |
| max-capacitance violations | func | 0 | 0 | 0 | yes |
| setup failing endpoints | coresync | 13.43% | 5.88% | 1.00% | **no** |
| hold violations | coresync | 436 | 370 | 0 | **no** |
| max-slew violations | coresync | 6 | 11 | 0 | **no** |
| max-capacitance violations | coresync | 0 | 0 | 0 | yes |
| stages equal and within maximum |  | pass | pass | pass | yes |
| chip testbench on the final netlist |  | pass | pass | pass | yes |
| equivalence with the reported stages |  | pass | pass | pass | yes |
| stage flops against the reported stages |  | pass | pass | pass | yes |
| placement legal |  | yes | yes | yes | yes |
| added cells outside channels and islands |  | 0 | 0 | 0 | yes |
| new KLayout DRC markers |  | 6 | 432 | 0 | **no** |
| router DRC markers |  | 0 | 0 | 0 | yes |
| global-route overflow |  | 0 | 0 | 0 | yes |
| added top-level cell area |  | 179.74 um2 | 968.32 um2 | 185.13 um2 | **no** |
| planning run time |  |  | 36.9 s | 900.0 s | yes |
```

The planned chip's failing setup endpoints are listed below, as the
judge gives them with their causes.

```
func      bus  desc1  1  -4.3   wire delay: predicted 40.7 ps, signed off -4.3 ps at slow
coresync  port rx0   72  -116.6 port budget counted from the top's mean clock arrival
coresync  port rx2   72  -53.0  port budget counted from the top's mean clock arrival
coresync  port rx1   72  -14.8  port budget counted from the top's mean clock arrival
coresync  bus  desc1  1  -4.3   wire delay
```

The baseline fails 113 of 1,268 partition-bus endpoints in both modes
(worst -228.2 ps on desc3_cr, then desc1_cr, desc1 and desc3, which the
owner's reach leaves unstaged) and, in coresync, 218 chip-port
endpoints. signoff passes clocks, constrained, corners, exceptions,
parasitics, placement and sdc on both chips and fails slack and
electrical on both. The causes of the hold, slew and DRC misses and of
the added area are those found on the same chips in runs/top-swc-slvt
(section 10) and runs/top-swc-routing (sections 3 and 7): the rx hold
buffers that the port taps' corner swing needs, extracted capacitance
above the layer RC on the dense tx and descriptor wires, a deck line
and a technology-LEF keep-out behind 166 markers that no added flop
explains, and the stages and hold cells that the 40 ps guard band and
the early top flops ask for.

`grouper correlate` gives a mean setup error (predicted less signed off,
slow corner, 112 samples) of -10.4 ps and a guard band of 36.9 ps,
within the 40 ps the plan used, so both correlation bars are met.

The plan planned 46 of 56 buses and refused none, with 1,256 stage
flops, 1,478 repeaters and 1,001 hold cells (627.77 um2), in 33.9 s.
The stock steps added 3,184 cells (243.54 um2) to the planned chip and
1,462 (141.48 um2) to the baseline. 33.9% of the planned wire lies in
its layer range. The detailed routes took 1,532 s (baseline), 1,667 s
(planned) and 1,653 s (rerun), each with no violation left.

![baseline placement](baseline.png)

![planned placement](planned.png)

## 4. Not done or unchecked

The release carries none of the later changes: the start's trims at
both corners (runs/start-swc-trims) and the planned flow that keeps the
router's own routes through the repairs. No ECO round ran on the release
chips, signoff's routing check was not run (known issue 10 of the
README), KLayout DRC covered the 44 sampled windows, and no chip holds an
island.
