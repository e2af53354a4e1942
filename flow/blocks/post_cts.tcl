# ==========================================================================
# post_cts.tcl
# SRAM clock buffers, port budgets, then repair
# ==========================================================================

# Nearest register clock pin
proc nearest_register_clock { x y } {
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
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

# SRAM clock buffers
# Each SRAM gets a clock buffer of its own, fed from the net one level
# above the nearest register's leaf and placed midway between that net's
# driver and the SRAM's clock pin. A leaf net shared with 16 registers
# reached an SRAM's 25 fF pin with 169 ps of slew and clocked it 100 ps
# after its capture registers, and a buffer beside the pin still lost
# 120 ps on its long input wire.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set index 0
foreach held $::macro_clock_pins {
  lassign $held iterm original
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [$macro getLocation] x y
  }
  set register_clock [nearest_register_clock $x $y]
  if { $register_clock eq "" } {
    error "post_cts: no register clock for [$macro getName]"
  }
  set leaf_net [$register_clock getNet]
  set feed $leaf_net
  set driver [$leaf_net getFirstOutput]
  if { $driver ne "NULL" } {
    set input [[$driver getInst] findITerm A]
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      set feed [$input getNet]
    }
  }
  set feed_driver [$feed getFirstOutput]
  if { $feed_driver ne "NULL" } {
    lassign [[$feed_driver getInst] getLocation] fx fy
    set x [expr {($x + $fx) / 2}]
    set y [expr {($y + $fy) / 2}]
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$macro getName]/clk on sram_clkbuf_$index from [$feed getName] (was $original)"
  incr index
}
if { $index > 0 } {
  detailed_placement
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
