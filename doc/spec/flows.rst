.. ==========================================================================
.. flows.rst
.. Top-level flows: synthesis to planned chip and judge
.. ==========================================================================

11. Flows
=========

The top-level flows take the hardened masters and the generated top to a
start floorplan, route that start as it is for a noise floor, build the
baseline that the planner is measured against and the planned chip, and
judge both. Each stage keeps its
databases under ``build/<arrangement>/<stage>/`` and is redone only when
the content of its inputs changes (a SHA-256 stamp beside its results).
The stages are given in the table below. Make targets without a prefix
serve swc on 8 cores, and those with ``mini-`` serve mini on 4
(``SWC_CORES`` and ``MINI_CORES`` on make's command line change this).

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Inputs
     - Results
   * - synth
     - (behind ``start``)
     - ``rtl/swc.sv``, ``rtl/swc_pkg.sv``, partition Liberty
     - ``swc.v``
   * - start
     - ``start``
     - ``swc.v``, partition LEF and Liberty, ``flow/top/<arrangement>.tcl``
     - ``start.odb``, ``start.def``, ``start.v``, ``swc_func.sdc``,
       ``swc_coresync.sdc``, ``clock_arrivals.json``, ``start.txt``,
       ``start.png``
   * - rerun
     - ``rerun``
     - ``start.odb``
     - two routed copies, overflow, router and KLayout DRC markers
   * - baseline
     - ``baseline``
     - ``start.odb``, bus table, owner's reach
     - ``1_owner.odb`` to ``6_final.odb``, ``6_final.spef``, reports of
       both modes, ``figures.txt``
   * - planned
     - ``planned``
     - ``start.odb``, bus table, ``flow/top/settings.toml.in``
     - ``plan/``, ``1_replay.odb`` to ``6_final.odb``, ``6_final.spef``,
       ``signed_off.tsv``, ``correlate/``, ``figures.txt``
   * - judge
     - ``judge``
     - rerun, baseline and planned results, signoff reports
     - ``judge.json``, ``judge.md``

11.1 Top synthesis
------------------

Yosys reads the generated ``swc_pkg.sv`` and ``swc.sv`` through the slang
frontend, with the cells and the three masters as black boxes from their
slow Liberty views, and writes the structural netlist. Nothing is mapped:
the top holds only partition instances, the clock muxes and the select
inverter, and every bus bit is a wire.

11.2 Start floorplan
--------------------

The partitions are placed in five columns as given in the table below.
Every partition keeps its master's pins. A west instance is placed N and
an east instance FN, mirrored about the y axis, so that both face the
scheduler. ``place_macro`` puts each on the M4 and M5 track grid.

.. list-table::
   :header-rows: 1

   * - Column
     - Instances
     - Orientation
     - Vertical position
   * - west edge
     - first half of the parsers
     - N
     - beside the bank of the same row
   * - west banks
     - first half of the banks
     - N
     - stacked, centred on the die
   * - centre
     - ``u_sched``
     - N
     - centred on the die
   * - east banks
     - second half of the banks
     - FN
     - as the west banks
   * - east edge
     - second half of the parsers
     - FN
     - as the west parsers

The core width is twice the edge, parser-bank and bank-scheduler channels
plus the parser, bank and scheduler widths, and the core height is the
tallest column plus the north and south bands. Every channel is 20 um
(section 10.3). Where the partitions fill more than 70% of that core, the
edge channels and bands grow until they fill 70%. The core is snapped to
four sites and two rows, and the die adds a 1.08 um margin on every side.

The chip pins are placed by bus. The pins of ``rx<p>`` and its credit
return sit on the edge of parser ``p``, those of ``tx<t>`` on the north
edge for the first half of the tx ports and on the south edge for the rest.
Each group is ordered as the partition pins that it connects to and
centred on them, at a pitch of 0.288 um (six tracks) on M4 or M5. The
clocks, resets and ``clk_sel`` sit at the centre of the south edge.

Every chip port except the two clocks gets one BUFx4 beside its pin
(``u_port_<port>_<bit>``). A bus bit therefore runs from the buffer's far
pin, on the net ``<port>_<bit>_far``. The clock pins get the head buffers
of the clock distribution instead (section 11.2.1). The I/O registers of
the generated top (section 9.4) are placed inward of their pins' buffers,
beside them on the west and east edges. On the north and south edges a
register is wider than the pin pitch, so each group's registers are packed
in rows behind its pins. Each clock mux is placed 3 um outside its
parser, beside the parser's port clock pin, and the select inverter beside
the ``clk_sel`` buffer.

The resets and the select nets cross the die, so they are buffered in the
start. Every other net is held dont-touch while ``repair_design
-max_wire_length 180`` runs, and released after it. The reset trees, from
each reset pin to the partition pins, and the clock muxes then get
``set_dont_touch``. Clock nets and bus nets carry no flag, because stage
flops connect to them and the clock tree moves their sinks. All cells of
the start are legalized. Taps, clock muxes and reset buffers are fixed and
the cells of the clock distribution locked, while the port buffers and the
I/O registers stay placed, because timing repair may size them and the
legalizer must then move them.

Rows are cut 2 um short of every partition, so the channels hold the only
rows. ``tapcell`` puts TAPCELL_ASAP7_75t_R at both ends of each row and
every 25 um, and row pieces under 14 um are removed, because they would get
no tap.

The grid is given in the table below. The partitions' supply pins are the
M5 straps of their own grid, and a macro grid joins them to the top's M6
straps above them. pdngen adds up a pin's overlap with the obstructions of
every layer above it and stops (PDN-0006) once the sum reaches the pin's
area, which a bank's M6 and M7 obstructions over its SRAM do although each
covers only part of the pin. The start therefore reads a copy of each
partition LEF without its obstructions above M5 (under
``build/<arrangement>/start/views/``) and puts those rectangles back as
top-level obstructions through each instance's mirror, so that routing
sees the same blockage. pdngen keeps its straps out of obstructions, so
the start takes them away while it builds the grid and puts them back
after it: the top's M6 and M7 straps then cross a bank's SRAMs and join
its M5 pins there, while signal routing stays off them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD-VSS pair
   * - M1, M2
     - rails in the channel rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, cut at the partitions
     - 0.12 um
     - 5.4 um
   * - M6
     - straps, also over the partitions
     - 0.288 um
     - 10.8 um
   * - M7
     - straps
     - 0.544 um
     - 21.6 um
   * - M8, M9
     - mesh, grid pins on M9
     - 2.0 um
     - 10.8 um

Over the partitions the M6 straps take 14 of 169 tracks per pair pitch
(8.3%) and the M7 straps 22 of 338 (6.5%), within the 20% allowed for
the grid there. No signal routes above M7, so the mesh takes what the
deck allows: 2.0 um is the largest width of M8 and M9, and the 1.6 um
between a VDD and a VSS strap is over the 1.0 um spacing of wires wider
than 1.0 um. The vias from M6 to M8 are cut at a 78 nm pitch and those
between M8 and M9 at 114 nm, because pdngen's default arrays break the
KLayout deck's via spacing. The platform gives M8 and M9 no resistance,
so every stage sets them to 8.4e-3 and 8.9e-3 ohm per square.

11.2.1 Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start builds the top clock distribution itself (``flow/top/tree.tcl``)
down to its taps, and the rerun, the baseline and the planned chip get it
unchanged. The stock tree builder makes only the local trees under the
taps (section 11.5.1). Paths run over tiles of 5 um whose centre lies in a
row, and a tile over a partition counts three times, so the distribution
stays in the channels unless a detour is more than three times as long
as the crossing. Its buffers are BUFx12f, with a repeater at the last
free tile after at most 70 um of path.

Every buffer of the distribution and of the local trees under the taps is
SLVT, as in the masters' own trees, while the top's logic stays RVT (the
SLVT cells are on the dont-use list outside the tree steps). The trims
are set at the slow corner, and buffers of one Vt keep the ratio of their
delays from slow to fast. With RVT buffers at the top and SLVT trees in
the masters, the top flops of the full start came 74.0 ps early against
the partitions' registers at fast (runs/top-swc-start2). The trim and
driver tables of ``tree.tcl`` are the RVT figures scaled by the ratio of
the two flavours that ``flow/top/cell_delays.tcl`` measures (13.2 against
20.2 ps for BUFx12f in a chain at slow).

``core_clk`` runs from a head buffer beside its pin on one trunk to the
trunk end, the free tile on a shortest path from the pin towards the
farthest leaves that lies farthest from the pin, so that the common path
is as long as the floorplan allows without a later aim. With the
scheduler at the centre and the pin at the middle of the south edge, that
is the channel just south of the scheduler, 34 ps from the pin on mini
and 111 ps on swc at slow (``trunk_ps``). From there a tree follows the
shortest paths to the leaves. At each fork the branch with the most
leaves goes on with the net that it came on, and every other branch
starts with a head buffer. ``port_clk`` reaches the clock muxes' port
inputs the same way. Each mux output drives one buffer beside the mux,
which drives the parser's port clock pin and the port taps of its rx
group. The leaves are given in the table below. Each leaf is a driver
(BUFx4 to BUFx16f, SLVT) with a chain of trim cells (BUFx2 to BUFx12f,
SLVT) in front of it.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Drives
     - Registers behind it, at the slow corner
   * - ``u_cdrv_<inst>``
     - core clock pin of partition ``<inst>``
     - pin arrival plus the master's interface insertion at the slow
       corner (see below)
   * - ``u_cdrv_u_pclk_mux_<p>``
     - core input of clock mux ``<p>``
     - in mode coresync, the mean of parser ``<p>``'s port taps
   * - ``u_ctap_<k>``
     - net ``ctap_<k>``: tx and tx credit I/O registers, stage flops
     - the mean arrival of its flops behind a local tree, or for an empty
       tap its output arrival plus the local tree of 64 sinks
   * - ``u_pdrv_u_pclk_mux_<p>``
     - port input of clock mux ``<p>``
     - in mode func, the mean of parser ``<p>``'s port taps
   * - ``u_pdrv_u_parser_<p>``
     - port clock pin of parser ``<p>``
     - pin arrival plus the master's interface insertion
   * - ``u_ptap_<p>_<k>``
     - net ``ptap_<p>_<k>``: rx and rx credit I/O registers of parser
       ``<p>``
     - as a core tap

A partition's registers are those on its data ports, the registers that
the top's paths meet. For each master, clock port and corner,
``flow/top/interface.tcl`` loads the master's own routed database with
its extracted parasitics (the placed database with the wire estimate for
the unrouted masters of the end-to-end test), one corner a session as the
views are written, and takes the mean clock arrival of every register
that a data input reaches or that reaches a data output; clock ports and
resets are not data ports. The result is
``<master>_<corner>_interface.tsv`` beside the views. The view's
``max_clock_tree_path`` gives the latest register of the whole master
instead. On the swc bank that lies 133 ps after the mean of its 298
interface registers (419.5 against 286.8 ps at slow), and a start
trimmed to it clocked the bank's inputs that much early, which left every
bus into a bank 129 to 167 ps short of setup whatever its staging
(runs/top-swc-rev2, section 2). The two differ by under 2 ps on the parser
and by 35.0 ps on the scheduler.

Each chip-pin group of I/O registers is cut into runs of at most 60 um,
and each run gets a tap of its clock at its centroid (``core_clk`` for
tx, the parser's ``pclk_<p>`` for rx). The channel taps of ``core_clk``
are then added one at a time at the row tile farthest from every core tap,
each with its mirror about the die's vertical centre line, until every
row tile lies within 38 um (Manhattan) of a core tap. That is half the
60 um tap pitch plus half the row width of a 20 um channel, so the taps
stand at most 60 um apart along every channel arm. The core taps are
numbered pin-group taps first. Every top flop is clocked from its nearest
tap by the rule of section 7.1 (``top_tree::attach``), and the start
attaches its I/O registers so.

The distribution is timed at the slow corner with placement parasitics,
but its clock wires are estimated at 23.5 ohm/um and 0.078 fF/um. Those
are the figures of the routed and extracted distribution of the mini
start, which lies on M4 and M5. The platform's estimate for M5 (19.3
ohm/um and 0.172 fF/um) put every arrival 12 to 46 ps later than
extraction did. The flows time their clock nets at the same figures once
the local trees are built (section 11.5). The trims are set in three steps. Each
step works in rounds that give every leaf that misses its aim by more
than 2 ps (with flops behind it) or 5 ps (without) the chain nearest to
what it needs. A leaf that is still off when the rounds stop gets rounds
of its own.

#. The port taps of each parser and its port clock pin meet the latest of
   them, in mode func.
#. The core aim P is the latest untrimmed arrival among the partition
   drivers and core taps in mode func and the mux core inputs in mode
   coresync. The trim that every leaf behind a branch head needs, less
   30 ps, moves up to that head first, so that nearby leaves share it.
#. The port-clock aim is the latest parser port side in mode func, and
   the mux port inputs are trimmed to it. Every parser and rx group thus
   has one port-clock aim in each mode, that one in func and P in
   coresync.

The start's session holds both corners, and there the timer gives a wire
a slower slew than in a session with the slow corner alone, as sign-off
times it. The pins behind the leaves are therefore timed again in such a
session for each mode (``arrivals.tcl`` with ``PINS``), and the three
steps run a second time with each pin's difference added (1.5 to 4.9 ps
on mini, 3.3 to 11.7 ps on swc). While the trims are set, the taps with
I/O registers get the stock builder's local trees
(``top_tree::add_local``), so that their registers are timed as the
flows will clock them, and the trees are taken out afterwards. Every cell
of the distribution is then LOCKED, and the block keeps the root net,
taps and aims of each clock in the string property
``clock_distribution``.

