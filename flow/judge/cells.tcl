# ==========================================================================
# cells.tcl
# Cell list, partitions, islands and placement check
# ==========================================================================

set out $::env(OUT)
source [file dirname [file normalize [info script]]]/../top/islands.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# Cells
set file [open $out/cells.tsv w]
puts $file "name\tmaster\tkind\tstatus\tx0\ty0\tx1\ty1\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set kind   [expr {[$master isBlock] ? "partition" : "cell"}]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.4f" [$inst getName] \
    [$master getName] $kind [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] $area]
}
close $file

# Core and islands
set file [open $out/areas.tsv w]
puts $file "kind\tname\tx0\ty0\tx1\ty1"
set core [$block getCoreArea]
puts $file [format "core\tcore\t%.3f\t%.3f\t%.3f\t%.3f" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $file [format "island\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$region getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $file

# Legality
set file [open $out/placement.txt w]
# check_placement, with the padding failures of partitions whose islands
# hold cells accepted (flow/top/islands.tcl)
if {[catch {check_placement_islands $out/placement.rpt} message]} {
  puts $file "legal 0"
  puts $file "message [string map {\n { }} $message]"
} else {
  puts $file "legal 1"
}
close $file
