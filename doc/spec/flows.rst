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
       ``swc_coresync.sdc``, ``start.txt``, ``start.png``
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
pin, on the net ``<port>_<bit>_far``. The clock trees give the clock ports
their own root buffers. Each clock mux is placed 3 um outside its parser,
beside the parser's port clock pin, and the select inverter beside the
``clk_sel`` buffer.

The resets and the select nets cross the die, so they are buffered in the
start. Every other net is held dont-touch while ``repair_design
-max_wire_length 180`` runs, and released after it. The reset trees, from
each reset pin to the partition pins, and the clock muxes then get
``set_dont_touch``. Clock nets and bus nets carry no flag, because stage
flops connect to them and the clock tree moves their sinks. All cells of
the start are legalized. Taps, clock muxes and reset buffers are fixed,
while the port buffers stay placed, because timing repair may size them
and the legalizer must then move them.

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
partition LEF without its obstructions above M6 (under
``build/<arrangement>/start/views/``) and puts those rectangles back as
top-level obstructions through each instance's mirror, so that routing
and the M7 straps see the same blockage.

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
     - 1.6 um
     - 43.2 um

Over the partitions the M6 straps take 14 of 169 tracks per pair pitch
(8.3%) and the M7 straps 22 of 338 (6.5%), within the 20% allowed for
the grid there. The vias from M6 to M8 are cut at a 78 nm pitch and those
between M8 and M9 at 114 nm, because pdngen's default arrays break the
KLayout deck's via spacing. The platform gives M8 and M9 no resistance,
so every stage sets them to 8.4e-3 and 8.9e-3 ohm per square.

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
clocks, a layer adjustment of 0.25), fills it and streams it to GDS with
the partitions' GDS. Each copy records the global-route overflow, the
router's DRC markers and the KLayout DRC markers. The larger of the two is
the noise floor for bar 3 (section 12). The router is deterministic, so the
two copies have so far been equal, and ``RERUN_COPIES=.`` routes one copy
where time is short.

KLayout's deck takes hours on a whole top in its own deep mode, so
``flow/top/drc.sh`` runs it flat on 10 um windows (with 0.6 um of context)
at fixed places of a lattice that depends on the die size alone: 48 of
them for swc and 16 for mini. A rerun and a baseline of one start are
therefore checked at the same places, and their markers are compared by
rule.

11.5 Baseline
-------------

The owner's script (``flow/top/owner.tcl``) stages every bus of the bus
table. For a bus with driver pins ``D`` and receiver pins ``R`` it takes
the Manhattan length ``L`` between their centroids and sets

   S = min(max_stages, max(0, ceil(L / reach) - 1))

with the fixed reach of section 10.1. A chip-port bus is measured from its
port buffer's far pin. Stage ``k`` of ``S`` is placed at the fraction
``k / (S + 1)`` of the straight line from the driver centroid to the
receiver centroid, one DFFHQNx1 per bit on the bus's clock net
(``stage_<bus>_<k>_<bit>``), and ``detailed_placement`` legalizes them,
up to 200 um away, because a stage point can fall inside a partition.
DFFHQNx1 has only QN, so a bus with an odd stage count gets one INVx1 per
bit after its last flop. Every bit then keeps its polarity, and the flops
between carry it inverted or not, which no receiver sees.

The stock steps follow, never weakened, in one OpenROAD session with the
slow and fast corners loaded. They are given in the table below.

.. list-table::
   :header-rows: 1

   * - Step
     - Commands
     - Database
   * - repair design
     - ``repair_design``, ``detailed_placement``
     - ``2_repair.odb``
   * - clock tree
     - ``repair_clock_inverters``, the top tree of section 11.5.1 (stock
       ``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``
       on its nets), SDC read again, ``repair_timing`` (setup, then hold,
       5 ps hold margin), ``detailed_placement``
     - ``3_cts.odb``
   * - global route
     - ``global_route``, ``repair_design`` and ``repair_timing`` on its
       parasitics, each followed by an incremental route
     - ``4_grt.odb``
   * - detailed route
     - ``detailed_route`` (64 iterations)
     - ``5_route.odb``
   * - fill
     - ``filler_placement``, ``global_connect``
     - ``6_final.odb``
   * - extraction
     - ``extract_parasitics`` with the platform's rules
     - ``6_final.spef``

The flow repairs in mode func, the chip's working mode. Mode coresync is
timed on the routed result. The clock tree builder moves the clock muxes'
inputs onto its leaf nets, which a dont-touch instance refuses (ODB-0370),
so the muxes' flag is lifted for ``clock_tree_synthesis`` alone and set
again after it. ASAP7 has one extraction rule set, so the same SPEF is read
for both corners with ``read_spef -corner``. The planned flow runs the
same ``flow/top/stock.tcl`` with setup repair off.

