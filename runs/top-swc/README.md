# top-swc

## 1. Runs

The rerun, the baseline and the planned flow of the full swc arrangement
were run by `make rerun`, `make baseline` and `make planned` (with
`BUILD_DIR` set to a folder of their own) on the start of runs/start-swc,
side by side on two to four threads each, and judged by `make judge` and
its parts. The flow files and the planner were those of commit cd849d8;
the judge's logic step ran with the folder fix of the commit that adds
this record. The block views are those of runs/start-swc: routed for the
parser, written from the clock-tree databases of the bank and the
scheduler. For the sampled KLayout DRC the bank's routed GDS was used (its
pins equal its clock-tree abstract's), and the scheduler, whose route
finished only after the judge (runs/blocks-swc), was streamed from its
clock-tree database, cells without wires.

The runs of the first session, on the stock tree builder and a bank
variant that was replaced, stopped in detailed routing; section 2 keeps
their clock figures for comparison.

## 2. Top clock tree

The stock tree builder spread the partitions' clock arrivals widely. The
arrivals below are at the slow corner with placement parasitics: the
stock rows come from the first session's trial tree and from the stock
builder run on this start (a scratch session, `clock_tree_synthesis
-sink_clustering_enable -repair_clock_nets`), the tree.tcl rows from this
session's trial tree and stock steps. A partition's registers are clocked
at its pin arrival plus its slow view's insertion (parser 97 ps, bank
326 ps, scheduler 337 ps).

| Tree | Partition pins | Partition registers | Stage sinks |
|---|---|---|---|
| stock, first session's trial tree | 909 to 1,308 ps | | mean 1,565 ps |
| stock, this start, partitions only | 330 to 661 ps | 667 to 913 ps | |
| flow/top/tree.tcl, trial tree | 914 to 1,166 ps | 856 to 921 ps (aim 885 ps) | mean 847 ps; 701 to 1,073 ps |
| flow/top/tree.tcl, planned chip | | 856 to 884 ps | mean 859 ps; 694 to 1,051 ps |

The partitions now meet within 30 ps, but the stage tree, built by the
stock builder on sinks spread along the channels, spreads its own sinks
over 370 ps (10th to 90th percentile 720 to 1,012 ps in the planned chip).
Built again with `-obstruction_aware` or `-balance_levels` it came out the
same to the picosecond, and without `-repair_clock_nets` 200 ps later and
wider.

## 3. Plan

`grouper plan` took 38.9 s on the full chip, against the 15-minute bar,
and the replay 5.7 s. Of 56 buses with 1,848 bits it planned 47, left 9
unchanged and refused none: 41 with one stage, one (tx0) with two and
five with repeaters alone. It added 1,531 stage flops, 1,638 repeaters
and 595.3 um2, and the change list gives 5,017 nets a layer range. On the
stock tree of the first session it had refused 28 buses.

## 4. Results

The figures of the three chips are given in the table below, from the
flows' own reports on the extracted databases (`flow/top/report.tcl`),
slow and fast corners with the 5% derate.

| Figure | Rerun | Baseline | Planned |
|---|---|---|---|
| top-level endpoints | | 1,899 | 3,482 |
| setup failing, func | | 698 (36.8%), -503.7 ps | 1,644 (47.2%), -278.2 ps |
| setup failing, coresync | | 951 (50.1%), -1,004.3 ps | 1,820 (52.3%), -278.2 ps |
| hold failing, func | | 322, -125.7 ps | 1,171, -136.8 ps |
| hold failing, coresync | | 34, -22.6 ps | 1,358, -136.8 ps |
| max-slew / max-capacitance | | 6 / 0 | 6 / 0 |
| stage flops | 0 | 64 (desc0, desc2 and their credits) | 1,531 |
| hold buffers (after tree, after global route) | | 8,195 and 152 | 5,888 and 478 |
| top cell area | | 725.6 um2 | 1,269.5 um2 |
| global-route overflow | 0 and 0 | 0 | 0 |
| router violations at the end | 0 and 0 | 0 | 0 |
| KLayout markers in 49 sampled windows | 34,107 | 33,665 | 33,760 |
| global-route wire | 229,297 um | 254,878 um | 258,560 um |
| tree, global route, detailed route | -, 96 s, 3,922 s | 36 s, 269 s, 5,766 s | 50 s, 565 s, 6,658 s |

The testbench (six runs, partitions from RTL) and the equivalence proof
pass on both final netlists: 1,906 outputs and 32 stage flops for the
baseline, 3,405 outputs and 1,531 stage flops for the planned chip.

Once all three masters were routed, the same extracted chips were timed
again by `flow/top/report.tcl` with the routed masters' Liberty views in
place of the clock-tree views, in a scratch folder; nothing was repaired
or rerouted. The figures are given in the table below.

| Figure | Baseline | Planned |
|---|---|---|
| setup failing, func | 36.3%, -503.7 ps | 42.7%, -278.2 ps |
| setup failing, coresync | 49.7%, -1,004.3 ps | 47.8%, -278.2 ps |
| hold failing, func / coresync | 731 / 443 | 834 / 1,021 |

## 5. Bars

`make judge` measured the bars of specification section 12 on both
chips; its table is given below. It counts setup over the signed-off
endpoints of both corners, which gives other shares than the flow's own
reports of section 4 (1,873 and 3,372 endpoints). The planned chip passes
eleven bars, the baseline nine of the same, and both fail setup, hold and
slew in both modes; the planned chip also fails the DRC and area bars. In
coresync it fails fewer setup endpoints than the baseline, in func more.

