.. ==========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ==========================================================================

==========================
grouper-bp: design review
==========================

1. Findings
===========

The plan was read against the requirements by reviewers with no part in
it, who worked concrete cases through it and recomputed its budgets. Each
fault they could show is listed in the table below with the fix that the
plan took and the test or run that covers it. A second reading of the plan
added the cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Replay connects a stage flop's clock pin to a dont-touch clock net,
       which OpenROAD refuses, and the clock tree cannot move sinks off it.
     - high
     - Clock nets carry no dont-touch flag. The planner reads clock nets
       from the SDC, may add sinks to them and never buffers them.
     - ``grouper::replay`` in the planned flow connects stage flops to the clock nets (``make mini-planned``, CI); ``dont_touch_on_clock_net_names_net``
   * - R2
     - Dont-touch on bus nets to stop setup repair also stops hold and slew
       repair, so a short bus into a late block keeps a hold miss.
     - high
     - No dont-touch on bus nets. The planned flow runs repair_design and
       repair_timing -hold without setup repair and reports what they add.
       The structural check accepts non-inverting hold buffers.
     - ``counts_stages_and_accepts_hold_buffers``; the planned flow runs ``repair_timing -hold`` only (``flow/top/stock.tcl``, ``SETUP_REPAIR=0``), and the judge counts its cells per bus
   * - R3
     - Chip ports without buffers fail the electrical check in both flows,
       and adding buffers later breaks the two-pin rule.
     - high
     - The start floorplan places one fixed buffer beside each switching
       chip port. A bus bit starts or ends at the buffer's far pin.
     - the start floorplan's port buffers (``flow/top/start.tcl``); ``chip_port_bus_without_port_buffer_names_bus_and_bit``
   * - R4
     - Banks in a 2 x 2 give one bank a rotation, and a reversed bit order
       on a mirrored receiver crosses every bit of a wide bus.
     - high
     - Banks in two columns, west N and east FN. Only N, FN and FS are
       accepted. Flop blocks follow the receiver pins' placed order.
     - ``instance_placed_s_is_refused``, ``rotated_instances_are_refused``, ``flop_order_follows_fn_receiver_pins``, ``mirrored_receiver_keeps_bits_in_order``
   * - R5
     - A partition's flops are clocked about 85 ps after the top's, so a
       segment launched from a partition at full reach misses setup on
       every bit, and the last segment into it loses hold.
     - high
     - A trial tree gives each partition's clock arrival per corner and
       mode, and the planner uses it with the clock-path derate. The top
       tree (flow/top/tree.tcl) clocks all partitions' registers together
       and the stage flops at their mean. The stage flops themselves
       spread over 370 ps on the full chip while the planner takes one
       mean channel arrival (open).
     - ``grouper::trial_tree`` and ``grouper::arrivals`` in the planned flow; ``port_segment_counts_the_channel_arrival``; runs/top-swc (partition registers within 30 ps; stage flops 694 to 1,051 ps, the main cause of a 152 ps mean setup misprediction)
   * - R6
     - With no guard band, a 25 to 50 ps estimate error fails a whole wide
       bus, which alone exceeds 1% of the top-level endpoints.
     - high
     - Each segment keeps a setup guard band, 40 ps at first, then the 95th
       percentile of predicted minus signed-off slack.
     - ``setup_guard_ps`` in every planning run; ``correlation_of_a_plan_gives_the_next_guard_band``; runs/correlation-estimate; runs/top-swc (the full chip's correlation gives 284.2 ps, not yet used in a plan)
   * - R7
     - CI cannot harden full-size masters in 20 minutes.
     - high
     - Size parameters shrink the mini masters to a few thousand cells with
       one fakeram7_256x32 each. Each CI step's time is printed.
     - the mini arrangement in CI, with each step's time in ``build/ci/times.tsv``
   * - R8
     - An ECO round reroutes unedited neighbours and moves clock trunks,
       so an endpoint that passed fails with no round left.
     - medium
     - An ECO round is to route only the edited nets and be kept only if
       no unedited endpoint got worse. No ECO round is built yet.
     - not built yet: the planner has no ECO round, so no unedited net is rerouted by it
   * - R9
     - Channel capacity counted crossing layers, so a channel holds fewer
       bits than the plan allowed.
     - medium
     - Only the layers that run along a channel count, less strap tracks,
       and each arm is sized from the bits that it carries.
     - ``channel_tile_counts_only_tracks_along_each_layer``, ``tile_over_a_partition_keeps_only_the_over_block_layers``; section 10.3 of the specification
   * - R10
     - A loop latency of 5 in place of 6 runs a link at 83% of full rate.
     - medium
     - L = 6, and the receiver depth is round_trip_max + 6.
     - ``link_tb`` (full rate at Sf + Sr = 6, and a depth one short fails); the chip testbench's staged runs
   * - A1
     - The area bar allows 30 to 45 um2 over the baseline, and one extra
       stage on a 140-bit bus costs 41 um2.
     - risk
     - No fix removes it. The report keeps a running added-area account and
       the planner saves stages where M6 and M7 carry a bus.
     - ``running_area_adds_up_in_table_order``; the judge's area bar
   * - S1
     - A reset at only one end of a chip-pin link overflows the rx FIFO with
       stale credits, or hangs tx when the off-chip end never re-inits.
     - high
     - A two-way level handshake on every link: either end in reset takes
       the link down, the sender clears its count, and credits are granted
       again only after both ends have seen the link come up.
     - ``link_tb`` receiver-alone and sender-alone resets; the chip testbench's ``link_reset``, ``core_reset`` and ``port_reset`` runs, whose off-chip partners are never reset by the chip
   * - S2
     - The parser's port side is hardened at 625 ps, but mode coresync
       clocks it at 400 ps, and the top sees only its Liberty arcs.
     - high
     - The parser is hardened and signed off with its port clock at 400 ps,
       the tighter of both modes.
     - the parser's block SDC sets its port clock to 400 ps (``flow/blocks/swc_parser.sdc``), and the parser is hardened and timed at both corners with it
   * - S3
     - Stage counts that rely on M6/M7 delay carry no layer to the router,
       which may put the segment on M4/M5 and miss by about 28 ps.
     - high
     - The change list gives each planned net the layer range its delay
       assumed, and the planned flow hands it to the first global route.
       The router takes one range, so nets planned on the other pair get
       none (open).
     - ``stage_count_that_needs_the_upper_layers_asks_for_them``; ``grouper::apply_layers`` and ``grouper::routed_layers`` (runs/layer-ranges); runs/planned-mini (97.2% of M4-M5 nets in range, M6-M7 nets without a range); runs/top-swc (0.3% of the full chip's planned wire on M6-M7)
   * - S4
     - A route fixed before staging can cross an unplaceable stretch exactly
       where the single allowed flop must sit, refusing a bus that a longer
       channel route carries.
     - medium
     - Staging runs on alternative routes, and a bus is refused only when
       none of them meets its limits.
     - ``longer_route_in_channels_wins_over_an_unplaceable_crossing``
   * - S5
     - Offsets measured only between partitions and channel sinks omit the
       tree's insertion delay, against which the SDC gives chip-port delays.
     - high
     - Arrivals count from the clock source at channel sinks and partition
       clock pins. The SDC gives chip-port delays at the top registers' mean
       arrival once the tree is built, so chip-port segments count from the
       channel sinks' mean, and a partition's lead or lag against it is kept.
     - ``port_segment_counts_from_the_channel_arrival``,
       ``unstaged_port_bus_gains_the_partition_lead`` (section 7.1)
