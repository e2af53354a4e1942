# ==========================================================================
# trial_tree.tcl
# Scratch clock tree on the start for arrivals
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(GROUPER_TCL)
set out $::env(OUT)

# The tree is built in mode func, as the planned and baseline flows build it
set ::env(MODE) func
load_design $::env(DATABASE)
read_sdc $::env(FLOW_DIR)/swc.sdc
source $::env(BUS_LIST)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_box {inst port bit} {
  if {$inst eq "-"} {
    set term [$::block findBTerm "$port\[$bit\]"]
    if {$term eq "NULL"} { set term [$::block findBTerm $port] }
  } else {
    set term [[$::block findInst $inst] findITerm "$port\[$bit\]"]
  }
  if {$term eq "NULL"} { error "trial tree: no pin $inst/$port\[$bit\]" }
  return [$term getBBox]
}

# Sink regions
# A clock net gets its placeholder sinks only around the pins of its own
# buses, where its stage flops will sit. Spread over the die, a parser's
# port clock tree came out several hundred ps too slow.
set margin 10.0
array set region {}
foreach bus $buses {
  lassign $bus name class from_inst from_port from_lsb to_inst to_port to_lsb width \
    func_clock coresync_clock
  foreach clock [lsort -unique [list $func_clock $coresync_clock]] {
    for {set i 0} {$i < $width} {incr i} {
      foreach box [list [pin_box $from_inst $from_port [expr {$from_lsb + $i}]] \
                        [pin_box $to_inst $to_port [expr {$to_lsb + $i}]]] {
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[info exists region($clock)]} {
          lassign $region($clock) x0 y0 x1 y1
          set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                          [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
        }
        set region($clock) $edges
      }
    }
  }
}
set regions {}
foreach clock [lsort [array names region]] {
  lassign $region($clock) x0 y0 x1 y1
  set box [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
                [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
  puts [format "trial tree: %-10s sinks in %s" $clock [lmap value $box {format %.1f $value}]]
  lappend regions $clock $box
}

# The muxes give up their dont-touch flag for the tree, as in the stock
# flow (ODB-0370). This database is never used again, so it stays off.
unset_dont_touch [get_cells u_pclk_mux_*]
repair_clock_inverters

# The tree is built as the stock flow builds it (flow/top/tree.tcl)
source $::env(FLOW_DIR)/tree.tcl
grouper::trial_tree -clock_nets [dict keys $regions] -regions $regions \
  -flop DFFHQNx1_ASAP7_75t_R -pitch_um $::env(SINK_PITCH_UM) -out $out/trial.odb \
  -build {top_tree::build {-sink_clustering_enable -repair_clock_nets}}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/trial_skew.rpt
