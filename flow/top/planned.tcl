# ==========================================================================
# planned.tcl
# Planned stages replayed on a fresh start
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
source $::env(GROUPER_TCL)
set out $::env(OUT)

load_design $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Replay
# ==========================================================================

set start [clock milliseconds]
set counts [grouper::replay -changes $::env(CHANGES)]
set replay_s [expr {([clock milliseconds] - $start) / 1000.0}]

set added {}
foreach inst [$block getInsts] {
  if {[string match gbp_* [$inst getName]]} { lappend added $inst }
}
foreach inst $added {
  set placed([$inst getName]) [$inst getLocation]
}

# ==========================================================================
# Placement
# ==========================================================================

# The planner places on legal sites itself. Only a failing check sends the
# new cells through the legalizer, with every other cell held FIRM.
set legalized 0
if {[catch {check_legal} message]} {
  puts "planned: check_placement failed: $message"
  set legalized 1
  set held {}
  foreach inst [$block getInsts] {
    if {[string match gbp_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_legal
}

# Moves
set moved 0
set longest 0.0
foreach inst $added {
  lassign $placed([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 0} { incr moved }
  set longest [expr {max($longest, $distance)}]
}

# Every stage flop on its nearest tap
top_tree::attach

write_db $out/1_replay.odb

set record [open $out/replay.txt w]
puts $record [format "%-20s %.1f" replay_s $replay_s]
puts $record [format "%-20s %s" edits $counts]
puts $record [format "%-20s %d" added_cells [llength $added]]
puts $record [format "%-20s %d" legalized $legalized]
puts $record [format "%-20s %d" moved_cells $moved]
puts $record [format "%-20s %.3f" longest_move_um $longest]
puts $record [format "%-20s %d" planned_nets [llength $grouper::planned_nets]]
close $record
