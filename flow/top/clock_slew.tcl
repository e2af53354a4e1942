# ==========================================================================
# clock_slew.tcl
# Clock slew at the top flops, typical corner
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl

# Cells at TT. The masters have no typical view, and no top flop's clock
# passes through one.
source $platform/liberty_suppressions.tcl
read_cells TT
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::env(MODE) func
read_sdc $::env(FLOW_DIR)/swc.sdc
top_tree::timing

set block [ord::get_db_block]
set flop_slews {}
set tree_slews {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_io_* $name]} { lappend flop_slews [top_tree::slew $name/CLK] }
  if {[top_tree::member $name]} { lappend tree_slews [top_tree::slew $name/Y] }
}
if {[llength $flop_slews] == 0} { error "clock slew: no I/O register" }
set file [open $::env(OUT) w]
puts $file [format "%-40s %6.1f ps (aim 60)" "I/O register clock slew, typical" [tcl::mathfunc::max {*}$flop_slews]]
puts $file [format "%-40s %6.1f ps" "distribution slew, typical" [tcl::mathfunc::max {*}$tree_slews]]
close $file
