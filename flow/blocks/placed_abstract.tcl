# ==========================================================================
# placed_abstract.tcl
# Abstract LEF of an unrouted block
# ==========================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(VIEW_OUT)

read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc lef_rect {box} {
  global dbu die
  format "      RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
    [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]
}

set file [open $out_dir/$design.lef]
set text [read $file]
close $file
set at [string first "  OBS" $text]
set end [string first "  END" $text $at]
if { $at < 0 || $end < 0 } {
  error "placed_abstract: no OBS section in $design.lef"
}
set obstructed [regexp -all -inline {LAYER (\S+) ;} [string range $text $at $end]]

# Block routing layers
# A routed block fills every layer up to its top routing layer, which the
# bloated abstract then closes. Before routing some of them may still be
# empty, so each one left open is closed over the whole die.
set shapes {}
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level < 1 || $level > $top_level } {
    continue
  }
  if { [lsearch -exact $obstructed [$layer getName]] < 0 } {
    lappend shapes "    LAYER [$layer getName] ;" [lef_rect $die]
    puts "placed_abstract: [$layer getName] closed over the die"
  }
}

# Layers above the block's own
# As in the routed abstract, the top routes around a bank's SRAMs.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach layer $::env(OBSTRUCT_MACRO_LAYERS) {
  if { [llength $macros] } {
    lappend shapes "    LAYER $layer ;"
  }
  foreach inst $macros {
    lappend shapes [lef_rect [$inst getBBox]]
  }
}

if { [llength $shapes] } {
  set at [expr {[string first "\n" $text $at] + 1}]
  set file [open $out_dir/$design.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$at - 1}]][join $shapes "\n"]\n[string range $text $at end]"
  close $file
}
