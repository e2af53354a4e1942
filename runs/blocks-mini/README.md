# Mini blocks

The three masters of the mini arrangement were hardened with ORFS on asap7 by `make mini-blocks` (flow/blocks/harden.sh for each master, two cores each, side by side) at commit 188c7ad, on the RTL of commit 2be680a. The configuration is in flow/blocks/, and each master's results (routed database, GDS, abstract LEF, Liberty at slow and fast, placement picture) are in build/mini/blocks/<master>/. Every master is closed at 400 ps on core_clk, and the parser's port clock at 400 ps too. The figures come from the view sessions, each of which loads one corner, the routed SPEF and the block SDC without drivers.

## Results

The routed masters are given in the table below. Setup is read at the slow corner and hold at the fast corner. Insertion is the mean clock arrival at the registers, slow and fast.

| Master | Die | Cells | Cell area | Utilization | Setup | Hold | Insertion | Run time |
|---|---|---|---|---|---|---|---|---|
| swc_parser | 44 x 44 um | 4,847 | 802 um2 | 46% | +23.4 ps | +9.8 ps | core 87/53 ps, port 103/67 ps | 51 min |
| swc_bank | 46 x 58 um | 4,674 | 760 um2 | 36% | +19.7 ps | +13.0 ps | 85/60 ps | 50 min |
| swc_sched | 68 x 68 um | 12,167 | 2,049 um2 | 51% | +13.0 ps | +5.2 ps | 112/79 ps | 95 min |

The SRAM clock pin of each mini master was taken off the clock net before the tree and joined to the nearest register's leaf net after it (the first form of flow/blocks/post_cts.tcl). The full masters' SRAMs needed a buffer of their own later (runs/blocks-swc), and flow/blocks changed with that, so these masters' input stamps are older than the committed flow files and `make mini-blocks` hardens them again.

![swc_parser](swc_parser.png) ![swc_bank](swc_bank.png) ![swc_sched](swc_sched.png)

## Timing at 400 ps

The first RTL missed 400 ps by far at synthesis, before any wire. The stock adder map puts FAx1 and HAxp5 on every counter, and RVT alone is too slow at the slow corner. The adders are now left to ABC and every flavour is allowed, SLVT first so that flops and clock buffers take it. The link counters, the port-to-core FIFO and the queue engine still missed by 25 to 125 ps, and those were pipelined in the RTL. The worst slack at synthesis (ideal clocks, slow corner) is given in the table below.

| Synthesis | swc_parser | swc_bank | swc_sched |
|---|---|---|---|
| first RTL, RVT, stock adder map | -1252 ps | -507 ps | -647 ps |
| first RTL, SLVT first, adders to ABC | -110 ps | -25 ps | -123 ps |
| pipelined RTL, RVT, stock adder map | -298 ps | -299 ps | -319 ps |
| pipelined RTL, SLVT first, adders to ABC | met | met | met |

## Hold

With 25 ps of hold uncertainty the bank's tree left 781 endpoints failing hold and took 885 hold buffers. The top is signed off with 10 ps of hold uncertainty, which the block SDCs now use, and the bank took 265. After routing, the fast-corner hold of the bank's wr inputs read -8.6 ps. Hold repair stopped there because the inputs had 31 ps of setup slack left while the top kept 60% of the period. It keeps half now, and the inputs pass with +5.5 ps. 

## Floorplan

Each SRAM faces open rows with its pin edge. A mini bank with its SRAM 6 um off the west edge, pins facing west, had most of its logic on the far side of the macro, and global routing overflowed on 182 edges across it. The SRAM now stands flush with the west edge, pins facing east, and the bank routes without overflow. The scheduler's SRAM in the middle of the north edge cut the logic in two (269 overflows), and it now stands in the north-west corner.

## Not met or not checked

The run time misses the 6 minutes aimed at by a factor of 8 to 16. Detailed routing takes most of each small master's run (47 CPU minutes, starting from about 1,300 violations), and every ORFS step spends 20 to 30 seconds reading 30 Liberty files of three flavours at two corners. These runs shared the machine at a load of 9 to 20 with the full-size masters. The mini scheduler has 12,167 cells, not a few thousand. DRC, LVS and antenna checks were not run on the blocks. The static drop read 0.54% (parser) and 0.66% (scheduler) against the 3% share, with the supply on every M5 strap, which flatters the grid.
