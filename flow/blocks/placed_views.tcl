# ==========================================================================
# placed_views.tcl
# One corner's Liberty view of an unrouted block
# ==========================================================================

# One corner a session, as for the routed views, so that the fast view
# keeps its own clock-to-output.
set corner   $::env(VIEW_CORNER)
set design   $::env(DESIGN_NAME)
set out_dir  $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Wire estimate as the block flow sets it before its tree
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Block SDC without drivers, with port delays against the built tree
set ::block_view 1
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Summary
# ==========================================================================

set summary [open $out_dir/${design}_$corner.txt w]
puts $summary "corner       $corner"
puts $summary "source       clock tree, placement parasitics"
puts $summary [format "setup_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "hold_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $summary [format "latency_ps   %-9s %.1f" $name [mean_clock_arrival $name]]
}
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $out_dir/${design}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 > $out_dir/${design}_${corner}_hold.rpt

# ==========================================================================
# Liberty view
# ==========================================================================

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