The local tree delays of the arrival file (section 7.1) are measured in
scratch sessions on the untrimmed distribution, one for each of 1, 2, 8,
32, 64, 128, 256 and 512 sinks. Each places a block of DFFHQNx1 around the
output of the empty channel tap with the median area, as a stage's flops
sit, and runs the stock builder on that tap's net alone. The builder puts
a root buffer and a level of leaf buffers under a tap with more than one
sink, so the delay jumps from nothing at one sink to 66 ps at two, at the
slow corner.

The arrival file is read on a copy of the start that has the flows' local
trees under its taps with flops (``flow/top/clock_check.tcl``), so that
each such tap's output carries the load that the flows give it. One
session for each mode and corner loads only that corner's views, times
with propagated clocks and placement parasitics, and writes its entries
(``grouper::clock_arrivals``), and ``grouper::join_arrivals`` joins them.
The same sessions write the figures of ``start.txt``. The derate's cost on
a segment is the setup slack of its worst path with the SDC's derates less
the slack with every derate at 1, in mode func at the slow corner with
reconvergence pessimism removal on. ``make mini-signoff-start`` (and
``signoff-start`` for swc) routes the copy as it stands, with one pass of
the detailed router because only the extracted wires count there, and
runs signoff's clocks check on it.

The figures of the starts are given in the table below, from
``start.txt``. The mini start was built on the mini masters' clock-tree
views, and the swc start on the full masters' clock-tree views
(``flow/blocks/placed.sh``), not on routed ones. The prediction is a tap's
arrival plus the local tree at its sink count, as the planner reads them
from the file. At the fast corner the aim is the mean of the partition
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - mini, slow
     - mini, fast
     - swc, slow
     - swc, fast
   * - core aim P (``aim_ps``)
     -
     - 477.8 ps
     - 280.5 ps
     - 867.4 ps
     - 562.0 ps
   * - partition registers from the aim
     - 30 ps
     - 3.7 ps
     - 6.9 ps
     - 4.7 ps
     - 31.5 ps, not met
   * - top flops from the aim
     - 10 ps
     - 2.8 ps
     - 20.8 ps, not met
     - 3.7 ps
     - 84.5 ps, not met
   * - top flops from the prediction
     - 10 ps
     - 1.7 ps
     - 1.7 ps
     - 2.9 ps
     - 2.8 ps
   * - top flop clock slew, typical
     - 60 ps
     - 11.5 ps
     -
     - 11.6 ps
     -
   * - derate cost, scheduler into ``u_io_tx0_o_0``
     -
     - 47.3 ps
     -
     - 77.5 ps
     -
   * - derate cost, ``u_io_rx0_i_0`` into its parser
     -
     - 14.4 ps
     -
     - 15.7 ps
     -
   * - row tile farthest from a core tap
     - 38 um
     - 34.6 um
     -
     - 36.4 um
     -
   * - distribution cells, area
     -
     - 350, 65.6 um2
     -
     - 2,215, 398.8 um2
     -

