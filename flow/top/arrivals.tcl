# ==========================================================================
# arrivals.tcl
# Trial tree clock arrivals, one mode and corner
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(GROUPER_TCL)
set mode   $::env(MODE)
set corner $::env(CORNER)

# One corner
# With both corners loaded a pin's arrival is the worse of the two, so this
# session reads only the views of its own corner.
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS fast FF} $corner]
foreach lib {AO_RVT_TAG_nldm_211120.lib.gz INVBUF_RVT_TAG_nldm_220122.lib.gz
             OA_RVT_TAG_nldm_211120.lib.gz SIMPLE_RVT_TAG_nldm_211120.lib.gz
             SEQ_RVT_TAG_nldm_220123.lib} {
  read_liberty $cells_lib/asap7sc7p5t_[string map [list TAG $tag] $lib]
}
foreach master $masters {
  read_liberty [block_view $master ${master}_${corner}.lib]
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Propagated tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/swc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

grouper::arrivals -mode $mode -corner $corner -out $::env(OUT)