11.5.1 Top clock tree
~~~~~~~~~~~~~~~~~~~~~

Given the partitions' clock pins together with the top's flops, the stock
tree builder puts the pins on one macro tree and balances it against the
register tree with chains of delay cells. On the full top that spread the
partitions' internal clock arrivals over 800 ps and took 16,209 hold
buffers in the baseline (runs/top-swc). ``flow/top/tree.tcl`` splits the
core clock at its port into two trees instead, both built by the stock
builder (``-clk_nets``), as given in the table below. The port clock and
the clock muxes' outputs keep the stock builder.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Balance
   * - partitions
     - one placeholder flop just outside each partition clock pin and each
       clock mux's core input, replaced after the tree by a BUFx24 that
       drives the pin alone
     - a chain of BUFx4 (about 30 ps a cell) in front of each pin
       buffer, grown in up to four rounds until the pin's registers (pin
       arrival plus the ``max_clock_tree_path`` of the partition's slow
       view) meet the latest partition's; a mux input counts the port
       clock's delay from the mux to the parser's port pin, and only
       follows that aim, since setting it would add about 200 ps to every
       sink at full size
   * - stage
     - every other core clock sink: stage flops, and the trial tree's
       placeholder sinks
     - a chain of BUFx4 after a head cell beside the port, grown or
       shortened in up to four rounds until the mean stage arrival is
       within one cell of the mean partition register arrival; a chip
       with no stage flop has no stage tree

Arrivals in the rounds are the slow corner's, with placement parasitics.
The roots and the stage chain are locked in place before the build,
because the stock builder moves the driver of a net it builds on towards
the sinks, which cost 400 ps of unbuffered wire from the port. On the full
start the partition registers end within 30 ps of one another at 884 ps,
against 667 to 913 ps with the stock builder on the same start
(runs/top-swc).
The trial tree and the stock steps build the tree with the same code, so
the planner's arrivals come from the tree that the chip gets.

11.6 Planned flow
-----------------

The planned flow starts from the same start database as the baseline. Its
steps are given in the table below.

.. list-table::
   :header-rows: 1

   * - Step
     - Commands
     - Results
   * - trial tree
     - ``grouper::trial_tree`` with a DFFHQNx1 placeholder sink every 25 um
       in the channel rows, inside the box of each clock's bus pins grown
       by 10 um, and the top tree of section 11.5.1, in a scratch session
     - ``trial/trial.odb``
   * - clock arrivals
     - ``grouper::arrivals``, one session for each mode and corner, and
       ``grouper::clock_offsets``
     - ``arrivals/clock_arrivals.json``
   * - plan
     - ``grouper plan`` on the start's DEF and Verilog and the flat SDC of
       each mode
     - ``plan/changes.jsonl``, ``plan/report.json``, ``plan_time.txt``
   * - replay
     - ``grouper::replay`` on the start, ``check_placement``, and only if
       it fails ``detailed_placement`` with every other cell held
     - ``1_replay.odb``, ``replay.txt``
   * - clock tree and routing
     - ``flow/top/stock.tcl`` as in the baseline, with ``repair_timing
       -hold`` in place of setup and hold repair
     - ``2_repair.odb`` to ``6_final.odb``, ``layers.txt``
   * - extraction and slack
     - ``extract_parasitics``, then ``grouper::signed_off`` in one session
       for each mode and corner, and ``grouper correlate``
     - ``6_final.spef``, ``signed_off.tsv``, ``correlate/correlation.json``

The layer ranges of the change list (``set_layers``) are applied in the
routing session, which reads them again with ``grouper::read_layers``
because the replay ran in a session of its own. ``grouper::apply_layers``
runs after ``pin_access`` and before the first ``global_route``, and
``grouper::release_layers`` right after it, so that the repair steps see
the planned nets as signal nets again. The detailed router follows the
guides of that first route. A planned net that repair splits is routed
again on the signal range, and the clock tree's non-leaf nets share the
planned range while it is applied. After detailed routing the flow writes
every planned net's routed length inside and outside its range
(``routed_layers.tsv``), and ``layers.txt`` gives the share of planned
wire on M6 and M7 and the worst net's share inside its range.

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

``flow/judge/faults.sh`` runs the judge on copies of its inputs with one
planted fault each (an added cell moved onto a partition, late setup,
one hold miss, a bus that ``grouper check`` refuses, area, overflow, a new
DRC rule and an unreadable slack file) and fails unless every fault fails
its bar or stops the judge (``make mini-judge-faults``).
