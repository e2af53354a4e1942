# blocks-swc

## 1. Runs

The three masters of the full swc arrangement were hardened with ORFS on
asap7 by `make blocks` (flow/blocks/harden.sh for each master), side by side
on three to six cores, on the RTL of commit 600e9da. Each master's results
go to build/swc/blocks/<master>/. Every master is closed at 400 ps on
core_clk, and the parser's port clock at 400 ps too. This record covers the
runs of this session, in which only the parser came through to its views.

## 2. Results

The masters at the end of the session are given in the table below.
Setup is read at the slow corner and hold at the fast corner. The bank and
scheduler rows give the repair tables of the flow, since neither reached
its views.

| Master | Cells (synthesis) | Stage reached | Setup | Hold | Insertion | Run time |
|---|---|---|---|---|---|---|
| swc_parser | 14,436 (14,228 routed) | routed, views written | -8.8 ps | +8.0 ps | core 88/64 ps, port 116/83 ps | 99 min |
| swc_bank | 16,825 | global route of the last floorplan | -51.3 ps after the tree | | | |
| swc_sched | 57,792 | detailed route killed (out of memory) | -24.0 ps after global route | -29.8 ps at inputs | 263/192 ps (tree) | |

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

The unmirrored bank's SRAM clock buffers reach the pins late, so its
hold repair after global route started at -175 ps on the SRAM address
pins and was still running when this record was written. The SRAM clock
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
give. Detailed routing ran for 26 minutes and was then killed by the
kernel when the machine ran out of memory (16.2 GB peak, with two
full-size top routes beside it). It was resumed from its global-route
database on ten threads once the top routes were stopped. Its first pass
ended with 17,603 violations (19.7 GB), and it was still in its first
repair iteration when this record was written.

## 5. Not met or not checked

The full-size top runs (runs/start-swc, runs/baseline-swc,
runs/planned-swc) used views written from the bank's and the scheduler's
clock-tree databases with placement parasitics, not routed views. The
parser misses setup by 8.8 ps. The placement picture that harden.sh writes
is blank at full size, so this record has none. DRC, LVS and antenna checks
were not run on the blocks.
