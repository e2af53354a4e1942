# rerun-mini

## 1. Run

The first mini start (runs/start-mini) was routed twice with no edit by
`make mini-rerun`, with the global and detailed route of the baseline,
then filled, streamed with the partitions' GDS and checked by KLayout on
the 17 windows of 10 um that `flow/top/drc.sh` cuts for mini. The flow
files were the working tree on top of commit 3fe0672, and each copy ran on
two threads beside other jobs. Its figures
are the noise floor that the baseline and the planned chip are compared
with.

The start was built again after this run, because `flow/top/setup.tcl`
changed under it (clock wires estimated on M5, `set_wire_rc -clock -layer
M5`). That setting changes parasitic estimates only and no routing
command, and the rerun was not repeated on the second start.

## 2. Results

Both copies came out the same in every figure, to the wire length and the
marker count of each rule, so the router is deterministic on this start and
the floor is one copy's figures. The figures of the two copies are given in
the table below.

| Figure | First copy | Second copy |
|---|---|---|
| Global-route overflow, first and last | 0, 0 | 0, 0 |
| Global-route wire length | 13,512 um | 13,512 um |
| Router DRC markers | 0 | 0 |
| KLayout DRC markers | 11,508 | 11,508 |
| Global route | 6 s | 7 s |
| Detailed route | 484 s | 512 s |

The KLayout markers are nearly all in the grid's via arrays (V2 to V7
AUX.2), in the cells' own layers (LIG, V1.S.4, M1.S.2) and in wire rules
that the technology LEF does not give the router, which stock blocks break
too. The largest rules read as follows.

```
[INFO GRT-0018] Total wirelength: 13512 um
klayout_drc_markers          11508
klayout_drc V4.M5.AUX.2      7232
klayout_drc V2.M3.AUX.2      1442
klayout_drc M4.S.5           28
klayout_drc M5.S.5           2
```

![rerun placement](rerun.png)

## 3. Not checked

The deck ran on 17 windows of the die, not on all of it. The router's
marker count is read from its log, and `route_drc.rpt` was empty in both
copies. The rerun of the second start was not run, so the floor and the
routed chips of runs/baseline-mini and runs/planned-mini come from two
starts that differ only in the clock wire estimate.
