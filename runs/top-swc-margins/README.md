<!-- ==========================================================================
     runs/top-swc-margins/README.md
     swc chips with the repair margins on global-route parasitics
     ========================================================================== -->

# top-swc-margins

## 1. Run

This record holds two full-size builds of the baseline and the planned
chip on the release's start, each judged by `make judge`. They differ
from the release (runs/release-1.0) only in the stock repair steps that
both flows share, and the planned flow also carries commit 5cd446c
(with `DRT_GUIDES=router` no plan guide is loaded, so the repairs after
global route time the router's own routes). The build folder was a copy
of the release's, so the masters, the start and the plan were taken
from there; the start was built again by make and its DEF came out
byte-identical (SHA-256 89173aff...), the rerun copy routed again came
out byte-identical to both release copies (`routed.def` ea747683...),
and the plan's change list is byte-identical (b2d554ae...). The machine
has 15 cores and 47 GB; each build ran `make -j2 RERUN_COPIES=.
baseline planned judge`.

The builds and what they changed are given in the table below.

| Build | Commit | Change to the stock steps | Start (UTC) | Time |
|---|---|---|---|---|
| margins 1 | 1bd1b33 | repairs on global-route parasitics: hold margin 35 ps (was 5), `repair_design -slew_margin 45` | 16:56 | 69 min |
| margins 2 | 4fd0cb7 | as margins 1, but the paths from chip input ports keep the 5 ps hold margin | 18:25 | 107 min, with a baseline route run again |

## 2. Cause and the first build

On the release's baseline a timing session at global-route parasitics
(`4_grt.odb`, routed again with the flow's settings) and one on the
routed chip with signoff's extraction (`SS.spef`, `FF.spef`) were
compared endpoint by endpoint in func at fast. The worst parser-to-bank
wr bit (`u_bank_0/wr_i[31]`) read +5.8 ps of hold in the flow and
-18.7 ps extracted: its launch clock arrived 41.7 ps earlier extracted,
its capture clock 30.6 ps earlier, and its data 11.3 ps faster. The
load of the clock buffers on the launch path was 9 to 48% lower
extracted (14.8 against 7.7 fF on `u_ctree_1`), and the parser's wr
output net 19.2 against 11.8 fF. The flow's repairs time routed wires
at the platform's layer RC, where the start times its clock wires at the
extracted figure. The error over endpoint groups is given in the table
below (global-route slack less extracted slack, func, fast).

| Endpoints | Count | Median | 95th percentile | Largest |
|---|---|---|---|---|
| every endpoint within 30 ps of a hold miss | 659 | 6.6 ps | 24.8 ps | 29.2 ps (99th percentile) |
| bank wr inputs | 528 | 12.8 ps | 25.7 ps | 32.0 ps |
| tx I/O registers | 296 | -7.1 ps | 23.5 ps | 33.2 ps |
| rx I/O registers | 296 | -12.8 ps | -3.0 ps | -1.4 ps |

All 216 bank wr inputs that failed hold in signoff had been repaired to
+5.0 ps by the flow. The max-slew violations of the release appear only
after extraction on dense bus wires whose extracted capacitance lies up
to 37% above the layer RC (runs/top-swc-routing, section 7).

A repair on the extracted parasitics after detailed routing, with an
incremental global route and a detailed route of the changed cells' nets
(the method of the ECO round's hold step), was tried first on a copy of
the mini planned chip of a CI run. With no edit it passed; with a 40 ps
hold margin forcing 172 new or resized cells, the detailed router
reported 28,308 violations at the end of its first pass and stopped on
`checkConnectivity break` (with the plan's guides and without them). It
was not put in the flow.

The first build therefore widened the margins of the repairs on
global-route parasitics. Its judge gave the figures below (`judge.md`).

```
| Bar | Mode | Baseline | Planned | Limit | Planned passes |
| setup failing endpoints | func | 4.79% | 0.03% | 1.00% | yes |
| hold violations | func | 8 | 9 | 0 | **no** |
| max-slew violations | func | 0 | 0 | 0 | yes |
| setup failing endpoints | coresync | 16.47% | 7.83% | 1.00% | **no** |
| hold violations | coresync | 17 | 66 | 0 | **no** |
| max-slew violations | coresync | 0 | 0 | 0 | yes |
| new KLayout DRC markers |  | 10 | 444 | 0 | **no** |
| router DRC markers |  | 0 | 0 | 0 | yes |
| added top-level cell area |  | 381.20 um2 | 1185.43 um2 | 392.64 um2 | **no** |
| planning run time |  |  | 34.2 s | 900.0 s | yes |
```

Hold violations fell from 252 and 436 (baseline) and 244 and 370
(planned) to 8 and 17 and 9 and 66, max slew from 6 and 11 to 0 on both
chips, and signoff's electrical check passes on both. Coresync setup
got worse: all 288 rx inputs of the four parsers fail at slow, down to
-182.9 ps (release: 216 of parsers 0 to 2, down to -113.8 ps). The
per-bus cell counts of `stock_added.tsv` show the cause: on rx0 of the
planned chip the func hold repair on global-route parasitics left 648
cells (release 436), the coresync setup repair took them to 287, and
func timed again put them back to 640 (release 450). Under the flow's
own constraints the rx estimate lies on the safe side (section 2's
table), so the second build kept the 5 ps margin there; section 3 shows
that signoff's constraints differ. `grouper correlate` gave a mean setup error of -5.1 ps over
112 samples and a guard band of 36.4 ps. The stock steps added 3,865
cells (342.80 um2) to the baseline and 5,293 (460.22 um2) to the planned
chip; the limit of the area bar follows the baseline's and rose from
185.13 to 392.64 um2. 32.5% of the planned wire lies in its layer range.

## 3. The second build

The second build holds the nets from each chip input port of a bus to
its I/O register dont-touch during the 35 ps hold repair, after a first
hold repair of every endpoint at 5 ps. On the mini planned chip of a CI
run the global-route session held 288 such nets.

Its judge gave the figures below (`judge.md`). The baseline's detailed
route was killed for memory while a CI run went on beside the two top
routes, and its route and fill sessions were run again by hand with
make's own commands before make went on.

```
| Bar | Mode | Baseline | Planned | Limit | Planned passes |
| setup failing endpoints | func | 4.99% | 0.05% | 1.00% | yes |
| hold violations | func | 78 | 152 | 0 | **no** |
| max-slew violations | func | 0 | 0 | 0 | yes |
| setup failing endpoints | coresync | 13.75% | 5.88% | 1.00% | **no** |
| hold violations | coresync | 228 | 264 | 0 | **no** |
| max-slew violations | coresync | 0 | 0 | 0 | yes |
| new KLayout DRC markers |  | 8 | 447 | 0 | **no** |
| router DRC markers |  | 0 | 0 | 0 | yes |
| added top-level cell area |  | 334.31 um2 | 1118.51 um2 | 344.34 um2 | **no** |
| planning run time |  |  | 34.2 s | 900.0 s | yes |
```

Coresync setup on the planned chip came back to 217 failing endpoints
(216 rx inputs of parsers 0 to 2 down to -117.0 ps, and one tx
I/O-register input), but the rx hold misses came back with it: 144 in
func (down to -9.2 ps) and 244 in coresync (down to -28.9 ps) on the
planned chip. The endpoint comparison of section 2 used the flow's
constraints in both sessions, where the rx estimate lies on the safe
side; signoff counts the port budgets from another reference register
(`at_mean_arrival`), and against it the rx inputs need more than the
5 ps the flow keeps. Over both modes the planned chip of the first build
fails 365 endpoints (setup and hold) and that of the second 635, so the
exception was reverted and the flow's steps are those of the first
build again. `grouper correlate` gave a mean setup error of -5.9 ps and
a guard band of 24.4 ps. The stock steps added 4,600 cells (393.32 um2)
to the planned chip. 32.4% of the planned wire lies in its layer range.

## 4. What was not done

The rx inputs' window between func hold and coresync setup is not
closed by any margin of the flow (known issue 3 of the README); the
start's port taps would need the same arrival at both corners. No chip
was built with a hold margin between 5 and 35 ps on the rx paths. The
repair on extracted parasitics was not made to route (section 2), and
the plan's guides, the area and the unexplained KLayout markers stand
as in the release.
