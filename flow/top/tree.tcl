# ==========================================================================
# tree.tcl
# Top clock tree: partitions and stage flops on trees of their own
# ==========================================================================

# The stock tree builder puts the partitions' clock pins on one macro tree
# and balances it against the register tree with chains of delay cells. On
# the full swc top that spread the partitions' internal clock arrivals over
# 800 ps. Here the core clock splits at the port into two trees built by
# the stock builder on placeholder sinks:
#   parts  one placeholder flop beside each partition clock pin and each
#          clock mux input; after the tree, each pin gets a buffer of its
#          own there, behind a chain of delay cells that holds it back
#          until its registers (pin arrival and the insertion of its
#          slow view) meet the latest partition's;
#   stage  every other sink of the core clock (stage flops, trial-tree
#          placeholders), behind a chain whose length is set after the
#          tree so that the mean stage arrival meets the mean partition
#          register arrival.
# The port clock's mux outputs and the port clock keep the stock builder.

namespace eval top_tree {
  variable delay_cell BUFx4_ASAP7_75t_R
  variable root_cell  BUFx24_ASAP7_75t_R
  variable proxy_cell DFFHQNx1_ASAP7_75t_R
  # Estimated delay of one chain cell at the slow corner
  variable delay_ps   30.0
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# Insertion of a block's clock pin: max_clock_tree_path rise, slow view
proc top_tree::insertion {master pin} {
  set file [open [block_view $master ${master}_slow.lib]]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} { set at [string first "pin($pin)" $text] }
  if {$at < 0} { error "top tree: $master has no pin $pin in its slow view" }
  set at [string first "max_clock_tree_path" $text $at]
  if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
                     $text -> value]} {
    error "top tree: $master/$pin has no max_clock_tree_path"
  }
  return $value
}

proc top_tree::cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "top tree: cannot create $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_tree::net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# One chain cell after a chain head: it takes over the head's loads
proc top_tree::push {head x y} {
  variable delay_cell
  variable serial
  set in [[$head findITerm Y] getNet]
  set cell [top_tree::cell $delay_cell "cts_delay_[incr serial]" $x $y]
  set out [top_tree::net "cts_delay_[set serial]_net"]
  foreach iterm [$in getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    $iterm disconnect
    $iterm connect $out
  }
  [$cell findITerm A] connect $in
  [$cell findITerm Y] connect $out
}

# One chain cell in front of a buffer that the flow placed itself
proc top_tree::delay {buffer} {
  variable delay_cell
  variable serial
  lassign [$buffer getLocation] x y
  set in [[$buffer findITerm A] getNet]
  set cell [top_tree::cell $delay_cell "cts_delay_[incr serial]" $x $y]
  set out [top_tree::net "cts_delay_[set serial]_net"]
  [$buffer findITerm A] disconnect
  [$cell findITerm A] connect $in
  [$cell findITerm Y] connect $out
  [$buffer findITerm A] connect $out
}

# Register arrival (slow) behind a partition pin or a clock mux input: the
# pin's arrival and the partition's insertion. A mux input also takes the
# port clock's delay from the mux to the parser's port pin.
proc top_tree::register_arrival {name pin insertion} {
  set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
  if {[string match u_pclk_mux_* $name]} {
    set parser u_parser_[lindex [split $name _] end]
    set arrival [expr {$arrival + [get_property [get_pins $parser/port_clk] arrival_max_rise] \
                       - [get_property [get_pins $name/A1] arrival_max_rise]}]
  }
  return [expr {$arrival + $insertion}]
}

# The chain cell right after a head taken out; 0 when there is none
proc top_tree::pop {head} {
  set in [[$head findITerm Y] getNet]
  set cell ""
  foreach iterm [$in getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[string match cts_delay_* [[$iterm getInst] getName]]} { set cell [$iterm getInst] }
  }
  if {$cell eq ""} { return 0 }
  set out [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  foreach iterm [$out getITerms] {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbNet_destroy $out
  return 1
}

# A buffer and every buffer that it drives removed
proc top_tree::prune {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    error "top tree: [$inst getName] ($master) left on an empty stage tree"
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} { top_tree::prune [$iterm getInst] }
    }
    odb::dbNet_destroy $out
  }
  odb::dbInst_destroy $inst
}

