# ==========================================================================
# rerun.tcl
# Start routed as it is, for the noise floor
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
set out $::env(OUT)

load_design $::env(DATABASE)
set start [clock seconds]

# Global route
routing_layers
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide
set global_time [expr {[clock seconds] - $start}]

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
set route_time [expr {[clock seconds] - $start - $global_time}]

# Fill
filler_placement $fill_cells
global_connect

write_db  $out/routed.odb
write_def $out/routed.def

set times [open $out/stage_times.txt w]
puts $times [format "%-12s %6d" global_route $global_time]
puts $times [format "%-12s %6d" detail_route $route_time]
close $times
