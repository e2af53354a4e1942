# ==========================================================================
# clock_check.tcl
# Start copy with the flows' local trees
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
set out $::env(OUT)

set ::env(MODE) func
load_design $::env(DATABASE)
read_sdc $::env(FLOW_DIR)/swc.sdc
set block [ord::get_db_block]

# ==========================================================================
# Routed copy for signoff's clocks check
# ==========================================================================

# signoff reads only the extracted wires here, so one pass of the detailed
# router on the rerun's layers serves, whatever it leaves to repair.
if {[info exists ::env(ROUTE)]} {
  routing_layers
  pin_access
  global_route -congestion_iterations 30 -verbose
  detailed_route -droute_end_iter 1 -verbose 1
  write_db $out/6_final.odb
  exit
}

# ==========================================================================
# Local trees
# ==========================================================================

set record [odb::dbStringProperty_getValue [odb::dbStringProperty_find $block clock_distribution]]

# Taps that carry flops
set tap_nets {}
dict for {clock description} [dict get $record clocks] {
  foreach tap [dict get $description taps] {
    set net [[[$block findInst $tap] findITerm Y] getNet]
    if {[llength [top_tree::flops_on $net]]} { lappend tap_nets [$net getName] }
  }
}
if {[llength $tap_nets] == 0} { error "clock check: no flop on any tap" }

# Stock builder, as the flows run it
# The clock net repair refuses a dont-touch load (RSZ-3006), so the clock
# muxes lose their flag for the builder alone.
unset_dont_touch [get_cells u_pclk_mux_*]
build_local_trees $tap_nets
set_dont_touch [get_cells u_pclk_mux_*]
estimate_parasitics -placement
detailed_placement
check_legal
puts "clock check: local trees under [llength $tap_nets] taps"

write_db $out/check.odb