The fast corner misses its aims because the partitions' insertion
shrinks less from slow to fast than the distribution does. The full
bank's insertion goes from 312.5 to 253.1 ps (a factor of 0.81), the
scheduler's from 337.3 to 262.4 ps (0.78) and the parser's from 102.8 to
75.8 ps (0.74), since their trees are SLVT and carry much wire. The RVT
cells of the distribution and of the local trees shrink by 0.54 to 0.59.
Trims set at the slow corner therefore leave the banks' registers late
and the top flops early at fast, and an RVT trim cannot move one corner
without the other. An empty tap's arrival is read without the load of a
local tree, which makes it 1.5 to 1.8 ps early at slow and 0.9 ps at
fast.

``make mini-signoff-start`` was run on the mini start. signoff's clocks
check passed all 13 of its items, with the I/O registers within 8.3 ps of
their clock's mean and a clock slew of 11.6 ps at typical. The arrival
file read against the routed copy on signoff's extracted parasitics
(``check/extracted.txt``) is given in the table below, over both modes.
The aims are those of the table above, and 10 ps for a tap against the
file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - taps, extracted against the file
     - -3.6 to +5.0 ps
     - -3.7 to +4.9 ps
   * - top flops, extracted against the prediction
     - -3.9 to +4.3 ps
     - -4.2 to +4.4 ps
   * - partition registers from the aim
     - -6.5 to +3.8 ps
     - -7.3 to +7.2 ps
   * - top flops from the aim
     - -3.2 to +7.1 ps
     - -18.8 to -5.4 ps, not met

