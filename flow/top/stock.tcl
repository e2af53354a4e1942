# ==========================================================================
# stock.tcl
# Stock repair, clock tree and routing of the top
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
set out   $::env(OUT)
set sdc   $::env(FLOW_DIR)/swc.sdc

# The flow repairs in mode func. Mode coresync is timed on the result.
set ::env(MODE) func

load_design $::env(DATABASE)
read_sdc $sdc
set block [ord::get_db_block]

proc stage_time {name} {
  global stage_start out
  set now [clock seconds]
  set file [open $out/stage_times.txt a]
  puts $file [format "%-12s %6d" $name [expr {$now - $stage_start}]]
  close $file
  set stage_start $now
}
set stage_start [clock seconds]
close [open $out/stage_times.txt w]

# --------------------------------------------------------------------------
# Repair settings
# --------------------------------------------------------------------------

set hold_margin   5.0
set setup_margin  0.0
set fill_cells    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R
                   DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R
                   DECAPx10_ASAP7_75t_R}
# Hold repair stops at 20% of the top's instances by default, and the top
# holds few cells of its own besides the stages: a mini baseline needed
# 886 hold buffers and stopped at 883 (RSZ-0060).
set timing_args   [list -setup_margin $setup_margin -hold_margin $hold_margin \
                     -repair_tns 100 -max_buffer_percent 100 -verbose]
if {$::env(SETUP_REPAIR) == 0} {
  lappend timing_args -hold
}

# ==========================================================================
# Repair design
# ==========================================================================

estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement -verbose
write_db $out/2_repair.odb
stage_time repair_design

# ==========================================================================
# Clock tree
# ==========================================================================

# The tree builder moves the clock mux inputs onto its leaf nets, which a
# dont-touch instance refuses (ODB-0370). The flag is lifted for the tree
# alone and set again after it.
# The tree itself is flow/top/tree.tcl: partitions and stage flops on
# trees of their own, balanced on the partitions' insertion delays.
unset_dont_touch [get_cells u_pclk_mux_*]
repair_clock_inverters
source $::env(FLOW_DIR)/tree.tcl
top_tree::build {-sink_clustering_enable -repair_clock_nets}
set_dont_touch [get_cells u_pclk_mux_*]
estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing {*}$timing_args
detailed_placement
check_placement -verbose
write_db $out/3_cts.odb
stage_time cts

# ==========================================================================
# Global route
# ==========================================================================

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

pin_access

# Planned layer ranges
# The planned nets hold their range through the first global route only.
# They are signal nets again before repair, which skips clock nets, and
# the detailed router then follows their guides.
set layer_ranges [info exists ::env(LAYER_CHANGES)]
if {$layer_ranges} {
  source $::env(GROUPER_TCL)
  grouper::read_layers -changes $::env(LAYER_CHANGES)
  grouper::apply_layers
}

global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $out/congestion.rpt -verbose
if {$layer_ranges} {
  grouper::release_layers
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing {*}$timing_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $out/route.guide
write_db $out/4_grt.odb
stage_time global_route

# ==========================================================================
# Detailed route
# ==========================================================================

detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
write_db $out/5_route.odb
stage_time detail_route

# Routed layers of the planned nets
if {$layer_ranges} {
  set routed  [grouper::routed_layers -out $out/routed_layers.tsv]
  set worst   [dict get $routed worst]
  set lengths [dict get $routed lengths]
  set total 0
  set upper 0
  dict for {layer length} $lengths {
    incr total $length
    if {$layer in {M6 M7}} { incr upper $length }
  }
  set dbu [$block getDbUnitsPerMicron]
  set file [open $out/layers.txt w]
  puts $file [format "%-24s %d" planned_layer_nets [llength $grouper::layer_nets]]
  puts $file [format "%-24s %.1f" planned_wire_um [expr {$total / double($dbu)}]]
  puts $file [format "%-24s %.1f" planned_wire_m6_m7_pct [expr {100.0 * $upper / max(1, $total)}]]
  puts $file [format "%-24s %.1f" planned_net_worst_pct [expr {100.0 * $worst}]]
  foreach layer [lsort [dict keys $lengths]] {
    puts $file [format "%-24s %.1f" planned_wire_${layer}_um [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
  close $file
}

# ==========================================================================
# Fill
# ==========================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $out/6_final.v
stage_time fill
