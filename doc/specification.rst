.. ==========================================================================
.. specification.rst
.. grouper bus planner and swc test chip datasheet
.. ==========================================================================

==========================================
grouper bus planner: specification
==========================================

1. Design
=========

grouper plans the top-level buses of a chip whose partitions and pins are
already placed. For every bus in the bus table it picks a trunk route
through the channels and over the blocks, one register stage count for all
of its bits, and the site of every pipeline flop and repeater. It writes the
edited Verilog and DEF, a replayable change list and a per-bus report. A Tcl
layer runs it inside OpenROAD, replays the change list on the open database
and hands the result to the stock clock-tree, repair and routing steps.

The planner works on the top level only. A partition is a hardened macro,
seen through its abstract LEF and its Liberty views at the slow and fast
corners. Every partition registers its ports, so each bus bit is a two-pin
net from a partition output to a partition input, or between a partition
pin and the far pin of a chip port's buffer.

A bus is planned as a whole. Every bit of a bus gets the same number of
stages, the flops of one stage form one block as wide as the bus, and the
bits keep the order of the receiver pins, so that no two bits cross. The
stage count never exceeds the bus table's maximum. A bus that cannot be
planned within its limits is left as it is and the report states the limit,
the shortfall and the cause. When a bus and its credit return cannot both
fit, both are refused.

Setup is planned at the slow corner in every mode. Hold is kept at the
fast corner by a minimum distance between the last flop block and its
receiver, but the planner adds no delay cells. A bus whose predicted hold
slack stays negative is reported with it, and the flow's stock hold repair
fixes it after the clock tree. Its buffers are counted as added area of
that bus.

A flop block is one row of flops along the trunk, one flop per bit, in the
order of the receiver pins. Parity is counted per bit from driver to
receiver: the QN output of a stage flop counts as one inversion, and the
planner makes the total even.

2. Commands
===========

The commands below return 0 on success and 1 on any error. An error prints
one line that names the file and, where there is one, the line number, and
no output file is written or changed.

.. list-table::
   :header-rows: 1

   * - Command
     - Function
   * - ``grouper plan SETTINGS --out DIR``
     - plan every bus and write ``DIR/TOP.v``, ``DIR/TOP.def`` (``TOP`` is
       the top module), ``DIR/changes.jsonl``, ``DIR/report.json`` and
       ``DIR/report.txt``
   * - ``grouper apply --changes FILE --verilog V --def D --out DIR``
     - replay a change list onto a Verilog and DEF pair and write
       ``DIR/TOP.v`` and ``DIR/TOP.def``
   * - ``grouper check --table TOML --verilog V [--report JSON]``
     - trace each bus bit in a netlist and count its flops against the table
   * - ``grouper correlate --report JSON --signed-off TSV --out DIR``
     - join predicted and signed-off slack, write offsets and causes