The swc start has not been routed, so its extracted figures are not
known.

11.2.2 Repeater islands
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: islands.rst

11.3 Constraints
----------------

One SDC (``flow/top/swc.sdc``) serves both modes through the variable
``MODE``. The clocks are defined on their pins in both modes, and
``set_case_analysis`` on ``clk_sel`` (0 in func, 1 in coresync) lets each
clock mux pass one clock, so no generated clock sits on a mux. The figures
are given in the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``core_clk``, ``port_clk``
     - 400 ps, 625 ps
   * - Uncertainty, setup and hold
     - 25 ps, 10 ps
   * - Derate, cells and nets
     - 0.95 early, 1.05 late
   * - Driving cell of every input
     - BUFx4_ASAP7_75t_R
   * - Load on every output
     - 5 fF
   * - rx and rx credit ports
     - on ``port_clk`` in func and ``core_clk`` in coresync
   * - tx and tx credit ports
     - on ``core_clk``
   * - Input and output delay, max
     - 30% of the port's clock period
   * - Input and output delay, min
     - 0
   * - Resets
     - 1,000 ps bound from the pin, hold cut

Port delays count from the mean clock arrival at the top's registers
(``at_mean_arrival``). The SDC is read again once the clock tree is built,
so that the reference follows the tree. A clock with no register at the
top, such as ``port_clk`` in func when no rx bus has a stage, is referred
to its pin. A plain copy of each mode, as OpenSTA's ``write_sdc`` gives
it, is written with the start for the planner.

11.4 Rerun
----------

The rerun routes the start twice, with no edits, by the same global and
detailed route as the baseline (M2 to M7 for signals and M4 to M7 for
clocks, layer adjustments of 0.85 on M2 and M3 and 0.25 above), fills it
and streams it to GDS with
the partitions' GDS. Each copy is routed by a make rule of its own, so
``make -j2`` routes both at once, and its figures follow in a second rule,
so that a change to the DRC scripts does not route it again. Each copy
records the global-route overflow, the router's DRC markers and the
KLayout DRC markers. The larger of the two is the noise floor for bar 3
(section 12). The router is deterministic, so the two copies have so far
been equal, and ``RERUN_COPIES=.`` routes one copy where time is short.

The KLayout DRC covers the whole die in windows (section 12.2 of the
measurement chapter). The windows of the rerun, the baseline and the
planned chip of one arrangement share one cache
(``build/<arrangement>/drc_cache``), so a window whose content is
unchanged, such as most of a partition's interior, is checked once.

11.5 Baseline and planned chip
------------------------------

The baseline and the planned chip start from the same start database and
differ in their first step. The owner's script stages the buses of the
baseline, and grouper plans those of the planned chip. Both then run the
same stock steps of ``flow/top/stock.tcl``, never weakened, with the slow
and fast corners loaded. The steps run in five OpenROAD sessions
(``STOCK_STAGES``) that alternate between the modes. Each session reads
the SDC of its own mode, repairs in that mode and writes the database that
the next session loads. The two step lists are given side by side in the
table below.