proc top_tree::mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Mean arrivals (slow) of the partition registers and of the stage sinks
proc top_tree::arrivals {} {
  variable parts
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing
  set registers {}
  foreach entry $parts {
    lassign $entry name pin insertion
    if {![string match u_pclk_mux_* $name]} {
      lappend registers [top_tree::register_arrival $name $pin $insertion]
    }
  }
  set stage {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} { continue }
    if {"core_clk" ni [lmap c [get_property $pin clocks] {get_name $c}]} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend stage $arrival }
  }
  return [list [top_tree::mean $registers] [top_tree::mean $stage] [llength $stage]]
}

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

proc top_tree::build {cts_args} {
  variable parts {}
  variable delay_ps
  variable root_cell
  variable proxy_cell
  variable delay_cell
  variable serial 0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Roots beside the core clock port
  set port_net [$block findNet core_clk]
  set port [$block findBTerm core_clk]
  if {$port_net eq "NULL" || $port eq "NULL"} { error "top tree: no core_clk port" }
  set box [$port getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {[$box yMax] + 2 * $units}]

  # Partition clock pins and clock mux inputs on the port net
  set pins {}
  set most 0.0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [[$iterm getMTerm] getName]
      set insertion [top_tree::insertion [$master getName] $pin]
    } elseif {[string match u_pclk_mux_* $name]} {
      # coresync: the mux passes the core clock to a parser's port side
      set pin [[$iterm getMTerm] getName]
      set insertion [top_tree::insertion swc_parser port_clk]
    } else {
      continue
    }
    lappend pins $iterm
    lappend parts [list $name $pin $insertion]
    if {![string match u_pclk_mux_* $name]} {
      set most [expr {max($most, $insertion)}]
    }
  }
  if {[llength $pins] == 0} { error "top tree: no partition on core_clk" }

  # The stage chain runs from a head cell beside the port to the root, and
  # grows or shrinks just after the head, where the tree builder and the
  # clock net repair leave the netlist alone.
  set parts_root [top_tree::cell $root_cell cts_parts_root $x0 $y0]
  set stage_head [top_tree::cell $delay_cell cts_stage_head $x0 $y0]
  set stage_root [top_tree::cell $root_cell cts_stage_root $x0 $y0]
  set parts_net [top_tree::net core_clk_parts]
  set stage_net [top_tree::net core_clk_stage]
  set chain_net [top_tree::net core_clk_stage_chain]
  [$parts_root findITerm Y] connect $parts_net
  [$stage_head findITerm Y] connect $chain_net
  [$stage_root findITerm A] connect $chain_net
  [$stage_root findITerm Y] connect $stage_net

  # Every other sink of the port net moves to the stage tree
  foreach iterm [$port_net getITerms] {
    if {$iterm in $pins} { continue }
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$parts_root findITerm A] connect $port_net
  [$stage_head findITerm A] connect $port_net
  for {set i 1} {$i < round($most / $delay_ps)} {incr i} {
    top_tree::push $stage_head $x0 $y0
  }

  # Placeholder flops just outside each partition edge, beside the pin
  set proxies {}
  foreach iterm $pins entry $parts {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set outline [$inst getBBox]
      set gaps [list [expr {$x - [$outline xMin]}] W [expr {[$outline xMax] - $x}] E \
                     [expr {$y - [$outline yMin]}] S [expr {[$outline yMax] - $y}] N]
      switch [lindex [lsort -real -stride 2 -index 0 $gaps] 1] {
        W { set x [expr {[$outline xMin] - 3 * $units}] }
        E { set x [expr {[$outline xMax] + $units}] }
        S { set y [expr {[$outline yMin] - 3 * $units}] }
        N { set y [expr {[$outline yMax] + $units}] }
      }
    }
    set proxy [top_tree::cell $proxy_cell "cts_proxy_[llength $proxies]" $x $y]
    $iterm disconnect
    [$proxy findITerm CLK] connect $parts_net
    lappend proxies $proxy
  }
  detailed_placement
  # The tree builder moves the driver of a net it builds on towards the
  # sinks, which cost 400 ps of unbuffered wire from the port: the roots and
  # the stage chain stay where they are.
  foreach inst [$block getInsts] {
    if {[string match cts_*_root [$inst getName]] || [string match cts_stage_head [$inst getName]] \
        || [string match cts_delay_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts [format "top tree: port at %.1f %.1f um, roots at %s um" [expr {$x0 / double($units)}] \
          [expr {$y0 / double($units)}] [lmap v [$parts_root getLocation] {format %.1f [expr {$v / double($units)}]}]]

  # Trees
  set nets {core_clk_parts core_clk_stage}
  foreach name {port_clk pclk_0 pclk_1 pclk_2 pclk_3} {
    if {[$block findNet $name] ne "NULL"} { lappend nets $name }
  }
  clock_tree_synthesis {*}$cts_args -clk_nets $nets
  puts [format "top tree: after the builder, roots at %s um" [lmap v [$parts_root getLocation] {format %.1f [expr {$v / double($units)}]}]]

  # Pin buffers behind their chains
  set buffers {}
  foreach iterm $pins entry $parts proxy $proxies {
    lassign $entry name pin insertion
    set leaf [[$proxy findITerm CLK] getNet]
    lassign [$proxy getLocation] x y
    [$proxy findITerm CLK] disconnect
    odb::dbInst_destroy $proxy
    set buffer [top_tree::cell $root_cell "cts_pin_[incr serial]" $x $y]
    set net [top_tree::net "cts_pin_[set serial]_net"]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    [$buffer findITerm A] connect $leaf
    lappend buffers $buffer
    puts [format "top tree: %-14s %-9s insertion %6.1f ps" $name $pin $insertion]
  }

  # The partitions' tree is not balanced on its own with so few sinks: each
  # pin's chain grows until its registers meet the latest partition's.
  for {set round 0} {$round < 4} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::find_timing
    # The latest partition sets the aim. A parser's port side in coresync,
    # behind its mux and the port clock's tree, only follows it: it would
    # otherwise add 200 ps to every other sink, and on-chip variation
    # grows with the tree's latency.
    set arrivals {}
    set latest 0.0
    foreach entry $parts {
      set arrival [top_tree::register_arrival {*}$entry]
      lappend arrivals $arrival
      if {![string match u_pclk_mux_* [lindex $entry 0]]} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
    set added 0
    foreach entry $parts buffer $buffers arrival $arrivals {
      set cells [expr {max(0, int(($latest - $arrival) / $delay_ps))}]
      for {set i 0} {$i < $cells} {incr i} { top_tree::delay $buffer }
      incr added $cells
    }
    puts [format "top tree: partition and mux registers %.1f to %.1f ps, aim %.1f ps, %d delay cells added" \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latest $added]
    if {$added == 0} { break }
  }

  # Stage chain: the mean stage arrival meets the mean register arrival
  for {set round 0} {$round < 4} {incr round} {
    lassign [top_tree::arrivals] registers stage count
    puts [format "top tree: registers %.1f ps, %d stage sinks %.1f ps" $registers $count $stage]
    if {$count == 0} {
      # No stage sink: the stage tree, buffers only, goes
      top_tree::prune $stage_head
      break
    }
    set cells [expr {int(($registers - $stage) / $delay_ps)}]
    if {$cells == 0} { break }
    for {set i 0} {$i < abs($cells)} {incr i} {
      if {$cells > 0} {
        top_tree::push $stage_head $x0 $y0
      } elseif {![top_tree::pop $stage_head]} {
        break
      }
    }
  }
  detailed_placement
}
