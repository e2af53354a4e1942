# top-swc-slvt

## 1. Start

The swc start was built again after the three masters were hardened from
RTL on a new machine (parser 27 min, bank 35 min, scheduler 90 min, all
without error) with the top clock distribution and the taps' local trees
in SLVT buffers (commit 7635a3a). Its inputs are those of that commit;
the bus table's SHA-256 begins 96c382756fb0, as before. The start's record
was written while the plan of section 2 ran, not before it: the plan was
started at once to keep the full-size runs within the session. The start
has not changed since, and the later commits that change
`tcl/grouper.tcl` (the guide loader) were kept from rebuilding it with
make's `-o`.

The start's clock figures (`start.txt`) are given in the table below
against the start of runs/top-swc-start2, whose distribution was RVT.

| Figure | RVT distribution | SLVT distribution | Aim |
|---|---|---|---|
| core aim P, slow | 849.3 ps | 638.8 ps | |
| partition registers from P, slow / fast | 3.5 / 20.5 ps | 3.8 / 20.1 ps | 30 ps |
| top flops from P, slow / fast | 3.4 / 74.0 ps | 3.8 / 45.0 ps | 10 ps |
| top flops from the arrivals file's prediction, slow / fast | | 2.5 / 2.5 ps | 10 ps |
| I/O register clock slew, typical | 11.6 ps | 9.2 ps | 60 ps |
| derate cost, partition into tx I/O register | 75.3 ps | 60.3 ps | |

Some lines of `start.txt` are given below.

```
core_aim_slow_ps         638.8
clock_ctrim_cells        2145
clock_cell_area_um2      441.98
clock     mode      corner  aim_ps   partitions_ps    top_flops_ps    predicted_ps flops
core_clk  func      slow    638.8    -3.8    +2.8    -3.8    +2.6    -2.5    +1.1  296
core_clk  func      fast    466.6   -20.1   +14.8   -45.0   -14.9    -2.5    +0.5  296
pclk_0    func      fast    350.4    +0.0    +0.0    -8.6    -7.1    -1.8    -0.3   74
```

The core clock's top flops still come 14.9 to 45.0 ps early at fast. The
likely cause, not yet measured apart, is that the taps reach P at slow
through 2,145 trim cells, whose delay is all cell delay, while the
partitions' insertion holds the masters' own wires, whose delay does not
shrink at fast as cells do. The port clocks' top flops are within 9.1 ps.

![start placement](start.png)