.. list-table::
   :header-rows: 1

   * - Session
     - Mode
     - Baseline
     - Planned chip
   * - first step
     -
     - ``owner.tcl``: stages by the fixed reach, ``detailed_placement`` of
       the new flops, every top flop on its nearest tap
       (``top_tree::attach``); ``1_owner.odb``
     - ``grouper plan`` (section 11.6), ``grouper::replay``,
       ``check_placement``, every top flop on its nearest tap;
       ``1_replay.odb``
   * - ``cts``
     - func
     - ``repair_design``; every top flop on its nearest tap;
       ``clock_tree_synthesis -clk_nets`` on the tap nets that have sinks;
       SDC read again; ``repair_timing -setup``, then ``-hold``;
       ``3_cts_func.odb``
     - the same, with the planned nets and cells held dont-touch during
       ``repair_timing -setup``
   * - ``cts_coresync``
     - coresync
     - ``repair_timing -setup``, then ``-hold``; ``3_cts_coresync.odb``
     - the same, planned nets held during the setup repair
   * - ``grt``
     - func
     - func repaired again where the coresync repair made it worse;
       ``global_route``; ``repair_design`` and an incremental route;
       ``repair_timing -setup`` and ``-hold`` on global-route parasitics
       and an incremental route; ``4_grt_func.odb``
     - the same, with the plan's guides loaded after every global and
       incremental route where ``DRT_GUIDES`` is ``plan``; setup repair
       acts on every net
   * - ``grt_coresync``
     - coresync
     - ``global_route`` afresh, then repair as in ``grt``;
       ``4_grt_coresync.odb``
     - the same, with the guides
   * - ``route``
     - func
     - ``global_route`` afresh, ``repair_design`` and an incremental route,
       func repaired again where the coresync repair made it worse;
       ``detailed_route`` (64 iterations); ``5_route.odb``
     - the same, with the guides
   * - ``fill``
     - func
     - fillers and decaps of RVT and SLVT; ``6_final.odb``
     - routed layers of the planned nets (``grouper::guide_layers``), then
       the same
   * - extraction
     - both
     - ``extract_parasitics`` with the platform's rules; ``6_final.spef``
     - the same, then ``grouper::signed_off`` in one session for each mode
       and corner, and ``grouper correlate``

The owner's script (``flow/top/owner.tcl``) stages every bus of the bus
table. For a bus with driver pins ``D`` and receiver pins ``R`` it takes
the Manhattan length ``L`` between their centroids and sets

   S = min(max_stages - F, max(0, ceil(L / reach) - 1))

with the fixed reach of section 10.1 and ``F`` the bus's I/O registers
(1 for a chip-pin bus, else 0). A chip-pin bus is measured from its I/O
register. Stage ``k`` of ``S`` is placed at the fraction ``k / (S + 1)``
of the straight line from the driver centroid to the receiver centroid,
one DFFHQNx1 per bit (``stage_<bus>_<k>_<bit>``), and
``detailed_placement`` legalizes them, up to 200 um away, because a stage
point can fall inside a partition. DFFHQNx1 has only QN, so a bus with an
odd stage count gets one INVx1 per bit after its last flop.

Every session repairs timing with ``-repair_tns 100 -max_buffer_percent
100``. Hold repair otherwise stops at 20% of the top's instances
(RSZ-0060), and the top holds few cells besides the stages. The margins
of the repairs are given in the table below.

.. list-table::
   :header-rows: 1

   * - Repair
     - On placement parasitics
     - On global-route parasitics
   * - ``repair_timing -hold``
     - hold margin 5 ps
     - hold margin 35 ps
   * - ``repair_design``
     - no slew margin
     - slew margin 45%

The wider margins after global route stand for the error of the
global-route estimate against extraction, measured on the release's swc
baseline (runs/release-1.0). Over the endpoints within 30 ps of a hold
miss, signoff's extracted hold slack lay below the flow's global-route
slack by 6.6 ps at the median, 24.8 ps at the 95th percentile and
29.2 ps at the 99th. On the paths from chip input ports the wider
margin costs setup in the other mode: it put about 200 more hold
buffers on each rx bus in func, which coresync's setup at slow could not
afford. Keeping 5 ps there gave back those setup misses in part and
brought the rx hold misses back, because signoff counts port budgets
from another reference register than the flow's constraints
(runs/top-swc-margins, sections 2 and 3). The platform's
layer RC put the clock branches and the sparse data wires up to twice
their extracted capacitance, while the dense bus wires extracted up to
37% above it, so that their slew violations appeared only after
extraction.

Every estimate after the local trees are built, on placement or on
global-route parasitics, estimates the clock nets again on their Steiner
trees at the clock-wire figures of section 11.2.1 (23.5 ohm/um and
0.078 fF/um above the leaves; ``flow/top/parasitics.tcl``). The layer RC
alone had timed every register's clock late on global-route parasitics,
by a step that changes from tap to tap: on the planned swc chip of
runs/top-swc-crossing by 30 to 95 ps at slow (median 60.8 ps) and 18 to
59 ps at fast (median 36.6 ps). Hold then read better and setup worse
than extraction wherever launch and capture hang on different taps, the
hold repair kept the setup it believed in and stopped short of its
margin, and a capture clock read late hid setup misses from the setup
repair. With the clock nets estimated again, the same chip's clocks lie
-25 to +13 ps from extraction at slow (median -4.4 ps) and -17 to
+10 ps at fast (median -1.2 ps), and the median setup slack error over
the endpoints within 60 ps of failing falls from -21.7 to -3.8 ps. The
e2e step ``estimate`` (``flow/top/estimate_check.tcl``) holds each of
these medians on the repaired mini top within 10 ps and fails the
platform's clock figures. On the planned swc chip of
runs/top-swc-estimate, built with the clock nets estimated again, the
clock medians are -10.8 ps at slow and -5.6 ps at fast (the platform's
figures: +51.7 and +30.7 ps), so the slow clock median misses the
check's 10 ps bar there by 0.8 ps.

A repair on the extracted parasitics of the routed top, with the wires
of the changed nets removed and the top routed again, is not in the
flow: on mini it stopped in the router (``checkConnectivity break``),
and on the swc baseline of runs/top-swc-crossing, where the repair
changed 16 nets, the router's checkConnectivity broke on 95 nets, clock,
partition-pin and bus nets among them, and the session crashed after
DRT-0206. The ``route`` session's global route is not the one that
the earlier design repairs timed, so it is repaired for slew again
before its timing check.