The Tcl layer in ``tcl/grouper.tcl`` adds the procedures listed in the
table below. Each raises a Tcl error on failure.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Function
   * - ``grouper::trial_tree -clock_nets NETS -flop MASTER -out DB
       [-build SCRIPT]``
     - in a scratch session of the start, place placeholder sinks on a grid
       of the channel rows of every clock net, build the stock clock tree
       (or run SCRIPT, the flow's own tree builder) and write the trial
       database
   * - ``grouper::arrivals -mode M -corner C -out FILE``
     - in a session of the trial database with one mode and one corner
       loaded, write that mode and corner's clock arrivals
   * - ``grouper::clock_offsets -parts FILES -out FILE``
     - join the arrivals of every session into the file of section 7.1
   * - ``grouper::plan -settings FILE -def D -verilog V -out DIR``
     - write the open database as the DEF and Verilog that the settings
       name, and run ``grouper plan``
   * - ``grouper::replay -changes FILE``
     - check every line of a change list, then apply it to the open
       database
   * - ``grouper::apply_layers``
     - before global routing, give the planned nets of the most common
       layer range that range, through the router's layer range for
       non-leaf clock nets
   * - ``grouper::release_layers``
     - after global routing, return those nets to signal nets and restore
       the clock layer range
   * - ``grouper::routed_layers -out FILE``
     - write the routed length of every planned net on each layer, and
       return the worst in-range share and the total length per layer
   * - ``grouper::signed_off -mode M -corner C -out FILE``
     - in a session with one mode and one corner loaded, write the
       signed-off slack of every top-level endpoint (section 7.2)

3. Settings file
================

A planning run is described by one TOML file. Paths are relative to the
file's own folder. An unknown key is an error. The sections are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``inputs.tech_lef``
     - path
     - technology LEF
   * - ``inputs.lef``
     - list of paths
     - cell and partition LEF
   * - ``inputs.def``
     - path
     - start DEF
   * - ``inputs.verilog``
     - path
     - top structural Verilog
   * - ``inputs.top``
     - string
     - top module name
   * - ``inputs.layer_rc``
     - path
     - ``set_layer_rc`` lines (section 3.1)
   * - ``inputs.bus_table``
     - path
     - bus table (section 4)
   * - ``inputs.clock_arrivals``
     - path
     - clock arrival file (section 7.1), optional
   * - ``corner.NAME.liberty``
     - list of paths
     - Liberty of cells and partitions at that corner; exactly one corner
       has ``role = "slow"`` and one ``role = "fast"``
   * - ``mode.NAME.sdc``
     - path
     - flat SDC of that mode, as ``write_sdc`` writes it
   * - ``cells.flop``
     - string
     - stage flop master (``DFFHQNx1_ASAP7_75t_R``)
   * - ``cells.repeaters``
     - list
     - buffer and inverter masters the planner may use
   * - ``cells.site``
     - string
     - placement site name
   * - ``margins.setup_guard_ps``
     - float
     - setup guard band per segment, 40 at first
   * - ``margins.hold_margin_ps``
     - float
     - hold margin per segment at the fast corner
   * - ``margins.derate``
     - float
     - on-chip variation, 0.05: late paths times 1.05, early times 0.95
   * - ``margins.skew_ps``
     - float
     - skew allowed between any two top-level sinks
   * - ``grid.tile_um``
     - float
     - routing tile, 10 by default
   * - ``route.channel_layers``
     - list
     - layers a bus may use in a channel (``M4``..``M7``)
   * - ``route.over_block_layers``
     - list
     - layers a bus may use over a partition (``M6``, ``M7``)
   * - ``route.track_share``
     - float
     - share of a layer's tracks that buses may take, 0.6
   * - ``route.congestion_weight``
     - float
     - cost of a full tile, in ps
   * - ``route.iterations``
     - integer
     - rounds of negotiated congestion

3.1 Layer RC file
-----------------

The layer RC file holds ``set_layer_rc -layer L -resistance R -capacitance C``
and ``set_layer_rc -via V -resistance R`` lines in the units of the cell
Liberty (kohm/um, fF/um and kohm per cut for asap7), as the platform's
``setRC.tcl`` gives them. ``set_wire_rc`` lines
and comments are skipped. Any other command is an error.

4. Bus table
============

The bus table is the team's list of top-level buses and their limits. It is
TOML, it is frozen before any planning run, and its SHA-256 is written into
every report and run record. A committed generator writes the RTL package
from it, so the receiver FIFO depths and credit counts follow the table.

The top-level keys are ``name``, ``version`` and ``loop_latency`` (the fixed
credit loop latency L of section 10.2). An optional ``[arrangement]`` table
holds the RTL generator's size parameters, and the planner reads none of
it. Each ``[[bus]]`` entry has the keys
given in the table below.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``name``
     - unique bus name (``wr0``)
   * - ``class``
     - bus class (``rx``, ``wr``, ``desc``, ``enq``, ``rdreq``, ``rddata``,
       ``tx``, or the class of the data bus with ``_cr`` for a credit return)
   * - ``from``, ``to``
     - driver and receiver: ``INSTANCE/PORT`` for a partition port, or a chip
       port name alone, each with an optional bit range ``[MSB:LSB]``
   * - ``width``
     - bits; bit ``i`` runs from bit ``LSB + i`` of ``from`` to bit
       ``LSB + i`` of ``to`` (``LSB`` is 0 without a range)
   * - ``clock``
     - table of mode name to clock net (``{ func = "core_clk", coresync =
       "core_clk" }``)
   * - ``max_stages``
     - largest stage count allowed on this bus
   * - ``credit``
     - name of the partner bus; a data bus and its credit return name each
       other
   * - ``round_trip_max``
     - largest forward plus return stage count of the pair; given on the
       data bus

A stage is one register between driver and receiver. A bus with zero stages
is a plain wire with repeaters only.

5. Change list
==============

The change list is JSON lines. The first line is a header, and every other
line is one edit. Coordinates are integer DEF database units. Replaying the
list on the start Verilog and DEF gives exactly the files that ``grouper
plan`` wrote, and replaying it on the open database gives the same netlist
and placement. The operations are given in the table below.

.. list-table::
   :header-rows: 1

   * - ``op``
     - Fields
     - Effect
   * - ``header``
     - ``version`` (1), ``design``, ``dbu_per_um``, ``bus_table_sha256``
     - identifies the run
   * - ``add_net``
     - ``net``, ``bus``
     - creates a net
   * - ``add_inst``
     - ``inst``, ``master``, ``x``, ``y``, ``orient``, ``bus``, ``role``
       (``stage`` or ``repeater``), ``stage``, ``bit``
     - creates a placed cell; ``x`` and ``y`` are its lower-left corner
   * - ``disconnect``
     - ``inst``, ``pin``, ``net``
     - takes a pin off its net
   * - ``connect``
     - ``inst``, ``pin``, ``net``
     - puts a pin on a net
   * - ``set_layers``
     - ``net``, ``min``, ``max``
     - restricts a planned net to a routing layer range
   * - ``set_dont_touch``
     - ``inst`` or ``net``
     - flags an object dont-touch

Names of added objects start with ``gbp_``, then the bus name, the stage or
segment and the bit, so that every added cell can be traced to its bus.

6. Report
=========

``report.json`` holds one object with ``version``, ``design``,
``bus_table_sha256``, ``settings``, ``runtime_s``, ``summary`` and
``buses``. Each entry of ``buses`` has the fields given in the table below.
``report.txt`` prints the same as one line a bus.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``name``, ``class``, ``width``
     - from the bus table
   * - ``status``
     - ``planned``, ``unchanged`` (nothing to add) or ``refused``
   * - ``reason``
     - for a refused bus: the limit, the shortfall and the cause
   * - ``max_stages``, ``stages``
     - table maximum and planned count
   * - ``manhattan_um``, ``route_um``, ``detour_pct``
     - pin-centroid Manhattan length, trunk length, excess over Manhattan
   * - ``layers``
     - layer range given to the bus's nets
   * - ``segments``
     - per segment: start and end point, length, repeaters, predicted setup
       and hold slack per mode and corner
   * - ``slack_ps``
     - worst predicted setup slack (slow corner) and hold slack (fast
       corner) per mode
   * - ``added_cells``, ``added_area_um2``, ``running_area_um2``
     - cells and area this bus adds, and the running total in table order
   * - ``credit``, ``round_trip``
     - partner bus and the stage count of the pair

7. Exchange files
=================

7.1 Clock arrivals
------------------

``grouper::clock_offsets`` writes one JSON object, ``{"version": 1,
"arrivals": [...]}``, with one entry for each clock, mode and corner. Each
entry holds ``clock``, ``mode``, ``corner``, ``channel_ps`` (the mean
arrival from the clock source at the trial tree's channel sinks) and
``instances``, which maps each partition instance to the arrival at its
clock pin. The delay inside a partition is not added, because its Liberty
view already holds it in every clock-to-output and setup arc. Both figures
count from the clock source. The SDC gives chip-port delays at the top
registers' mean clock arrival once the tree is built (``at_mean_arrival``),
and the planner takes ``channel_ps`` for that mean, since the channel
sinks stand for the stage flops. A design that gains no stage flop at all
has no top register, and its port delays then count from the source, which
the planner does not model.

7.2 Signed-off slack
--------------------

``grouper::signed_off`` writes tab-separated lines with the header
``mode corner check endpoint startpoint slack_ps``, one for each top-level
endpoint, where ``check`` is ``setup`` or ``hold``. ``grouper correlate``
maps each endpoint to its bus through the stage names and the bus table.

8. Input checks
===============

Before planning, every input is read and checked. Any failure stops the run
before anything is written. The checks are given in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
   * - every file parses
     - file and line of the first error
   * - SDC holds only ``create_clock``, ``create_generated_clock``,
       ``set_clock_uncertainty``, ``set_clock_latency``,
       ``set_propagated_clock``, ``set_input_delay``, ``set_output_delay``,
       ``set_load``, ``set_driving_cell``, ``set_case_analysis``,
       ``set_timing_derate``, ``set_false_path``, ``set_max_delay``,
       ``set_min_delay``, ``set_multicycle_path``, ``set_max_transition``,
       ``set_max_capacitance``, ``set_max_fanout``, ``set_clock_groups``,
       ``set_units``, ``set_dont_touch`` and ``current_design``
     - unsupported command, with file and line
   * - every bus bit is a net with exactly one driver and one load
     - bus, bit and the pins found
   * - a chip-port bus bit passes exactly one port buffer
     - bus, bit
   * - every instance is placed ``N``, ``FN`` or ``FS``
     - instance and orientation
   * - the bus clock nets exist and are clocks of the SDC
     - bus, mode and net
   * - no bus net or clock net carries dont-touch
     - net
   * - every cell in ``cells`` exists in LEF and in Liberty at each corner
     - master and corner

Clock nets may gain sinks and are never buffered by the planner. Reset nets
and the clock mux instances carry ``set_dont_touch`` and are never edited.

.. include:: spec/chip.rst

.. include:: spec/testplan.rst

.. include:: spec/budgets.rst

.. include:: spec/flows.rst

.. include:: spec/measurement.rst
