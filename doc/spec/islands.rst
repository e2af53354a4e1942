.. ==========================================================================
.. islands.rst
.. Repeater islands in the masters and at the top
.. ==========================================================================

A repeater island is a rectangle inside a master that the master leaves
free for cells of the top. It is declared once, in master coordinates, in
``flow/blocks/<master>.islands.tcl``, with one list for each arrangement.
The block flow and the start both read that file. ``harden.sh`` hashes it
whole into the master's inputs in both arrangements, so a change to either
list hardens the master again in both. An island must lie in the core,
clear of the macros, and cover an even number of whole rows starting on an
R0 row. Its lower and upper edges then carry the same rail (VSS), and its
lowest row is R0 in every orientation of the master.

The islands declared are given in the table below.

.. list-table::
   :header-rows: 1

   * - Master
     - Arrangement
     - Island
     - x0, y0, x1, y1 (um)
     - Size
   * - ``swc_parser``
     - swc
     - ``rep``
     - 54.000, 33.480, 64.800, 38.880
     - 10.8 x 5.4 um, 20 rows
   * - ``swc_parser``
     - mini
     - ``rep``
     - 24.840, 17.280, 30.240, 19.980
     - 5.4 x 2.7 um, 10 rows
   * - ``swc_bank``
     - swc, mini
     - none
     -
     -

Each arrangement has two parser columns, the west one placed N and the
east one FN, so every island is used through both transforms: four
instances in swc and two in mini. The parser holds no SRAM, so its clock
tree and its own routes can pass around an island on every layer. Its
island lies east of the middle, between the logic of the rx side and that
of the bank side.

The full bank held an island (``desc``, 45.252, 1.080, 75.276, 6.480, the
lowest 20 rows of its logic band, midway across) in an earlier build.
Placement kept out of it, but the clock tree then put the branch and leaf
buffers of two clock nets in the channels on both sides of the middle
SRAMs, and global routing of the bank overflowed by 213 on M4 over the
SRAMs (runs/islands). It was withdrawn, and a bank island needs a clock
tree that keeps each branch's leaves within one SRAM channel.

11.2.2.1 Block flow and abstract
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/blocks/islands.tcl`` runs after the power grid (``POST_PDN_TCL``).
It checks the rules above, removes the taps that ``tapcell`` put in the
island (11 in the full bank, 10 in the mini one), and adds a hard
placement blockage and routing obstructions on the block's signal layers
(M2 to M5) over it. The rows, the M1 and M2 rails, the M5 straps and their
vias stay. Placement, repair, the clock tree and the filler step keep out
of the blockage, and the router out of the obstructions. After placement
the full bank had no instance in its island.

``flow/blocks/islands_abstract.tcl`` edits the abstract that
``abstract.tcl`` or ``placed_abstract.tcl`` writes. It stops if any
instance or signal wire of the block reaches into an island. Every
obstruction loses the island, on every layer. The supply shapes inside the
island (rails, straps and vias, a via array taken as one rectangle a
layer) join the VDD and VSS pins as one more port, so that the top sees
the rails of its island cells on the right nets. An OVERLAP obstruction
covers the die less the islands.

11.2.2.2 Top
^^^^^^^^^^^^

``add_islands`` (``flow/top/islands.tcl``) gives every instance of a
master with islands its islands at the mirrored place. It stops on an
instance that is not placed N, FN or FS, and on an abstract that
obstructs an island on any layer. The island rectangle of an instance
whose bounding box is (X0, Y0, X1, Y1) is given in the table below.

.. list-table::
   :header-rows: 1

   * - Orientation
     - x range
     - y range
   * - N
     - X0 + x0 to X0 + x1
     - Y0 + y0 to Y0 + y1
   * - FN
     - X1 - x1 to X1 - x0
     - Y0 + y0 to Y0 + y1
   * - FS
     - X0 + x0 to X0 + x1
     - Y1 - y1 to Y1 - y0

Each island gets one row per master row, R0 at the bottom and alternating
upwards, starting at the first site of the top's grid inside the island.
The rows must be rows of the top, or the procedure stops. Since
``place_macro`` moves a partition onto the track grid of its pins
(0.048 um), the start places every instance of a master with islands at a
y that is a multiple of 2.16 um, the least common multiple of that pitch
and the row height; on the 0.27 um step of the other partitions the mini
start stopped here, because ``place_macro`` had moved a parser 24 nm up.
Each island also becomes a region ``island_<instance>_<island>`` without a
group, through which the planner and the judge find it. The start calls
``add_islands`` after its power grid, so that the island rows take the
block's rails and no top rail.

11.2.2.3 Taps
^^^^^^^^^^^^^