A func session after a coresync one times func again first. It
repairs again, without buffer removal so that the coresync hold buffers
stay, only where more endpoints fail than at the end of the last func
session or the worst slack has fallen more than 1 ps further below zero.

The ``cts`` session builds the local clock trees of section 11.5.1. The
builder's clock net repair refuses a dont-touch load (RSZ-3006), so the
clock muxes' flag is lifted for ``clock_tree_synthesis`` alone. Every session after the tree reads the SDC
again, so that the port budgets follow the tree. Each global-route session
routes afresh, and the ``route`` session's global route is the one that
the detailed router follows. ASAP7 has one extraction rule set, so the
same SPEF is read for both corners with ``read_spef -corner``.

Each flow writes the records given in the table below beside its
databases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stage_times.txt``
     - seconds of each step
   * - ``repair_figures.tsv``
     - worst slack and failing endpoints of setup and hold, in the
       session's mode, before and after each repair
   * - ``stock_added.tsv``
     - per bus and step, the cells on the bus's bits, from partition pin
       to partition pin or chip port, that neither the start (``u_``), the
       plan (``gbp_``) nor the owner's script (``stage_``) placed, and
       their area, as counted after that step
   * - ``stock_added.txt``
     - the same summed over the buses after the last repair
   * - ``layers.txt``, ``routed_layers.tsv``
     - planned chip only: routed wire of the planned nets by layer range
       (section 11.6)

11.5.1 Local clock trees
~~~~~~~~~~~~~~~~~~~~~~~~

Both flows clock their top flops from the start's distribution (section
11.2.1) and never change it. In the ``cts`` session, after
``repair_design``, ``top_tree::attach`` moves every flop still on a root
clock net (``core_clk`` or a ``pclk_<p>``) to its nearest tap of that
clock by the rule of section 7.1, and the stock builder runs
(``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``)
with ``-clk_nets`` set to the tap nets that have sinks and a buffer list
of SLVT BUFx2 to BUFx12f, which are taken off the dont-use list for that
command alone. It builds nothing
above the taps. The builder can move the driver of a net that it builds
on towards the sinks, but the distribution's cells are LOCKED, and on the
mini start's check copy none of them moved, so every tap stays where the
arrival file puts it.

The full start of revision 1, whose stock-built trees divided at the
clock pin, clocked the partition registers at 884 ps and spread the stage
flops over 370 ps (runs/top-swc). Revision 2 replaced it with the
distribution of section 11.2.1.

11.6 Planned flow
-----------------

``grouper plan`` reads the start's DEF and Verilog, the flat SDC of each
mode and the start's clock arrivals (section 7.1), and writes the change
list, the route guides and the report (``plan/``, with ``plan_time.txt``).
``flow/top/planned.tcl`` replays the change list on the start with
``grouper::replay``. The planner places on legal sites itself, so
``check_placement`` normally passes, and only if it fails are the new cells
legalized with every other cell held FIRM. Every top flop then goes to its
nearest tap, as in the baseline, and ``replay.txt`` records the edits, the
moves and the replay time. The stock steps of section 11.5 follow.

Before global routing, the setup repair leaves the planned nets alone,
because it times every net with one wire estimate that misjudges the
layers that the plan chose for them (review T2). ``grouper::hold_planned``
flags the planned nets, the nets that repair has split off them and the
planned cells on them dont-touch for each setup repair of the ``cts`` and
``cts_coresync`` sessions, and ``grouper::release_planned`` clears the
flags after it. Design and hold repair act on the planned nets, and after
global routing every repair acts on every net with global-route
parasitics.

11.6.1 Route guides
~~~~~~~~~~~~~~~~~~~

The plan writes a guide for every net of a planned or unchanged bus, on
the layer pair that its timing assumes (section 7.3). A refused bus has
none. OpenROAD has no layer range per net. ``set_routing_layers`` sets
one range for signal nets and one for non-leaf clock nets.
``global_route`` drops every route it holds, routes every net afresh and
writes new guides for all of them, so guides loaded by ``read_guides``
before it are lost. ``read_guides`` itself replaces the guides of every
net of the design, those that its file does not name included. The
detailed router, however, takes each net's guides from the database as
they stand. The planned flow therefore keeps the stock global route for
all nets and calls ``grouper::load_guides`` after every global and
incremental route.
It does the following for each net of the guide file and each net that a
repair has split off it through a buffer, inverter or delay cell of its
own:

* The router's guides are replaced by the file's rectangles on the pair,
  each widened by one planning tile on every side within the die
  (``-widen``), because the file's trunk is one 10 um tile wide and a bus
  of 132 bits does not fit that on one pair. The widening stops at every
  obstruction of that layer (a block abstract's or the block's own) that
  the file's rectangle does not reach. On mini, a desc bus whose M6 guide
  had been widened into the bank's M6 and M7 obstruction was routed
  through it, and the detailed router ended with 136 shorts on those
  nets; with the widening stopped there, the same database routed clean. Below the pair, every pin gets a stack three router tiles square on each
  layer between its own and the pair, in place of the file's pin tiles. A
  pin tile of the plan is 10 um wide, and with it the detailed router ran
  most short nets on the pins' own layers. A pin that no rectangle of the
  pair covers, such as that of a repair buffer, also gets a strap on the
  pair to the nearest one.
