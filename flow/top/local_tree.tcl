# ==========================================================================
# local_tree.tcl
# Local tree delay under one channel tap, scratch session
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
set sinks $::env(SINKS)

set ::env(MODE) func
load_design $::env(DATABASE)
read_sdc $::env(FLOW_DIR)/swc.sdc
set block [ord::get_db_block]

# Empty channel tap of the median area
top_tree::grid
set taps [top_tree::taps core_clk]
set areas [top_tree::areas [lmap tap $taps {lrange $tap 2 3}]]
set ranked {}
dict for {index tiles} $areas {
  set net [$block findNet [lindex $taps $index 1]]
  if {[llength [top_tree::flops_on $net]] == 0} { lappend ranked [list [llength $tiles] $index] }
}
if {[llength $ranked] == 0} { error "local tree: no empty channel tap" }
set index [lindex [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] 1]
lassign [lindex $taps $index] tap_name net_name x y
set net [$block findNet $net_name]

top_tree::timing
set unloaded [list [top_tree::arrival $tap_name/Y slow] [top_tree::arrival $tap_name/Y fast]]

# Placeholder flops
# They form one block around the tap's output pin, as a stage's flops do
# in a channel. Every other cell holds its place.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}
set master [[ord::get_db] findMaster $top_tree::proxy_cell]
set flops {}
for {set k 0} {$k < $sinks} {incr k} {
  set flop [odb::dbInst_create $block $master local_sink_$k]
  $flop setLocation {*}[top_tree::site $x $y [$master getWidth]]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $net
  lappend flops local_sink_$k
}
detailed_placement

# Stock builder on that tap alone, as the flows build it
build_local_trees $net_name
top_tree::timing

# Mean delay from the tap's output to its sinks, their spread, and how far
# the tree's load moved the tap's own arrival
set line [list $sinks]
foreach corner {slow fast} before $unloaded {
  set start [top_tree::arrival $tap_name/Y $corner]
  set delays [lmap flop $flops {expr {[top_tree::arrival $flop/CLK $corner] - $start}}]
  lappend line [format %.2f [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]] \
    [format %.2f [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]] \
    [format %.2f [expr {$start - $before}]]
}
puts [format "local tree: %s at %.1f %.1f, %d tiles, %d sinks: %s" $tap_name $x $y \
  [llength [dict get $areas $index]] $sinks [lrange $line 1 end]]
set file [open $::env(OUT) w]
puts $file $line
close $file
