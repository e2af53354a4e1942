# ==========================================================================
# post_cts.tcl
# SRAM clock pins onto the register tree, port budgets, then repair
# ==========================================================================

# Leaf nets of the register tree
# Each held SRAM clock pin joins the clock net of the nearest register.
proc nearest_register_clock_net { x y } {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![string match DFF* [$master getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  return $best
}

foreach held $::macro_clock_pins {
  lassign $held iterm original
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  set net [nearest_register_clock_net $x $y]
  if { $net eq "" } {
    error "post_cts: no register clock net for [[$iterm getInst] getName]"
  }
  $iterm connect $net
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] (was $original)"
}

# Port budgets
# The SDC puts its port delays at the registers' mean clock arrival once it
# sees the tree. ORFS has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