* The router's own route is moved onto the pair (horizontal wires on the
  pair's horizontal layer, vertical ones on the other) through
  ``write_global_route_segments`` and ``read_global_route_segments``, so
  that the parasitics of the repair steps after global routing see the
  planned layers. If the router refuses the moved routes, it keeps its
  own and the log says so.

On swc the detailed router did not get through its first pass on these
guides: on the plan's one-tile guides it stood at 213,041 violations a
tenth of the way through, and on guides widened by a tile at 5,655 after a
tenth and 140,971 after a fifth, against 93 and 234 on the baseline. The
cause was not found in the time of that run. ``DRT_GUIDES`` therefore
sets, per arrangement in ``planned.mk``, the guides of the detailed route:
``plan`` loads the plan's guides after every global and incremental route
(mini), and ``router`` never loads them (swc), so the planned nets are
routed where the global router puts them and every repair after global
routing times those routes. Earlier, ``router`` kept the
plan's lifted routes through the repair steps and ran a fresh global route
just before the detailed route. On the swc planned chip of
runs/top-swc-routing the repairs then saw a setup WNS of -10.5 ps where
the router's own routes gave -43.0 ps and 7 max-slew violations, so the
repairs worked on routes that were never built. The change has not yet
been run at full size.

A net's layer range is the pair of the two highest layers of its guide.
After detailed routing, ``grouper::routed_layers`` writes each planned
net's routed length inside and outside its range, its pieces counted
(``routed_layers.tsv``), and ``layers.txt`` gives the fields listed in the
table below. The aim is at least 90% of each planned net's wire inside its
range. The procedure stops with an error when no planned net with a range
has routed wire.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``planned_layer_nets``
     - planned nets with a layer range
   * - ``planned_nets_under_90``
     - nets with less than 90% of their wire inside their range
   * - ``planned_wire_in_range_pct``
     - share of all planned wire inside its nets' ranges
   * - ``planned_net_worst_pct``
     - the smallest share of one net
   * - ``planned_wire_m6_m7_pct``
     - share of all planned wire on M6 and M7
   * - ``planned_wire_<layer>_um``
     - planned wire on each layer

The routed layers of the planned nets on mini, on views of masters
hardened to their clock tree, are given in the table below. The first two
routes used an earlier state of the planner, which planned 7 buses and
guided 554 nets, once with the file's pin tiles and once with the stacks.
The third used the planner that refuses 16 buses in coresync (1 planned,
11 unchanged, 190 nets guided). All three ran on 4 threads on a shared
machine at a load of 13 to 35 and ended with no router marker.

.. list-table::
   :header-rows: 1

   * - Guided nets
     - Below the pair
     - Wire in range
     - Nets under 90%
     - Worst net
     - Wire on M6, M7
     - Detailed route
   * - 554
     - the file's pin tiles
     - 73.3%
     - 380
     - 0.0%
     - 16.5%
     - 1,875 s
   * - 554
     - stacks three router tiles square
     - 92.6%
     - 182
     - 10.7%
     - 25.8%
     - 1,573 s
   * - 190
     - stacks three router tiles square
     - 95.8%
     - 28
     - 0.0%
     - 0.4%
     - 1,259 s

With 554 nets, most nets still under 90% are the short wr0 nets between
the partition pins and the stage flops beside them. They are planned for
M6 and M7, and the few um that they run inside the pin stacks lie on M4
and M5. With 190 nets, the worst are the 2 to 3 um nets from the planned
hold cells of tx0 to its I/O registers, which lie wholly inside the
stacks. A net that repair splits takes its parent's guide: a buffer put
on one rddata0 bit after a global route gave a piece whose guides, like
its parent's, covered M1 to M5.

The global router does not reserve the pair's tracks for the planned
nets, because their guides replace its own only after it has routed. The
detailed router therefore ends its first pass with more markers on the
planned chip than on the baseline. On mini that was 1,083 and 1,115 with
554 guided nets and 188 with 190, against 136 and 141 on the baseline,
and the later passes cleared them all.

11.6.2 ECO rounds
~~~~~~~~~~~~~~~~~

After extraction the planned chip gets at most two ECO rounds of section
13, run by ``make eco`` for swc and ``make mini-eco`` for mini into
``planned/eco/``. They are targets of their own, so ``planned`` and
``judge`` never run them, and the judge measures the planned chip as it
was routed. Round 1 is redone when the content of the planned chip, its
signed-off slack, the plan, the clock arrivals, the scripts that a round
runs or the planner binary changes, and round 2 when the results of
round 1 change.

Each round takes the steps below in its folder ``eco/round<N>/``.

#. ``flow/top/eco.tcl`` with ``ECO_STEP=unfilled`` writes the routed chip
   without its fill. ``grouper eco plan`` takes every placed cell of its
   DEF for an obstacle, and on a filled chip it would find no free site
   for a move or a larger cell.
#. ``grouper eco plan`` chooses the round's edits from the plan's report
   and change list, the clock arrivals, that DEF and the signed-off slack
   of the round's starting database, in all four modes and corners.
#. ``flow/top/eco.tcl`` applies the edits, routes the edited nets,
   rebuilds, extracts and times the chip in the same four scenes, and
   applies the keep rule with ``grouper eco judge`` (section 13.5).

Round 1 starts from the planned chip and round 2 from the database of
round 1. A round that is not kept ends the rounds, so round 2 runs only
when round 1 is kept. A round also runs when no bus fails setup. It then
edits nothing, but its chip is still written to DEF, rebuilt, extracted
and timed, so that its record shows how far the round's own steps move
the slack of the unedited endpoints. Round 2 is the last. The stock
hold repair follows it in each mode on the database that the keep rule
leaves (round 2's if it is kept, otherwise round 1's), and the repaired
chip is extracted and timed again. The result of the rounds is then
``round2/hold/6_final_coresync.odb`` with ``round2/hold/6_final.spef``.
When round 1 is not kept, no hold repair runs and the planned chip stands
as routed.

