# baseline-mini

## 1. Run

The baseline of the mini arrangement was built by `make mini-baseline`:
the owner's script with the fixed reach of 300 um, then the stock repair,
clock tree, routing and extraction at the slow and fast corners, repaired
in mode func and timed in both modes. The flow files were the working tree
on top of commit 5e1b1ba, the bus table had SHA-256 `11fae50753b80ea0...`,
and the stock steps ran on two threads beside other jobs. This record
describes the run on the second start (runs/start-mini, with the clock
wires estimated on M5). Two earlier runs on the first start are described
in section 4.

## 2. Results

The owner's script added no stage. The longest mini bus is desc0, 99.7 um
between pin centroids, well under the 300 um reach, so every bus stays a
wire (`owner_stages.txt`). The stock steps then added 686 hold buffers,
10 clock cells and 5 repair cells, and the router finished with no
violation. The routed figures are given in the table below, against the
rerun of the start (runs/rerun-mini).

| Figure | Rerun | Baseline func | Baseline coresync |
|---|---|---|---|
| Top-level endpoints | | 329 | 329 |
| Setup failing, slow or fast | | 50 (15.2%) | 94 (28.6%) |
| Worst setup, slow | | -181.5 ps | -233.8 ps |
| Hold failing | | 0 | 0 |
| Worst hold, fast | | +17.1 ps | +7.7 ps |
| Max slew, max capacitance | | 0, 0 | 0, 0 |
| Stages added | | 0 | 0 |
| Added top cell area | | 54.38 um2 (hold 50.01) | |
| Global-route overflow | 0 | 0 | |
| Router DRC markers | 0 | 0 | |
| KLayout DRC markers | 11,508 | 11,510 (M4.S.5 30 against 28) | |
| Detailed route | 484 s | 1,377 s | |

Every failing endpoint is at a chip port. Bar 1 fails in both modes, as in
the earlier runs. The port budgets count from the clock's mean arrival at
the top's registers, and with no stage at the top that is the clock pin.
The scheduler's tx registers see the clock 141 ps after the pin (top
tree) and launch about 255 ps after that (its own insertion delay and
clock to output), so every tx bit misses the 30% output budget by up to
182 ps, which no stock step can fix. The rx inputs see the parsers'
insertion delay on the capture side, and hold repair put chains of hold
buffers on every rx and tx credit input for the fast corner. They cost
about twice as much at the slow corner and break setup on all 44 rx inputs
in coresync, where the rx links are timed at 400 ps. The worst path reads as
follows.

```
  44.27  132.31 ^ clkbuf_1_0_1_core_clk/Y (BUFx24_ASAP7_75t_R)
   8.91  141.22 ^ u_sched/core_clk (swc_sched)
 257.55  398.77 ^ u_sched/tx_o[43] (swc_sched)
  37.13  435.91 ^ u_port_tx1_o_21/Y (BUFx6f_ASAP7_75t_R)
u_sched/tx_o[43] (swc)               tx1_o[21] (output)                   -181.54
[INFO RSZ-0046] Found 48 endpoints with hold violations.
[INFO RSZ-0032] Inserted 683 hold buffers.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

![baseline placement](baseline.png)

The picture shows the hold buffers (blue) in fans at the rx pins of both
parsers and at the tx credit pins.

## 3. signoff

signoff's timing, placement and routing checks (`signoff run
signoff/mini_baseline.toml --only timing,placement,routing`) gave the same
worst slacks, -0.182 ns in func and -0.234 ns in coresync at SS and +7.7 ps
of hold, and failed `slack` on the tx outputs (46 of 46 at SS in func) and
on four tx credit inputs (-8.8 ps). It also failed `constrained`,
because tx0_o[17] and tx1_o[17] have no timing arc in the scheduler's
Liberty view (the scheduler ties them off), so they are unconstrained
endpoints. Placement, routing, electrical, clocks, corners, parasitics, sdc
and exceptions passed.

## 4. Fault in the first run

The first run on the first start stopped after 24 minutes of detailed
routing with `Error: stock.tcl, 174 invalid command name "cement"`. The
flow script had been edited while the session ran (a `-max_buffer_percent
100` for hold repair), and OpenROAD reads its script as it executes it, so
the session went on in the middle of a line of the new file. Nothing in
the flow was wrong. The repeat on the first start completed with 71 (func)
and 94 (coresync) of 329 endpoints failing setup and 826 hold buffers, and
the run on the second start, recorded above, needed 686. Scripts of a
running stage must not be edited.

## 5. Not checked

The KLayout deck ran on 17 windows of 10 um, not on the whole die, and
its markers are compared with the rerun's windows, not judged alone. The
rerun was routed on the first start (runs/rerun-mini). Bars 2 to 4 are
judged against the planned chip in runs/planned-mini.
