# top-swc-trims

## 1. Change and start

The chips of this record stand on the start with trims at both corners
(runs/start-swc-trims, merge commit dd07bfd): every tap reaches its slow
and its fast aim through trim cells and wire loops of 2 x 150 um, and the
top flops lie within 3.4 ps of P at slow and 6.2 ps at fast. The planned
flow is that of commit 5cd446c, in which `DRT_GUIDES=router` no longer
loads the plan's guides, so the repairs after global routing time the
routes that the detailed router builds. Everything else is release 1.0
(runs/release-1.0). The start was built again by make in the kept build
folder of the earlier records, and its figures are those of
runs/start-swc-trims.

The commands were `make -j2 RERUN_COPIES=. planned rerun baseline judge`,
from 09:12 UTC, on 15 cores and 47 GB. One rerun copy was routed, since
the copies of the release were byte-identical.

## 2. Plan

The plan on this start is given beside the release's in the table below.

| Figure | Release | Trims |
|---|---|---|
| buses planned, unchanged, refused | 46, 10, 0 | 46, 10, 0 |
| stage cells | 1,256 | 1,258 |
| repeaters | 1,478 | 1,480 |
| hold cells | 1,001 | 530 |
| added area | 627.77 um2 | 581.16 um2 |
| buses predicted to fail hold at fast | 6 (worst -72.2 ps) | 26 (worst -57.8 ps) |
| worst predicted setup at slow | +3.7 ps | -3.9 ps |
| planning time | 33.9 s | 38.8 s |

## 3. Rerun

The rerun copy routed with no router violation and no overflow. The
loops add 57.1 mm to the global route's wirelength (306,671 um against
249,579 um), as the start estimated. On the 44 sampled windows KLayout
finds 47,445 markers against the release rerun's 47,447: M4.S.5 220
against 206, M4.S.3 4 against 5 and V5.M6.AUX.2 967 against 971, with
every other rule equal.

```
grt_overflow_last        0
grt_wirelength_um        306671
router_drc_markers       0
klayout_drc_markers      47445
```

## 4. Chips

Both chips routed with no router violation and no overflow, and were
extracted and judged. The judge's bars are given in the table below
beside the release's.

| Bar | Release baseline | Release planned | Trims baseline | Trims planned |
|---|---|---|---|---|
| setup failing, func | 4.67% | 0.03% | 13.02% | 25.30% |
| setup failing, coresync | 13.43% | 5.88% | 21.09% | 33.03% |
| hold violations, func / coresync | 252 / 436 | 244 / 370 | 187 / 332 | 626 / 561 |
| max-slew violations | 6 | 11 | 2 | 0 |
| new KLayout DRC markers | 6 | 432 | 14 | 742 |
| added top-level cell area | 179.74 um2 | 968.32 um2 | 310.60 um2 | 1,212.33 um2 |
| stock cells added | 1,462 | 3,184 | 2,829 | 6,902 |
| correlation mean, guard band | | -10.4, 36.9 ps | | 46.4, 181.8 ps |
| planned wire in range | | 33.9% | | 28.9% |

![planned placement](planned.png)

## 5. Cause and outcome

The start times its distribution with the clock-wire figures that
extraction gave on the routed mini distribution (23.5 ohm/um,
0.078 fF/um, `top_tree::clock_wires`), while every flow session
estimates clock wires at the platform's M5 figure (0.172 fF/um,
`set_wire_rc -clock -layer M5` in `setup.tcl`). A loop's 150 um net then
carries 26 fF in the flows where the start counted about 12, and each
loop stage takes 67 ps where the start expected 45. On the planned
chip's `3_cts_func.odb` the output of u_ctap_60, a tap with two loops,
arrives at 714 ps at slow against the start's 600 ps, and 548 endpoints
fail setup by up to 78.6 ps at the tree step, almost all into the
scheduler and bank_1 from looped taps. The repair steps then worked on
those failures, which added 6,902 cells to the planned chip. After
extraction both chips still fail setup far more often than the
release's; why the extracted loops stay late was not traced.

The trims at both corners were therefore reverted on main, and the
release's start stands. The loops need one clock-wire figure shared by
the start and the flows, or loops that the estimate and extraction agree
on, before they come back.

## 6. Not done

No ECO round ran, and the extracted delay of a routed loop was not
measured against either figure.
