# top-swc-start2

## 1. Runs

The baseline, the planned chip and the two rerun copies of this record
were built by the make targets of `flow/top.mk` and `flow/planned.mk` on
the start of runs/start-swc, rebuilt with each partition trimmed to its
interface registers (commit dc3ce1a) and frozen. The flow files are those
of commit 93d0584, and the planned chip was finished with the guide loader
of commit 271aa84 (section 4). The machine has 15 cores and 47 GB; the
baseline and the planned chip ran side by side on seven threads each,
then the two rerun copies, beside a CI run and an end-to-end run of
another branch on mini. Later commits that change `tcl/grouper.tcl`, a
start input, were kept from rebuilding the start with make's `-o`.

## 2. Plan

`grouper plan` ran once on the start (147.8 s, before the start's record
was written, section 1 of runs/start-swc). Its summary line is given
below.

```
56 buses: 46 planned, 10 unchanged, 0 refused; 1474 stage cells, 1480 repeaters, 136 hold cells, 574.22 um2 added
```

Against the plan on the first start of this revision, the buses into the
banks are no longer short by 129 to 167 ps; 35 buses are planned short by
at most 46.6 ps, the 40 ps guard band and 20 ps skew margin included, and
the buses out of the banks now get a stage (runs/start-swc, section 4).
Some lines of the report are given below.

```
bus              class    width status    stages   manh_um  route_um  detour layers     setup_ps   hold_ps  cells  hold  area_um2
wr0              wr         132 planned      1/3     102.6     104.0    1.3% M4-M5          14.1    -101.9    264     0     50.04
rdreq1           rdreq       14 planned      1/3     159.1     159.1    0.0% M4-M5          -6.9     -17.6     28     0      5.31
rddata0          rddata     131 planned      1/3     135.5     137.8    1.7% M6-M7          -7.6      -5.9    262     0     49.66
tx3              tx          72 unchanged  0+1/3     152.9     166.3    8.8% M6-M7          45.6      53.6      0     0      0.00
```

## 3. Baseline

The owner's script (reach 300 um) staged desc0, desc2 and their credit
returns once (32 stage flops, 10.73 um2), and the five stock sessions
added 2,575 cells (278.77 um2). The detailed route took 4,335 s on seven
threads and ended with no violation and no global-route overflow. The
chip testbench (six runs) and the equivalence proof of 2,498 outputs with
624 registers pass, and `grouper check` passes.

![baseline placement](baseline.png)

The pictures show the partitions in grey, stage flops in red, hold
buffers in blue, port buffers in yellow and every other top cell in pink.

## 4. Planned chip

The plan was replayed and taken through the same five stock sessions.
The session after the first global route stopped: after the hold repair
on global-route parasitics (511 buffers), the router refused the lifted
routes with GRT-0263 on the output of a planned desc3 repeater, and then
refused its own routes read back as well. The guide loader now routes
again without lifting when a read is refused (commit 271aa84); the chip
was resumed from that session, whose log shows the fallback once. The
detailed route ran on a fresh global route's guides (`DRT_GUIDES=router`,
README known issue 4) in 4,153 s and ended with no violation; 7.2% of
the planned wire lies in its layer range, most of the rest on M3. The
stock sessions added 4,880 cells (457.54 um2) to the plan's 574.22 um2.
The chip testbench, the equivalence proof of 3,940 outputs with 2,066
registers (1,474 stage flops and 592 I/O registers) and `grouper check`
pass.

![planned placement](planned.png)

## 5. Timing

The flows' own reports on the extracted chips (slow and fast corners, 5%
derate) are given in the table below.

| Figure | Baseline | Planned |
|---|---|---|
| endpoints | 2,711 | 4,235 |
| setup failing, func | 315 (11.62%), worst -235.31 ps | 70 (1.65%), worst -34.43 ps |
| setup failing, coresync | 603 (22.24%), worst -235.31 ps | 358 (8.45%), worst -181.77 ps |
| hold failing, func | 327, worst -120.53 ps (slow) | 813, worst -129.96 ps (slow) |
| hold failing, coresync | 459, worst -130.98 ps (slow) | 1,075, worst -129.96 ps (slow) |
| max-slew / max-capacitance | 9 / 0 | 14 / 0 |
| cells added by the plan or owner | 32 stage flops (10.73 um2) | 3,090 (574.22 um2) |
| cells added by the stock sessions | 2,575 (278.77 um2) | 4,880 (457.54 um2) |

