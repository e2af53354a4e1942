# ==========================================================================
# top.tcl
# Small top with one block placed N, FN and FS
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set here     [file dirname [file normalize [info script]]]
set repo     [file dirname [file dirname [file dirname $here]]]
set out      $::env(OUT)
set master   $::env(MASTER)
source $repo/flow/top/islands.tcl

# Views
# TECH is platform or overlap, the run-time copy with the OVERLAP layer
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
if { $::env(TECH) eq "overlap" } {
  set tech_lef [overlap_tech_lef $tech_lef $out/tech]
}
read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Obstructions above M5 leave the block's LEF, as in the start, or pdngen
# stops on a bank's supply pins (PDN-0006). They return at the top below.
set lifted_obs {}
eval [exec python3 $repo/flow/top/lift_obs.py $::env(BLOCK_LEF) $out/block.lef]
read_lef $out/block.lef
foreach lib {INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
set netlist [open $out/top.v w]
puts $netlist "module island_top ();\n  $master u_n ();\n  $master u_fn ();\n  $master u_fs ();\nendmodule"
close $netlist
read_verilog $out/top.v
link_design island_top

# Floorplan
# Three instances in a row with 20 um channels. Each y puts the island on
# the top's rows, since the master's height need not be a whole number of
# rows.
set cell    [[ord::get_db] findMaster $master]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set width   [expr {[$cell getWidth] / double($dbu)}]
set height  [expr {[$cell getHeight] / double($dbu)}]
set channel 20.0
set margin  1.08
set row_h   0.27
set die_w [expr {ceil((3 * $width + 4 * $channel + 2 * $margin) / 0.216) * 0.216}]
set die_h [expr {ceil(($height + 2 * $channel + 2 * $margin) / 0.54) * 0.54}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Instances
array unset islands
source $::env(BLOCKS_FLOW)/$master.islands.tcl
lassign [lindex $islands($::env(ARRANGEMENT)) 0] name x0 y0 x1 y1
set block [ord::get_db_block]
set x [expr {$margin + $channel}]
foreach {inst orient} {u_n R0 u_fn MY u_fs MX} {
  set y [expr {$margin + $channel}]
  set island_bottom [expr {$orient eq "MX" ? $height - $y1 : $y0}]
  set offset [expr {fmod($y + $island_bottom - $margin, $row_h)}]
  if { $offset > 0.001 && $offset < $row_h - 0.001 } {
    set y [expr {$y + $row_h - $offset}]
  }
  set instance [$block findInst $inst]
  $instance setOrient $orient
  $instance setLocation [expr {round($x / 0.048) * 48}] [expr {round($y * $dbu)}]
  $instance setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}

# Lifted obstructions, through each instance's mirror
foreach item $lifted_obs {
  lassign [lmap value [lrange $item 2 5] {expr {round($value * $dbu)}}] left bottom right top
  set layer [[ord::get_db_tech] findLayer [lindex $item 1]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne [lindex $item 0] } {
      continue
    }
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 { set rect [list [expr {[$box xMin] + $left}] [expr {[$box yMin] + $bottom}] [expr {[$box xMin] + $right}] [expr {[$box yMin] + $top}]] }
      MY { set rect [list [expr {[$box xMax] - $right}] [expr {[$box yMin] + $bottom}] [expr {[$box xMax] - $left}] [expr {[$box yMin] + $top}]] }
      MX { set rect [list [expr {[$box xMin] + $left}] [expr {[$box yMax] - $top}] [expr {[$box xMin] + $right}] [expr {[$box yMax] - $bottom}]] }
    }
    odb::dbObstruction_create $block $layer {*}$rect
  }
}

# Channel rows and taps
tapcell -distance 25 -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Grid
# The start's own grid. The island rows come after it, as in the start,
# so they take the block's rails and no top rail.
source $repo/flow/top/pdn.tcl

# Islands
add_islands $::env(BLOCKS_FLOW) $::env(ARRANGEMENT)
global_connect

# Bad input: a test cell moved off its island onto the partition
if { [info exists ::env(OFF_ISLAND)] } {
  rename add_test_cells add_test_cells_in_place
  proc add_test_cells {} {
    set cells [add_test_cells_in_place]
    set cell [[ord::get_db_block] findInst [lindex $cells 0 0]]
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$cell getLocation] x y
    $cell setLocation $x [expr {$y + round(6.0 * $dbu)}]
    $cell setPlacementStatus FIRM
    lset cells 0 2 0
    lset cells 0 4 [expr {[lindex [$cell getLocation] 1] / double($dbu)}]
    return $cells
  }
}
check_islands $out [ord::thread_count]