``eco/eco.txt`` holds one line for each round: its number, ``kept``,
``not kept`` or ``not run``, its edits and the reason. For a kept round
the reason gives the total negative setup and hold slack of the unedited
endpoints before and after the round. For a round that is not kept it
gives each condition of the keep rule that the round broke. The line of
the last round adds the cells and area of the hold repair.

The files of a round folder are given in the table below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``unfilled.def``
     - the starting database without fill, read by ``grouper eco plan``
   * - ``plan/eco_changes.jsonl``, ``plan/eco_report.json``,
       ``plan/eco_report.txt``
     - the round's edits and report (sections 13.2 and 13.3)
   * - ``patched.def``, ``eco.def``
     - the edited chip with the edited nets' wiring removed, and the same
       with the new wiring of those nets spliced in
   * - ``hold.def``, ``routed.def``
     - with edits only: every other net held as special wiring, and the
       route of the edited nets
   * - ``6_final.odb``, ``6_final.def``, ``6_final.spef``
     - the round's database and its parasitics
   * - ``signed_off/<mode>_<corner>.tsv``
     - signed-off slack of every top-level endpoint after the round
   * - ``verdict.json``
     - the keep rule's verdict (section 13.4)
   * - ``eco.txt``
     - edits, edited and moved cells, longest move, edited and held nets,
       route time, the verdict and the unedited endpoints' total negative
       slack before and after
   * - ``figures.txt``
     - edited cells and nets, failing endpoints of each mode, corner and
       check before and after, and for the edited and the unedited
       endpoints of each check the rows, the worst and total negative
       slack before and after, and the largest change of one endpoint
   * - ``round.txt``
     - the round's line of ``eco/eco.txt``
   * - ``hold/``
     - last round only: the hold repair's log, cells and area in each mode
       (``hold_<mode>.txt``), ``6_final_<mode>.odb``, ``6_final.spef``,
       ``signed_off/`` and ``figures.txt`` against the database it
       started from, every endpoint counted as unedited

A slack file with a header or line that does not parse stops the round.

Both rounds were run on mini with 3 threads, on masters hardened to
their clock tree, after a planned chip with 11 planned and 17 unchanged
buses. No bus failed setup, so neither round edited anything and both
were kept. No endpoint's slack moved by 0.01 ps or more from the planned
chip to either round, so the DEF round trip, the new fill and the new
extraction add no drift of their own. Round 1 took 55 s and round 2
113 s. The hold repair after round 2 inserted nothing (RSZ-0064) and left
the 44 coresync hold misses of the planned chip at the rx I/O registers,
at -3.36 ps worst and -77.00 ps in total.

The edit path was run once by hand on the same chip, with the slow-corner
setup slack of rdreq0's receiver pins lowered by 60 ps in the slack that
the round starts from. The plan moved the 11 stage flops of rdreq0 by up
to 8.0 um, and on the filled DEF it found no edit. The figures of that
round are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - edited nets routed, held nets, route time
     - 24, 1,315, 39 s
   * - router markers after the route
     - 0
   * - worst setup slack of the edited endpoints, before and after
     - -11.80 ps (lowered), 57.64 ps
   * - largest change of an unedited endpoint, setup and hold
     - +3.82 ps, -3.57 ps
   * - unedited endpoints newly failing
     - 0

11.7 Judge
----------

``flow/judge/judge.py`` measures the bars of section 12 on the baseline
and the planned chip from their figures, their signed-off slack, their
cell lists and ``grouper check``, with the rerun as noise floor. It writes
``judge.json`` and ``judge.md`` and exits with 0 when the planned chip
passes every bar, 1 when a bar fails and 2 when an input is missing or
cannot be read.

Setup endpoints are also counted in three kinds, so that the two chips
can be compared on their partition buses alone. A partition-bus endpoint
belongs to a bus between two partitions. A chip-port endpoint belongs to a
bus to or from a chip pin, or has a chip port as its endpoint or
startpoint, and its budget counts from the mean clock arrival at the top's
registers (section 11.3). Every other endpoint is counted as other. The
cause of a failing endpoint on a planned bus is the cause that ``grouper
correlate`` gives the bus for that mode, with predicted and signed-off
slack. Elsewhere it is read from the kind of path and from the corners at
which it fails.

Beside the bar on new KLayout DRC markers, the judge splits the new
markers of each chip. A new marker of LIG.S.4-5 or V1.S.4 is explained up
to the number of positive-edge flops that the chip holds at the top
beyond the start, which the rerun routes with fill added and nothing
else, and every other new marker is unexplained. The flops are read from
the judge's cell lists (``cells.tsv``) and, for a sampled DRC, counted
only where their box reaches a checked window, so the explained count is
then an upper bound. A sampled run without its window list stops the
judge. ``flow/judge/judge_test.py`` (CI step ``judge-test``) tests the
split on small inputs.

``flow/judge/faults.sh`` runs the judge on copies of its inputs with one
planted fault each (an added cell moved onto a partition, late setup,
one hold miss, a bus that ``grouper check`` refuses, area, overflow, a new
DRC rule, which must also leave one more marker unexplained, and an
unreadable slack file) and fails unless every fault fails
its bar or stops the judge (``make mini-judge-faults``).
