# start-swc-trims

## 1. Change

The top flops of the SLVT start (runs/top-swc-slvt) met their aim at
slow but came 14.9 to 45.0 ps early at fast, because the taps reached
the aim P through chains of trim cells set at the slow corner alone, and
a cell's delay shrinks more from slow to fast than the partitions'
insertion does. The ratios measured by `flow/top/cell_delays.tcl` are
given in the table below.

| Element | Slow to fast |
|---|---|
| SLVT buffers in a chain, BUFx2 to BUFx16f | 1.50 to 1.66 |
| LVT buffers | 1.65 to 1.80 |
| RVT buffers | 1.85 to 2.00 |
| BUFx12f driving 150 um of clock wire | 1.23 |
| Insertion of the bank, scheduler and parser (core and port) | 1.30 to 1.40 |

No cell comes near the partitions, so a tap's chain now also holds wire
loops: a BUFx12f about 150 um away from the tap and one beside it, so
that the clock runs out and back (90.0 ps at slow, 73.4 ps at fast).
Each tap is trimmed to the slow aim and to the fast one (the mean of the
partition registers on its clock there), and the count of loops and
cells comes from the two equations. Partitions and the clock muxes keep
their slow trims of cells. The code is at commit 9e58567 (merged as
dd07bfd).

## 2. Run

The full swc start was built with `make start` from copies of the
masters and top synthesis of runs/blocks-swc (the same input hashes), on
four threads, in about 6 minutes. Nothing was routed. The mini start was
built in the same way from the mini masters.

## 3. Results

The start's figures before and after are given in the table below. The
"before" column is runs/top-swc-slvt, section 1. func and coresync give
the same spreads.

| Figure | Before | After | Aim |
|---|---|---|---|
| partition registers from P, slow | 3.8 ps | 3.4 ps | 30 |
| partition registers from P, fast | 20.1 ps | 20.7 ps | 30 |
| top flops from P, slow | 3.8 ps | 3.4 ps | 10 |
| top flops from P, fast | 45.0 ps | 6.2 ps | 10 |
| core taps at fast, each with 64 sinks | -53.8 to +5.8 ps | -7.4 to +6.5 ps | |
| trim cells | 2,145 | 1,810 (384 of them in 192 loops) | |
| distribution cell area | 441.98 um2 | 470.19 um2 | |
| loop wire, estimated | none | 57.6 mm | |
| I/O register clock slew, typical | 9.2 ps | 9.2 ps | 60 |

Lines of `start.txt` at fast:

```
clock     mode      corner  aim_ps   partitions_ps    top_flops_ps    predicted_ps flops
core_clk  func      fast    466.3   -20.7   +13.8    +0.0    +5.2    -2.2    +0.1  296
pclk_0    func      fast    350.6    +0.0    +0.0    -5.1    -3.7    -1.2    +0.3   74
pclk_1    func      fast    340.5    +0.0    +0.0    -6.2    -4.8    -1.2    +0.2   74
clock_trim_loops         192
clock_loop_wire_um       57600
```

On mini no tap needs a loop. Its partition registers went from 3.4 to
4.4 ps off P at slow and from 5.4 to 3.1 ps at fast, and its top flops
from 2.2 to 2.2 ps and from 1.8 to 3.0 ps.

![swc start placement](start.png)

## 4. Not done or unchecked

No chip was built on this start. Whether the loops route at about their
estimated length, what 57.6 mm of clock wire does to congestion and
clock power, and the extracted arrivals (`make signoff-start`) were not
checked, nor were hold at the chip ports and the planner's hold cells.
The port taps stay 3.5 to 6.2 ps early at fast, since one loop is a step
of 16 ps there against cells of the same slow delay. The release chips
of runs/release-1.0 stand on the start before this change. The chips
built on it are in runs/top-swc-trims, and the change was reverted.
