<!-- ==========================================================================
     runs/top-swc-grid/README.md
     swc chips on a start whose grid meets the static IR-drop budget
     ========================================================================== -->

# top-swc-grid

## 1. Run

This record holds the layout run that mends the two causes of the IR-drop
misses of runs/ir-swc (section 4 there), with every top stage built again
on the new start and judged, and the drop measured on the new planned
chip. The grid changes are those of commit 6e49dab:

- The start builds its grid while the rectangles lifted from the
  partition abstracts (a bank's M6 and M7 obstructions over its SRAMs)
  are away and puts them back after it, so that the top's M6 and M7
  straps cross a bank's SRAM columns and join its M5 pins there while
  signal routing stays off them. `lift_obs.py` now lifts M6 as well.
- The M8 and M9 mesh is 2.0 um straps every 10.8 um, 1.6 um apart (was
  1.6 um every 43.2 um). No signal routes above M7.

The masters are those of runs/ir-swc and runs/top-swc-islands (their
views were not rebuilt), and so are the bus table, the flow steps and
the plan: `changes.jsonl` came out byte-identical (`8255bef8`), and so did
the start's clock arrivals (`f88d8680`), so every difference below comes
from the grid. The commands are given in the table below (15 cores,
47 GB).

| Step | Command | Start (UTC) | Time |
|---|---|---|---|
| start to judge and IR check | `make -k -j2 RERUN_COPIES=. full` | 20:43 | 2 h 11 min |

The start took 2 min, the top's IR analysis 14 min. The inputs and
results are identified in the table below (SHA-256, first 16 digits).

| File | SHA-256 | Against runs/top-swc-islands |
|---|---|---|
| `start/start.def` | `99d949f67ebee2fe` | new (grid) |
| `start/clock_arrivals.json` | `f88d8680a289d369` | identical |
| `planned/plan/changes.jsonl` | `8255bef8aa1dd612` | identical |
| `rerun/routed.def` | `ca9aa397127f1354` | new |

## 2. Grid

A check of the start's database found the top's M6 straps crossing
every SRAM column of the four banks (30 or 32 pieces a column) and its
M7 straps crossing all but two columns (one or two a column), inside the
32 top-level obstructions (16 on M6, 16 on M7) that the start puts back
after the grid. pdngen gave no PDN-0006 or PDN-0007 warning. The rerun's
detailed route ended with no violation and no overflow, so signal
routing kept off the obstructions.

In the KLayout deck's sampled windows (44), no M8 or M9 width or
spacing rule fired. The supply-grid via rules grew with the grid, as
given in the table below; they follow the grid alone (measurement
section 12.2.3), so the comparison with the rerun cancels them.

| Rule | Earlier grid (baseline of runs/top-swc-rev2, section 3) | This rerun |
|---|---|---|
| V7.M8.AUX.2 | 4,165 | 23,961 |
| V6.M7.AUX.2 | 2,520 | 3,528 |
| V5.M6.AUX.2 | 984 | 1,357 |
| all rules | 47,466 | 68,472 |

V7.M8.AUX.2 wants each V7 as wide as the M8 across its length, which no
cut of a 2.0 um strap's via array is; the count grew with the number of
cuts, about 5.75 times as many as under the 1.6 um straps every 43.2 um.

## 3. Static IR drop

The check ran on the planned chip (`ir/check.txt`) under the conditions
of measurement section 12.3. The masters' own figures are those of
runs/ir-swc (parser 4.4 mV, bank 9.7 mV, scheduler 5.0 mV). The top's
figures are given in the table below beside those of runs/ir-swc; the
nine partitions draw 560.2 mW and the top's own cells 57.4 mW.

| Figure | runs/ir-swc, VDD / VSS | This chip, VDD / VSS | Share |
|---|---|---|---|
| banks' pins | 850.7 to 858.9 / 834.6 to 862.8 mV | 6.4 to 6.9 / 6.0 to 6.7 mV | 14 mV |
| parsers' pins | 26.0 to 33.0 / 24.3 to 32.7 mV | 10.2 to 13.2 / 10.3 to 13.2 mV | 14 mV |
| scheduler's pins | 26.0 / 22.8 mV | 8.2 / 7.8 mV | 14 mV |
| top's own cells | 39.3 / 35.9 mV | 25.5 / 21.7 mV | 35 mV |
| pins and inside, banks | 860.4 to 870.9 mV | 14.2 to 16.6 mV | 35 mV |
| pins and inside, parsers | 28.7 to 37.1 mV | 14.3 to 17.6 mV | 35 mV |
| pins and inside, scheduler | 31.0 / 27.7 mV | 13.3 / 12.7 mV | 35 mV |

`make ir` exits with 0, and `ir/check.txt` ends with "44 of 44 within
their share". The closest figure is `u_parser_3`'s VDD pins at 13.2 mV,
0.8 mV within the share; the southern parsers (1 and 3) come about
3 mV above the northern pair. Some of its lines are:

    top to u_bank_3 pins, VDD             6.929   14.000  pass
    top to u_parser_3 pins, VDD          13.213   14.000  pass
    top to u_sched pins, VDD              8.223   14.000  pass
    top cells, VDD                       25.526   35.000  pass  u_ctrim_ctap_168_0/VDD
    u_parser_3 total, VSS                17.594   35.000  pass
    44 of 44 within their share

## 4. Chips

The judge's bars are given in the table below, against
runs/top-swc-islands, which has the same masters, plan and flow steps on
the earlier grid (baseline / planned).

| Bar | Mode | Islands | This build | Limit |
|---|---|---|---|---|
| setup failing endpoints | func | 5.64% / 1.39% | 5.56% / 0.47% | 1.00% |
| setup failing endpoints | coresync | 16.67% / 7.66% | 16.51% / 7.61% | 1.00% |
| hold violations | func | 6 / 7 | 6 / 19 | 0 |
| hold violations | coresync | 6 / 7 | 6 / 19 | 0 |
| max-slew violations | both | 0 / 0 | 0 / 1 | 0 |
| max-capacitance violations | both | 0 / 0 | 0 / 0 | 0 |
| stages, testbench, equivalence, stage flops | | pass / pass | pass / pass | pass |
| placement legal, nothing outside channels and islands | | yes / yes | yes / yes | yes |
| new KLayout DRC markers (sampled windows) | | 0 / 360 | 2 / 384 | 0 |
| router markers, overflow | | 0 / 0 | 0 / 0 | 0 |
| added top-level cell area (um2) | | 405.91 / 1217.79 | 404.50 / 1217.42 | 1.03 x baseline |
| planning run time | | 34.5 s | 31.7 s | 900 s |
| correlation: mean error, guard band | | +0.5, 41.6 ps | -0.6, 43.1 ps | 20, 40 ps |
| planned wire in its layer range | | 43.1% | 43.7% | 90% |

The planned chip's func misses are 12 rx0 inputs (worst -10.7 ps) and
the tx2 and tx3 credit inputs, counted from signoff's port reference
(README known issue 3), and two partition-bus endpoints, `desc3_cr`
(-6.7 ps) and `rdreq1_cr` (-3.5 ps), each with the judge's cause "clock
arrival"; on the earlier grid every partition bus met setup. Coresync
fails on the 288 rx inputs as before. The hold misses are the four tx
credit inputs (-28.6 to -40.7 ps at fast) and 15 `wr2` inputs of
`u_bank_2` (-0.1 to -4.6 ps at fast), where the earlier grid left three
`wr2` inputs. The slew miss is `gbp_desc1_s2_8/D` at the slow corner,
344.8 ps against 320, on the 37.4 fF net from its repeater.

The plan is the same, so these moves come from the stock steps and the
router working on another grid. The mesh itself adds little
capacitance: the planned chip extracted again on a scratch copy with the
M8 and M9 straps and their vias removed gave 1.2% less total wire
capacitance (median net 0.5%, 99th percentile 14%), and 37.40 fF for the
slew-failing net against 37.42 fF with the mesh. Which routes and repairs
moved, and why, was not looked into.

The stock steps added 5,467 cells (467.92 um2) to the planned chip and
4,120 (366.22 um2) to the baseline. The detailed routes took 2,211 s
(planned) and 2,134 s (baseline), each with no violation left. Of the
planned chip's 384 new KLayout markers, 262 are the LIG.S.4-5 and V1.S.4
pairs of the 131 added flops; 122 are not explained (100 M4.S.5, 6
M4.S.3, 2 M4.S.4, 14 V5.M6.AUX.2; 98 on the earlier grid). The
baseline's two are M4.S.5.

![planned chip placement](planned.png)

The picture shows the planned chip: partitions in grey, the plan's cells
(stage flops, repeaters and hold cells, named `gbp_`) in red, the stock
hold buffers in blue, the local clock trees in green, the port buffers in
yellow and every other top cell in pink.

## 5. signoff

signoff's verdicts on the baseline are those of runs/top-swc-islands:
constrained, corners, electrical, exceptions, parasitics and sdc pass;
slack, placement and clocks fail. On the planned chip electrical fails
too, on the slew of section 4. The items that fail besides slack are:

    placement   check_placement: padding (4): u_parser_0, u_parser_1 and 2 more            (both)
    clocks      port_skew/coresync/FF/core_clk 0.03219 ns (at most 0.03); 11 of 592 port registers over (baseline)
    clocks      port_skew/func/FF/core_clk 0.030197 ns, port_skew/coresync/FF/core_clk 0.031204 ns (planned)
    electrical  slew/func/SS and slew/coresync/SS: 1 pins over; worst gbp_desc1_s2_8/D 0.3448 ns (at most 0.32) (planned)

The placement failure is the padding check of the parsers' islands
(README known issue 5). The port skew at fast reads 0.2 to 2.2 ps over
signoff's 30 ps; on the planned chip it now fails in func as well.

## 6. Mini

The mini start gets the same grid. In a clean-clone CI run of commit
3b64980 with an empty HOME, the mini planned
chip's detailed route ended with 108 violations (102 shorts, 5 metal
spacing, 1 end-of-line spacing), every one on a `desc1_from` net, around
(276 to 285, 41 to 47 um), where the plan takes
desc1 over the east bank along its SRAM's lower edge. The router's last
passes stayed at 108 to 109. A comparison of the mini start's special
wires in that corner with those of commit edb4734 shows two new shapes
in the bus's way: an M7 VDD strap at x 284.280 to 284.824 um that crosses
the SRAM and stands 0.226 um out of its obstruction (which ends at
284.598) into the 1.0 um strip between the SRAM and the bank's edge, and
an M6 VDD and VSS pair at y 44.649 to 45.321 um that used to stop short of
the SRAM (at x 274.166) and now crosses the bank and the channel east of
it. The route needed 63 of its 64 passes on the earlier grid. The bars
list the router markers as a known miss of the mini run. The
clean-clone CI run of commit f85fbaf, with both misses listed, passed all
14 steps in 4,518 s of steps (e2e-mini 4,002 s) and gave the same 108
violations.

The mini IR check gives 25 of 28 figures within their share: the top
misses 14 mV on VDD at the banks (14.12 and 14.20 mV) and the scheduler
(14.40 mV) and meets it on VSS (12.9 to 13.5 mV); the parsers come to
11.4 to 11.5 mV and the top's cells to 13.5 mV. It was 170 mV at the
banks on the earlier grid. Where the last 0.4 mV lies was not analysed;
the bars list it as a known miss.

## 7. Not done

- Electromigration and dynamic drop were not measured, and signoff's
  drop check was not run, because it needs the power of a simulated
  workload. The package is not modelled.
- The causes of the planned chip's new hold, slew and bus-setup misses
  (section 4) and of the mini route's shorts (section 6) were not looked
  into beyond what those sections give.
- No ECO round ran on this chip, and signoff's routing check was not run
  (README known issue 10); KLayout DRC ran on the 44 sampled windows.
