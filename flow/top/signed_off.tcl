# ==========================================================================
# signed_off.tcl
# Routed top endpoint slack, one mode and corner
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(GROUPER_TCL)
set mode   $::env(MODE)
set corner $::env(CORNER)

# One corner
# Sign-off times one corner a session. With both loaded, partition views
# and generated latencies mix the corners.
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS fast FF} $corner]
read_cells $tag
foreach master $masters {
  read_liberty [block_view $master ${master}_${corner}.lib]
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Routed tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/swc.sdc
set_propagated_clock [all_clocks]

grouper::signed_off -mode $mode -corner $corner -out $::env(OUT)
