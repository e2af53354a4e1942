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
added the cases S1 to S5, and a reading of its second revision (top clock
taps, chip-port I/O registers, route guides, repair steps) added T1 to T4.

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
     - ``counts_stages_and_accepts_hold_buffers``; both flows run the same stock repair, and before global route the planned flow holds its nets out of setup repair only (``grouper::hold_planned`` in ``flow/top/stock.tcl``); the stock steps' cells are counted per bus (``stock_added.tsv``)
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
     - ``instance_placed_s_is_refused``, ``rotated_instances_are_refused``, ``flop_order_follows_fn_receiver_pins``, ``mirrored_receiver_keeps_bits_in_order``; islands through the transform: ``island_rectangles_follow_the_mirroring`` and the start's island check on the N and FN parsers of both arrangements (runs/top-swc-islands)
   * - R5
     - A partition's flops are clocked about 85 ps after the top's, so a
       segment launched from a partition at full reach misses setup on
       every bit, and the last segment into it loses hold.
     - high
     - The start builds the top clock distribution and writes each
       partition's register arrival and each tap's arrival per corner and
       mode. The planner times every segment end at its register's
       arrival, a top flop at its nearest tap plus the local tree, with the
       derate past the trunk. The trial tree and the one mean channel
       arrival are gone.
     - ``taps_7_1_stage_hangs_on_nearest_tap_at_its_arrival_plus_local_tree``, ``taps_7_1_moving_a_tap_moves_only_segments_ending_at_its_flops``; the mini start's clock figures (partition registers within 30 ps of the aim); runs/top-swc for the first full-size figures on the earlier tree (stage flops 694 to 1,051 ps, the main cause of a 152 ps mean setup misprediction)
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
     - An ECO round routes only the edited nets with the others held, and
       is kept only if no unedited endpoint newly fails and the unedited
       endpoints' total negative slack does not grow.
     - ``grouper eco judge`` and its keep-rule tests (``crates/grouper/tests/eco.rs``); ``flow/top/eco.tcl`` tried on a small routed design only, not yet in the planned flow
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
     - The plan writes a route guide for each planned net on the layer
       pair its delay assumed, and the planned flow loads the guides after
       every global and incremental route, because the global router keeps
       no per-net range and rewrites every net's guides.
     - ``stage_count_that_needs_the_upper_layers_asks_for_them``; route guides on every planned net's pair, loaded after every global route (``grouper::load_guides``), and ``grouper::routed_layers`` in the mini end-to-end run (95.8% of the planned wire in range); runs/top-swc for the earlier single layer range (0.3% of the full chip's planned wire on M6-M7)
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
   * - T1
     - With tx0 and its credit return at their table maximum of 3 stages
       each, the two I/O registers make the loop 14 cycles against D = 12,
       so tx0 runs at 86% of full rate.
     - high
     - Each I/O register is the fixed first or last stage of its bus and
       counts in its stages in the planner, grouper check, the owner's
       script, the testbench and the report. A pair that cannot fit its
       round trip is refused with its reason.
     - the chip testbench with every bus at its table maximum, I/O registers included (``tests/cases/swc/tb/run.sh``, ``rate`` test at 2 + 1 + 2 + 1 + 6 = 12); ``round_trip_4_t1_chip_pin_pair_fits_only_with_both_io_registers_counted``, ``io_register_4_t1_chip_pin_pair_over_round_trip_is_refused``, ``max_stages_4_chip_pin_bus_gets_at_most_its_maximum_less_one``
   * - T2
     - Stock setup repair before global route times every net with one
       wire RC about 1.7 times slower than M6 and M7, removes the planned
       repeaters of a 290 um segment and buffers every bit, and the split
       nets lose their guides.
     - high
     - Before global route the stock setup repair leaves planned nets
       alone, while hold and design repair act on them. After global route
       the stock repair may act on every net, and a net split off a planned
       net inherits its guide.
     - the planned flow's step list beside the baseline's (specification section 11.5); ``stock_added.tsv`` and the guides' in-range report of the mini end-to-end run in CI; at full size the in-range report of the planned chips of runs/top-swc-slvt (9.1%) and runs/top-swc-routing (33.9%), both routed on the router's own guides
   * - T3
     - An ECO move of a 140-bit flop block across a tap-area boundary moves
       about 70 fF of clock load between local trees, and the round then
       fails its test on unedited endpoints.
     - medium
     - A moved flop keeps its tap and moves only within its tap's area, and
       a round is kept unless an unedited endpoint newly fails or the
       unedited total negative slack grows.
     - ``a_moved_flop_keeps_its_tap`` (unit test of the ECO module) and ``a_moved_stage_flop_keeps_the_tap_it_hangs_on``; one round on the full planned chip (runs/top-swc-slvt, section 8), rejected by the keep rule because signoff's port-budget reference register moved with the mean arrival
   * - T4
     - With stage flops 20 ps late and I/O registers 20 ps early, the mean
       of the top registers on core_clk moves by 13 ps and the I/O
       registers fail the 30 ps port-register check, while the rerun passes
       with the same registers.
     - medium
     - Top flops within 10 ps of P, the mean on each clock within 10 ps of
       its aim in every run, one port-clock aim for every parser and rx
       group, and the planner reports the predicted mean and each I/O
       group's offset before routing.
     - ``clock_means_6_t4_follow_the_arrivals_file``, ``report_6_clock_means_follow_the_tap_rule``; the start's clock figures (``start.txt``); signoff's clocks check on the full revision-2 baseline (runs/top-swc-rev2), which passes at slow and typical and fails the core-clock port skew at fast (30.4 and 38.3 ps against 30), and on the baseline and planned chip of the SLVT start (runs/top-swc-slvt), where it passes on both; the plan's predicted core-clock mean, 5.7 ps above its aim at slow; on the SLVT planned chip the 1,256 stage flops were clocked at 617.8 ps on average at slow after extraction, against the plan's predicted mean of 645.1 ps for the core clock's top registers (runs/top-swc-slvt, section 10)
