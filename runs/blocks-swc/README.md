# blocks-swc

## 1. Runs

The three masters of the full swc arrangement were hardened with ORFS on
asap7 by `make blocks` (flow/blocks/harden.sh for each master), side by side
on three to six cores, on the RTL of commit 600e9da. Each master's results
go to build/swc/blocks/<master>/. Every master is closed at 400 ps on
core_clk, and the parser's port clock at 400 ps too. The parser came
through to its views in the first session. The bank was resumed in a
second session from its clock-tree database with the repair after global
route skipped (commit b53064e, `SKIP_INCREMENTAL_REPAIR`), and routed to
its views; the harden stamp of its build folder is that commit's. The
scheduler was resumed from its global-route database of the first
session, on 13 threads, once the full-size top runs had finished.

## 2. Results

The masters are given in the table below. Setup is read at the slow corner
and hold at the fast corner, from the views' own timing reports.

| Master | Cells | Stage reached | Setup | Hold | Insertion (slow/fast) | Run time |
|---|---|---|---|---|---|---|
| swc_parser | 14,436 (14,228 routed) | routed, views written | -8.8 ps | +8.0 ps | core 88/64 ps, port 116/83 ps | 99 min |
| swc_bank | 16,825 (18,993 routed) | routed (router: 0 violations), views written | -258.4 ps | -113.5 ps | 276/214 ps | 74 min from the tree |
| swc_sched | 57,792 (60,273 routed) | routed (router: 0 violations), views written | -58.9 ps | -25.3 ps | 239/175 ps | 75 min from global route |

The routed bank is 27.8% full on a 120.5 x 226 um die (3,198.6 um2 of
cells). Both of its misses sit on the SRAM pins. The hold buffers that the
tree step put on the address pins were routed along the SRAMs with 230 ps
of delay each, and with no repair after global route nothing took them
out again; at the fast corner the SRAM clock reaches the macro 220 ps after
its address registers.

```
slow  u_store.address_q[2] -> u_store.g_lane[3].u_ram/addr_in[2]  setup -258.4 ps
      hold4112, hold4108, hold4132 (BUFx2, 77 to 232 ps each, 246 ps slew)
fast  u_store.address_q[6] -> u_store.g_lane[1].u_ram/addr_in[6]  hold  -113.5 ps
      clock at the register 145.5 ps, at the SRAM 364.7 ps
```

The parser is 44.8% full on a 76 x 76 um die (2,442 um2 of cells). Its one
failing path group is the rx FIFO's full flag fanning out to the write
enables of 12 entries on the port clock at 400 ps, the tighter of both
modes.

```
u_rx_fifo.full -> u_rx_fifo.entries[1][195]   port_clk   -8.8 ps (VIOLATED)
u_cross.read_data[4] -> g_wr[0].u_wr.data_q[68]  core_clk  +17.3 ps hold (fast)
```

## 3. SRAM clock and floorplan of the bank

The first full bank of this session ended at -182.5 ps setup and -194 ps
hold on its SRAM pin registers. The tree builder had put the four SRAMs on
a macro tree of their own, and the clock reached them up to 180 ps away
from their pin registers. Three changes followed.

| Change | Worst setup after the tree | Global route |
|---|---|---|
| stock tree, SRAMs on a macro tree | -113 ps | overflow after repair |
| SRAM clock pins on the nearest register's leaf net | -79 ps (SRAM read, 100 ps late) | not reached |
| own clock buffer per SRAM, read path without mux, SRAMs mirrored | -23.7 ps, +10.1 ps after repair | 1,874 and 1,910 overflows |
| as above, SRAMs not mirrored, die 13 um above the core | -51.3 ps after repair | no overflow; hold repair at -175 ps on SRAM address pins |
| as above, no repair after global route | -258.4 ps routed | no overflow; routed without violations |

The unmirrored bank's SRAM clock buffers reach the pins late, so its
hold repair after global route started at -175 ps on the SRAM address
pins, and it held at -147 ps on the write stage for 90 minutes without
progress before it was stopped; the routed bank skips it. The SRAM clock
pin sits at the far end of the 166.6 um macro from the logic, and its 25 fF load on a shared leaf net arrived with 169 ps of
slew. flow/blocks/pre_cts.tcl now takes the SRAM clock pins off the net
before the tree, and post_cts.tcl gives each its own BUFx24 fed one level
above the nearest register's leaf. With ECC, capture_q loads every cycle,
so the SRAM's 240 ps read carries no enable mux (commit 600e9da). Mirrored
top to bottom, the SRAMs face their clock and address pins to the logic,
which met timing, but their read data then leave at the top of the 12 um
channels, and the decode logic placed there crossed the SRAMs on M2 and M4,
where they leave no track.

## 4. Scheduler

The scheduler's SRAMs stand alone in the north-west and north-east
corners, mirrored top to bottom (MACRO_FLIP), facing the logic between
them. Global routing came through without overflow. Hold repair after
global route stopped at -29.8 ps on inputs from the banks
(g_bank[1].u_bank.u_rddata_rx.word), because they have no setup slack to
give. Its detailed route needs about 29 GB (28,899 MB peak on 13
threads). It was killed by the kernel for lack of memory twice, with
full-size top routes or signoff beside it, and stopped once to make room
for them; run alone it took 60 minutes, from 17,603 violations after the
first pass to none. The routed scheduler is 30.3% full on a 178 x 232 um
die (10,192.8 um2 of cells), and its pins are those of the clock-tree
abstract that the top used.

```
slow  g_bank[2].u_bank.deliver[0] -> g_port[0].u_port.word_q[0][31]  setup -58.9 ps
fast  rddata_i[207] -> g_bank[1].u_bank.u_rddata_rx.word[76]          hold  -25.3 ps
```

## 5. Not met or not checked

The full-size top runs (runs/start-swc, runs/top-swc) used views written
from the bank's and the scheduler's clock-tree databases with placement
parasitics, not their routed views, which came later; the top's sampled
KLayout DRC used the routed bank's GDS and a scheduler GDS of placed cells
without wires. The
parser misses setup by 8.8 ps. The placement picture that harden.sh writes
is blank at full size, so this record has none. DRC, LVS and antenna checks
were not run on the blocks.

## 6. Hardened again on a replaced machine

The build folder was lost with the machine, so the three masters were
hardened again by `flow/blocks/harden.sh` beside other runs, at machine
loads of 12 to 35 on 15 cores. The input hashes differ from the first runs
only through flow files that do not change a master's netlist or
floorplan. The results are given in the table below.

| Master | Run | Setup (slow) | Hold (fast) | Run time |
|---|---|---|---|---|
| swc_parser | from RTL, 4 cores | -8.8 ps | +8.0 ps | 170 min |
| swc_bank | with the desc island: global route failed (runs/islands); again without it, 4 cores | -258.4 ps | -113.5 ps | 102 min |
| swc_sched | from RTL on 7 cores; stopped in detailed routing to make room in memory and resumed from its global route (`harden.sh --resume`) on 6 cores | -58.9 ps | -25.3 ps | 151 min (resumed run) |

Parser and bank came out with the figures of section 2, cell for cell.
The scheduler's detailed route held 24 to 27 GB on 6 threads. Its first
pass ended with 17,603 violations, as before, and the route finished with
the figures of section 2 (60,273 cells, 10,192.8 um2, core_clk latency
239.3 ps at slow and 175.1 ps at fast). These are the views of the frozen
revision-2 start (runs/start-swc).