| Bar | Mode | Baseline | Planned | Limit | Planned passes |
|---|---|---|---|---|---|
| setup failing endpoints | func | 44.69% | 48.75% | 1.00% | no |
| hold violations | func | 329 | 1,171 | 0 | no |
| max-slew violations | func | 6 | 6 | 0 | no |
| max-capacitance violations | func | 0 | 0 | 0 | yes |
| setup failing endpoints | coresync | 58.20% | 53.97% | 1.00% | no |
| hold violations | coresync | 41 | 1,355 | 0 | no |
| max-slew violations | coresync | 6 | 6 | 0 | no |
| max-capacitance violations | coresync | 0 | 0 | 0 | yes |
| stages equal and within maximum | | fail | pass | pass | yes |
| chip testbench on the final netlist | | pass | pass | pass | yes |
| equivalence with the reported stages | | pass | pass | pass | yes |
| stage flops against the reported stages | | pass | pass | pass | yes |
| placement legal | | yes | yes | yes | yes |
| added cells outside channels and islands | | 0 | 0 | 0 | yes |
| new KLayout DRC markers | | 2 | 118 | 0 | no |
| router DRC markers | | 0 | 0 | 0 | yes |
| global-route overflow | | 0 | 0 | 0 | yes |
| added top-level cell area | | 651.16 um2 | 1,196.70 um2 | 670.69 um2 | no |
| planning run time | | | 44.6 s | 900.0 s | yes |

The baseline's stage bar fails because `grouper check` does not take the
owner's stage flops (stage_*) for stage cells. The planned chip's new
KLayout markers are LIG.S.4-5 (54), V1.S.4 (50), M4.S.5 (8) and four of
other rules, in the sampled windows only. By kind, the planned chip fails
1,208 of 2,463 partition-bus endpoints in func (baseline 655 of 1,268)
and 436 of 909 chip-port endpoints (baseline 182 of 605); the baseline's
worst chip-port endpoints (rx credit outputs -503.7 ps, rx inputs
-1,004.2 ps in coresync) have their budgets counted from the clock
source, since it has no top register on the port clock.

## 6. Predicted against signed-off slack

`grouper correlate` joined the plan's predictions with the signed-off
slack of the extracted planned chip for all 56 buses, in both modes at
both corners. The planner was optimistic, as given in the table below
(predicted minus signed-off, ps, 112 samples each).

| Check | Mean | Median | 95th percentile |
|---|---|---|---|
| setup, slow | 152.2 | 162.7 | 272.6 |
| setup, fast | 97.4 | 106.6 | 193.7 |
| hold, slow | 27.5 | 33.8 | 130.8 |
| hold, fast | 35.6 | 43.2 | 114.9 |

`grouper correlate` gives 284.2 ps as the guard band for a next plan
(95th percentile over the 112 setup samples it joined); no plan has used
it. The correlation names the clock arrival as the cause of 174 failing
samples and the wire delay of 13. Both agree with section 2 and with the
layer figures of the planned route.

- The planner times every stage flop at the trial tree's mean channel
  arrival (847 ps), while the stage tree clocks them anywhere from 694 to
  1,051 ps. The worst path, parser 1's desc1 into its first stage, has
  its stage flop clocked at 1,068 ps.
- The plan put the desc, tx and several credit buses on M6-M7, but the
  router takes one layer range: 0.3% of the planned wire lies on M6-M7
  (398 of 142,988 um), the rest on M2-M5, where the repeater spacing of
  the plan is too wide. Its desc1 segment reached the stage flop through
  107.5 ps of unrepeated wire after two repair buffers.
- Hold repair stopped at -90.9 ps after the tree and -138.4 ps after
  global route on the stage flops' inputs, where a hold buffer costs the
  segment's setup, since the planned flow repairs no setup.

```
u_parser_1/core_clk            808.9   (five delay cells, pin buffer)
u_parser_1/desc_o[8]          1019.1
gbp_desc1_g0r1_8, _g0r2_8     1063.6   planned inverters
wire40, wire6011              1161.3   repair buffers
gbp_desc1_s1_8/D              1268.8   (107.5 ps wire, 326 ps slew)
gbp_desc1_s1_8/CLK            1067.9   required 990.6   slack -278.2
```

## 7. signoff

signoff 1.6d judged both routed chips with `signoff/swc_baseline.toml`
(`--only timing,placement`; the planned chip with `-D stage=planned`).
Its routing check was stopped: it reroutes the top in strips of about
55 um, each split in seven when it runs long, and after 35 minutes it had
finished one of the 13 strips. Its results are given in the table below,
per check group, with the worst item.

| Group | Baseline | Planned |
|---|---|---|
| placement, parasitics, corners, constrained, exceptions, sdc | pass | pass |
| slack | fail: setup func SS -298.9 ps (690 of 1,577 endpoints), coresync SS -1,004.3 ps (951), hold func FF -125.7 ps (321) | fail: setup func SS -278.2 ps (1,612 of 3,076), coresync SS (1,786), hold func FF -136.8 ps (1,171) |
| electrical | fail: 6 slew pins, worst 372.8 ps (limit 320) | fail: 6 slew pins, worst 425.4 ps |
| clocks | fail: stage flop clock slew 114.6 ps (limit 60), 16 of 32 pins | fail: port-register skew 84.0 ps (limit 30), 148 of 296 |

## 8. Images

![planned placement](planned.png)

![baseline placement](baseline.png)

The pictures show the partitions in grey, the planner's and the owner's
cells (stage flops, their inverters and the planned repeaters) in red,
hold buffers in blue, the clock tree builder's buffers in green, port
buffers in yellow, and every other cell (repair and reset buffers, the
tree's pin buffers and delay cells) in pink.