The block flow takes its taps out of the island, and a tap inside a
partition is not seen at the top in any case. ``add_islands`` therefore
puts a ``TAPCELL_ASAP7_75t_R`` at both ends of every island row, as
``tapcell`` does at the ends of the top's channel rows, and more in
between where a row is longer than the checkerboard pitch of the top's
``tapcell -distance 25`` (50 um). Every island site is then within half a
row's length of a tap in its own row: 15 um in the full bank's island and
7.5 um in the mini one, against the 30 um that sign-off allows on ASAP7.
The taps are fixed, and filler at the end of the flow closes the wells
between the island cells.

11.2.2.4 Legality
^^^^^^^^^^^^^^^^^

The legalizer takes a block for its bounding box unless its LEF has OVERLAP
obstructions, and the platform's technology LEF has that layer commented
out. A reader without the layer drops the footprint with a warning
(ODB-0176). The start must therefore read a run-time copy of the
technology LEF with the layer, which ``overlap_tech_lef`` writes into the
start's folder (``read_abstracts`` of ``flow/top/setup.tcl``, which the
ECO round's DEF sessions also use). Every later stage reads the start's
database and keeps the layer.

``check_placement`` reports a padding failure (DPL-0011) for every
partition whose island holds a cell, the island taps included, because its
padding check walks a block's whole bounding box while its overlap check
follows the OVERLAP footprint. ``check_placement_islands`` runs
``check_placement`` and accepts exactly those failures, and it must stand
in for ``check_placement`` in every top step after the islands are added.
A cell on a partition outside its islands still fails, because no row
reaches there. ``check_legal`` of ``flow/top/setup.tcl`` calls it with
the session's report file, and every placement check of the start after
its islands, the owner's script, the stock sessions, the planned flow's
replay, the ECO round, the start's clock check and the judge's cell list
(``flow/judge/cells.tcl``) goes through it. signoff's placement check
runs ``check_placement`` itself, so it fails on the padding of every
partition whose island holds a cell; the judge's placement bar is the
cell list's check.

The question was settled on a small block (``tests/cases/islands``: 43.2
x 21.6 um, 24 cells, one island of 10.8 x 5.4 um in its middle), placed
N, FN and FS in a small top with 20 um channels. A stage flop and an
inverter were put in each island and legalized with ``detailed_placement``.
``tests/cases/islands/run.sh`` runs every case in one to two minutes. The
results are given in the table below.

.. list-table::
   :header-rows: 1

   * - Technology LEF
     - Abstract
     - Cells left in their islands
     - ``check_placement_islands``
     - Test nets routed
   * - platform's
     - with OVERLAP footprint (dropped, ODB-0176)
     - 0 of 6, moved 9 to 12 um to the channel rows below
     - fails: island taps overlap the partitions
     - not run
   * - platform's
     - without footprint
     - 0 of 6, as above
     - fails, as above
     - not run
   * - copy with OVERLAP
     - without footprint
     - 0 of 6, as above
     - fails, as above
     - not run
   * - copy with OVERLAP
     - with OVERLAP footprint
     - 6 of 6
     - passes (padding on the three partitions only)
     - no router marker
   * - copy with OVERLAP
     - island closed (``abstract.tcl`` alone)
     - ``add_islands`` stops: the abstract closes the island
     -
     -
   * - copy with OVERLAP
     - with footprint, one flop moved 6 um onto the partition
     - 5 of 6
     - fails on site alignment
     - not run

The same test cells on the mini bank with its trial island gave the
results in the table below. The data and load nets cross the bank on M6
and drop into the island.

.. list-table::
   :header-rows: 1

   * - Top
     - Instances
     - Cells left in their islands
     - ``check_placement_islands``
     - Test nets routed
   * - small top, 20 um channels
     - N, FN, FS
     - 6 of 6
     - passes
     - no router marker
   * - mini start
     - N, FN
     - 4 of 4
     - passes
     - no router marker
   * - mini start, every net routed by ``rerun.tcl``
     - N, FN
     - 4 of 4
     - passes, 298 filler cells in each island
     - no router marker, no global-route overflow

In the mini start the planner read both islands, planned its buses without
them, and refused a copy of the start whose FN island had been moved up by
one row, because the islands of the two banks no longer matched through
the transform.

11.2.2.5 Island check
^^^^^^^^^^^^^^^^^^^^^

``flow/top/islands.tcl`` run as a script checks the islands of a start:

    ISLANDS_CHECK=start.odb OUT=folder openroad -exit flow/top/islands.tcl

It puts a DFFHQNx1 and an INVx1 in every island, on the island's two
lowest rows, between three BUFx2 in the nearest channel, fixes every
other cell and legalizes. It then checks the taps of every island row,
runs ``check_placement_islands``, and routes the test nets alone in a
scratch session with the partitions and the grid in place, on M2 to M7.
It fails on a cell that leaves its island, an island site more than 25 um
from a tap in its row, an illegal placement, a router marker in an island
or an unrouted test net, and writes its figures to ``islands.txt``. The
start's database is not written. The start's make rule runs it on every
start with islands, adds its lines to ``start.txt`` (prefixed
``island_check``), and stops when it fails.