The baseline's worst paths are the desc buses of parsers 1 and 3, which
the owner's reach leaves unstaged. In func the planned chip fails on the
scheduler's tx3 outputs into their I/O registers (unstaged, predicted
+45.6 ps) and on the second stage of desc3 and desc2_cr. In coresync
every rx input fails setup in both chips, after the hold repair put up to
eight buffers on each (README known issue 3). The hold misses of both
chips are the fast-corner clock spread of the start (top flops 74.0 ps
early against the partitions), with tx credit inputs the worst at slow.

signoff (`timing,placement,clocks`) gave the verdicts below. The planned
chip passes the clocks check; the baseline fails it only on the port
skew of the core-clock port registers at fast in coresync (37.9 ps
against 30).

```
baseline  FAIL slack, clocks, electrical   setup/func/SS  -0.23531 ns, 315 of 2169 endpoints
planned   FAIL slack, electrical           setup/func/SS  -0.034432 ns, 70 of 3611 endpoints
baseline  hold/coresync/FF -0.094242 ns, 469 of 2156      planned hold/coresync/FF -0.075843 ns, 930 of 3598
planned   slew/func/SS 14 pins over 320 ps, worst u_io_tx3_o_28/D 414.2 ps
```

`grouper correlate` joined the plan's prediction of every bus with the
signed-off slack. At the slow corner the setup error (predicted less
signed-off) has a mean of 11.7 ps over 112 samples, and the correlation
asks for a guard band of 73.6 ps against the 40 ps in use.

## 6. Rerun and judge

The start was routed twice as it stands (`make rerun`, both copies at
once on seven threads each). Both detailed routes ended with no violation
and no overflow, in 4,648 and 4,611 s, and their sampled KLayout DRC gave
the same count for every rule, so the noise floor is the start's own
markers. `make judge` then ran on the built stages (make's `-o` on the
start and the planned chip's route, section 1) and wrote the table below
(lines of `judge.md`).

```
| Bar | Mode | Baseline | Planned | Limit | Planned passes |
| setup failing endpoints | func | 12.78% | 1.79% | 1.00% | no |
| hold violations | func | 327 | 813 | 0 | no |
| max-slew violations | func | 9 | 14 | 0 | no |
| setup failing endpoints | coresync | 24.46% | 9.16% | 1.00% | no |
| hold violations | coresync | 468 | 1079 | 0 | no |
| stages equal and within maximum |  | pass | pass | pass | yes |
| chip testbench on the final netlist |  | pass | pass | pass | yes |
| equivalence with the reported stages |  | pass | pass | pass | yes |
| placement legal |  | yes | yes | yes | yes |
| added cells outside channels and islands |  | 0 | 0 | 0 | yes |
| new KLayout DRC markers |  | 5 | 262 | 0 | no |
| router DRC markers |  | 0 | 0 | 0 | yes |
| global-route overflow |  | 0 | 0 | 0 | yes |
| added top-level cell area |  | 332.31 um2 | 1200.98 um2 | 342.27 um2 | no |
| planning run time |  |  | 151.3 s | 900.0 s | yes |
```

The judge counts the timed endpoints of signoff's sessions (3,907 on the
planned chip), not those of the flow's report. The planned chip's new
LIG.S.4-5 and V1.S.4 markers (124 and 128 more than the rerun) all lie in
one sampled window west of the scheduler (x 240 to 260 um, y 140 to
160 um), which holds 124 DFFHQNx1 stage flops of rddata1; one marker of
each rule sits at the same place in each flop. M4.S.3, M4.S.4 and M4.S.5
add 10 more, which were not located. The baseline's five are M5.S.5 (4) and V5.M6.AUX.2
(1). The added-area bar counts the plan's cells and the stock sessions'
together against 1.03 times the baseline's.

## 7. Not done

No ECO round ran at full size. signoff's clocks check and the arrivals
against an extracted copy were not run on the start. The planned chip's
per-bus line in the judge takes the bus's signed-off slack from `grouper
correlate`, which does not count the I/O register's input of an unstaged
tx bus: tx3 reads +61.4 ps there, while its failing table gives -34.4 ps
on `u_io_tx3_o_53/D`. The DFFHQNx1 markers were not checked on the cell
alone.
