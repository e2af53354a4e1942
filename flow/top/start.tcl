# ==========================================================================
# start.tcl
# swc start floorplan: partitions, pins, buffers, grid
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/$arrangement.tcl
set out $::env(OUT)

# Partition LEF copies
# Obstructions above M6 move from the masters to the top (lift_obs.py).
file mkdir $out/views
set lifted_obs {}
foreach master $masters {
  set rects [exec python3 $::env(FLOW_DIR)/lift_obs.py [block_view $master *.lef] $out/views/$master.lef]
  eval $rects
}
set ::env(LEF_COPIES) $out/views

load_design $::env(NETLIST)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value pitch {offset 0.0}} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}
proc names {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ==========================================================================
# Floorplan
# ==========================================================================

set parsers [names u_parser_*]
set banks   [names u_bank_*]
set west_parsers [lrange $parsers 0 [expr {([llength $parsers] + 1) / 2 - 1}]]
set east_parsers [lrange $parsers [llength $west_parsers] end]
set west_banks   [lrange $banks 0 [expr {([llength $banks] + 1) / 2 - 1}]]
set east_banks   [lrange $banks [llength $west_banks] end]

foreach master $masters {
  set cell [[ord::get_db] findMaster $master]
  set width($master)  [um [$cell getWidth]]
  set height($master) [um [$cell getHeight]]
}
set parser_w $width(swc_parser)
set parser_h $height(swc_parser)
set bank_w   $width(swc_bank)
set bank_h   $height(swc_bank)
set sched_w  $width(swc_sched)
set sched_h  $height(swc_sched)

# place_macro moves every partition onto the track grid, by up to one
# track, so each channel gets 0.1 um over its minimum.
foreach key [array names channel] {
  set channel($key) [expr {$channel($key) + 0.1}]
}

# Column heights
set bank_rows   [llength $west_banks]
set parser_rows [llength $west_parsers]
set bank_column   [expr {$bank_rows * $bank_h + ($bank_rows - 1) * $channel(bank_bank)}]
set parser_column [expr {$parser_rows * $parser_h + ($parser_rows - 1) * $channel(parser_parser)}]
if {$parser_rows == $bank_rows && $parser_h <= $bank_h + $channel(bank_bank) - $channel(parser_parser)} {
  set parser_pitch [expr {$bank_h + $channel(bank_bank)}]
} else {
  set parser_pitch [expr {$parser_h + $channel(parser_parser)}]
}
set content_h [tcl::mathfunc::max $bank_column $parser_column $sched_h]

# Core from the minimum channels
set core_w [expr {2 * ($channel(edge) + $parser_w + $channel(parser_bank) + $bank_w
                       + $channel(bank_sched)) + $sched_w}]
set core_h [expr {$content_h + 2 * $channel(north_south)}]

# Fill
# The die grows at the edges until the partitions fill about fill_target of
# it. It never shrinks below the minimum channels.
set partition_area 0.0
foreach inst [concat $parsers $banks u_sched] {
  set master [[[$block findInst $inst] getMaster] getName]
  set partition_area [expr {$partition_area + $width($master) * $height($master)}]
}
set fill [expr {$partition_area / ($core_w * $core_h)}]
if {$fill > $fill_target} {
  set scale [expr {sqrt($fill / $fill_target)}]
  set channel(edge)        [expr {$channel(edge) + ($scale - 1) * $core_w / 2}]
  set channel(north_south) [expr {$channel(north_south) + ($scale - 1) * $core_h / 2}]
  set core_w [expr {$core_w * $scale}]
  set core_h [expr {$core_h * $scale}]
}

# Die
set margin  1.08
set site_w  0.054
set row_h   0.27
set core_w  [expr {ceil($core_w / $site_w / 4) * 4 * $site_w}]
set core_h  [expr {ceil($core_h / $row_h / 2) * 2 * $row_h}]
set die_w   [expr {$core_w + 2 * $margin}]
set die_h   [expr {$core_h + 2 * $margin}]
set fill    [expr {$partition_area / ($die_w * $die_h)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# West half placed N, east half mirrored about the y axis (FN)
set x_parser [expr {$margin + $channel(edge)}]
set x_bank   [expr {$x_parser + $parser_w + $channel(parser_bank)}]
set x_sched  [expr {$x_bank + $bank_w + $channel(bank_sched)}]
set y_centre [expr {$die_h / 2.0}]

# A master with islands stands on a 2.16 um step, the least common
# multiple of the row height and the 48 nm track pitch: place_macro moves a
# partition onto the tracks of its pins, and only on that step does it
# stay on whole rows, as its islands' rows must.
set blocks_flow $::env(FLOW_DIR)/../blocks
proc has_islands {master} {
  expr {[llength [master_islands $::blocks_flow $master $::arrangement]] > 0}
}

proc column {instances x pitch height side} {
  set count [llength $instances]
  set top [expr {$::y_centre + (($count - 1) * $pitch + $height) / 2.0}]
  foreach inst $instances {
    set top_edge [expr {$top - [lsearch $instances $inst] * $pitch}]
    set master [[[$::block findInst $inst] getMaster] getName]
    set step [expr {[has_islands $master] ? 2.16 : $::row_h}]
    set y [snap [expr {$top_edge - $height}] $step]
    set w $::width($master)
    if {$side eq "west"} {
      place_macro -macro_name $inst -location [list [snap $x 0.048] $y] -orientation R0
    } else {
      set x_east [expr {$::die_w - $x - $w}]
      place_macro -macro_name $inst -location [list [snap $x_east 0.048] $y] -orientation MY
    }
  }
}
set bank_pitch [expr {$bank_h + $channel(bank_bank)}]
column $west_banks   $x_bank   $bank_pitch   $bank_h   west
column $east_banks   $x_bank   $bank_pitch   $bank_h   east
column $west_parsers $x_parser $parser_pitch $parser_h west
column $east_parsers $x_parser $parser_pitch $parser_h east
place_macro -macro_name u_sched \
  -location [list [snap $x_sched 0.048] [snap [expr {$y_centre - $sched_h / 2}] $row_h]] \
  -orientation R0
foreach inst [concat $parsers $banks u_sched] {
  [$block findInst $inst] setPlacementStatus FIRM
}

# Lifted obstructions, through each instance's mirror
# The grid is built without them (below), so that the top's M6 and M7
# straps reach a bank's supply pins over its SRAMs; signal routing sees
# them throughout.
proc add_lifted_obs {} {
  global lifted_obs block width height dbu
  set made {}
  foreach item $lifted_obs {
    lassign $item master layer x0 y0 x1 y1
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set box    [$inst getBBox]
      set w      $width($master)
      set h      $height($master)
      switch [$inst getOrient] {
        R0 { set xs [list $x0 $x1]; set ys [list $y0 $y1] }
        MY { set xs [list [expr {$w - $x1}] [expr {$w - $x0}]]; set ys [list $y0 $y1] }
        MX { set xs [list $x0 $x1]; set ys [list [expr {$h - $y1}] [expr {$h - $y0}]] }
        default { error "[$inst getName]: orientation [$inst getOrient] is not N, FN or FS" }
      }
      set left   [$box xMin]
      set bottom [$box yMin]
      lappend made [odb::dbObstruction_create $block $tech_layer \
        [expr {$left + round([lindex $xs 0] * $dbu)}] [expr {$bottom + round([lindex $ys 0] * $dbu)}] \
        [expr {$left + round([lindex $xs 1] * $dbu)}] [expr {$bottom + round([lindex $ys 1] * $dbu)}]]
    }
  }
  return $made
}
set lifted_made [add_lifted_obs]

# Channel rows and taps
# Rows stop 2 um short of every partition. Row pieces under 14 um would
# get no tap, so they are cut away.
tapcell -distance 25 -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# ==========================================================================
# Pins
# ==========================================================================

# Chip pins sit on M4 and M5 tracks: 12 nm offset, 48 nm pitch
# A pin's partner is the partition pin behind its I/O register.
proc partner {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [centre [$iterm getBBox]] }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "CLK"} continue
      if {[$pin isInputSignal] == [$iterm isInputSignal]} continue
      foreach other [[$pin getNet] getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} { return [centre [$other getBBox]] }
      }
    }
  }
  error "[$bterm getName]: no partition pin behind it"
}

proc place_group {edge ports target pitch} {
  global die_w die_h occupied
  set along [expr {$edge in {W E} ? $die_h : $die_w}]
  set span  [expr {([llength $ports] - 1) * $pitch}]
  set first [expr {$target - $span / 2.0}]
  set step  1.0
  for {set k 0} {$k < 2000} {incr k} {
    set shift [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2) * $step}]
    set low   [expr {$first + $shift}]
    set high  [expr {$low + $span}]
    if {$low < 5.0 || $high > $along - 5.0} continue
    set clear 1
    foreach taken $occupied($edge) {
      lassign $taken taken_low taken_high
      if {$low < $taken_high + 2.0 && $high > $taken_low - 2.0} { set clear 0; break }
    }
    if {$clear} break
  }
  if {!$clear} { error "no room on edge $edge for [llength $ports] pins" }
  lappend occupied($edge) [list $low $high]

  set layer [expr {$edge in {W E} ? "M4" : "M5"}]
  set size  [expr {$edge in {W E} ? {0.2 0.024} : {0.024 0.2}}]
  set at    $low
  foreach port $ports {
    set along_at [snap $at 0.048 0.012]
    switch $edge {
      W { set location [list 0.0 $along_at] }
      E { set location [list $die_w $along_at] }
      S { set location [list $along_at 0.0] }
      N { set location [list $along_at $die_h] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}
array set occupied {W {} E {} N {} S {}}

# Link pins, ordered as their partition pins
set tx_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^tx(\d+)_} [$bterm getName] -> t]} { set tx_count [expr {max($tx_count, $t + 1)}] }
}
set groups {}
foreach bterm [$block getBTerms] {
  if {![regexp {^((rx|tx)\d+)_} [$bterm getName] -> group]} continue
  dict lappend groups $group $bterm
}
foreach group [lsort -dictionary [dict keys $groups]] {
  regexp {^(rx|tx)(\d+)$} $group -> class index
  if {$class eq "rx"} {
    set edge [expr {"u_parser_$index" in $west_parsers ? "W" : "E"}]
    set axis 1
  } else {
    set edge [expr {$index < ($tx_count + 1) / 2 ? "N" : "S"}]
    set axis 0
  }
  set ranked {}
  foreach bterm [dict get $groups $group] {
    lappend ranked [list [lindex [partner $bterm] $axis] [$bterm getName]]
  }
  set ranked [lsort -real -index 0 $ranked]
  set sum 0.0
  foreach item $ranked { set sum [expr {$sum + [lindex $item 0]}] }
  set ports {}
  foreach item $ranked { lappend ports [lindex $item 1] }
  place_group $edge $ports [expr {$sum / [llength $ranked]}] $pin_pitch
}

# Clocks, resets and mode select, south edge centre
place_group S {core_clk port_clk clk_sel core_rst_n port_rst_n} [expr {$die_w / 2.0}] 2.016

# ==========================================================================
# Cells
# ==========================================================================

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inset 1.5

proc pin_point {bterm} {
  set box [$bterm getBBox]
  lassign [centre $box] x y
  set in  [expr {$::margin + $::inset}]
  if {$x < $::margin} { set x $in }
  if {$x > $::die_w - $::margin} { set x [expr {$::die_w - $in}] }
  if {$y < $::margin} { set y $in }
  if {$y > $::die_h - $::margin} { set y [expr {$::die_h - $in}] }
  list $x $y
}

proc place_cell {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Port buffers
# Every chip port but the clocks gets one buffer beside its pin. A link bit
# then starts or ends at the buffer's far pin.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {core_clk port_clk}} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net    [$bterm getNet]
  set base   [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $buffer_master u_port_$base]
  set far    [odb::dbNet_create $block ${base}_far]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $far }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far
  } else {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $far }
    [$buffer findITerm A] connect $far
    [$buffer findITerm Y] connect $net
  }
  place_cell $buffer {*}[pin_point $bterm]
  lappend port_buffers [$buffer getName]
}

# I/O registers
# Each sits inward of its pin's buffer. A register is wider than the pin
# pitch, so a group on the north or south edge is packed row by row.
set io_gap 0.6
foreach group [lsort -dictionary [dict keys $groups]] {
  set members {}
  foreach bterm [dict get $groups $group] {
    set register [$block findInst u_io_[string map {[ _ ] ""} [$bterm getName]]]
    if {$register eq "NULL"} continue
    lappend members [list $register {*}[pin_point $bterm]]
  }
  if {[llength $members] == 0} continue
  lassign [lindex $members 0] register x y
  set register_w [um [[$register getMaster] getWidth]]
  set pin_x [um [[[lindex [dict get $groups $group] 0] getBBox] xMin]]
  set pin_y [um [[[lindex [dict get $groups $group] 0] getBBox] yMin]]
  if {$pin_x < $margin || $pin_x > $die_w - $margin} {
    foreach member $members {
      lassign $member register x y
      if {$pin_x < $margin} {
        place_cell $register [expr {$x + $io_gap + 0.5}] $y
      } else {
        place_cell $register [expr {$x - $io_gap - $register_w}] $y
      }
    }
  } else {
    set members [lsort -real -index 1 $members]
    set low  [lindex $members 0 1]
    set high [lindex $members end 1]
    set pitch [expr {$register_w + 2 * $site_w}]
    set per_row [expr {max(1, int(($high - $low + $register_w) / $pitch))}]
    set first [expr {($low + $high) / 2.0 - $per_row * $pitch / 2.0}]
    set inward [expr {$pin_y < $margin ? 1 : -1}]
    set k 0
    foreach member $members {
      lassign $member register x y
      place_cell $register [expr {$first + ($k % $per_row) * $pitch}] \
        [expr {$y + $inward * (1 + $k / $per_row) * $row_h}]
      incr k
    }
  }
}

# Clock muxes, beside the port clock pin of their parser
foreach parser $parsers {
  regexp {(\d+)$} $parser -> p
  set mux [$block findInst u_pclk_mux_$p]
  set net [$block findNet pclk_$p]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $parser} { lassign [centre [$iterm getBBox]] x y }
  }
  set box [[$block findInst $parser] getBBox]
  set gap 3.0
  set distances [list \
    [expr {$x - [um [$box xMin]]}] [expr {[um [$box xMax]] - $x}] \
    [expr {$y - [um [$box yMin]]}] [expr {[um [$box yMax]] - $y}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr {[um [$box xMin]] - $gap}] }
    1 { set x [expr {[um [$box xMax]] + $gap}] }
    2 { set y [expr {[um [$box yMin]] - $gap}] }
    3 { set y [expr {[um [$box yMax]] + $gap}] }
  }
  place_cell $mux $x $y
}
lassign [pin_point [$block findBTerm clk_sel]] x y
place_cell [$block findInst u_clk_sel_inv] $x [expr {$y + 2.0}]

# Static nets
# Resets and the mode select cross the die. They are buffered here, with
# every other net held, and then frozen.
set static_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {$name in {clk_sel_n} || [regexp {^u_port_(core_rst_n|port_rst_n|clk_sel)$} $driver]} {
    lappend static_nets $name
  } else {
    set_dont_touch [get_nets $name]
  }
}
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 180
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getName] ni $static_nets} { unset_dont_touch [get_nets [$net getName]] }
}

# Legal
detailed_placement
check_placement -verbose
foreach inst [concat $parsers $banks u_sched] {
  [$block findInst $inst] setPlacementStatus FIRM
}

# ==========================================================================
# Clock distribution
# ==========================================================================

set ::env(MODE) func
read_sdc $::env(FLOW_DIR)/swc.sdc
source $::env(FLOW_DIR)/tree.tcl

# Trunk, trees, leaves and taps, then the I/O registers onto their taps
top_tree::build [top_tree::register_groups]
detailed_placement
set attached [top_tree::attach]

# Only the distribution moves while it is trimmed, so the I/O registers
# keep the taps they were given.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![top_tree::member [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Local tree delays
# One scratch session a sink count, as many at a time as this session has
# threads, each under the same empty channel tap of the untrimmed
# distribution.
set local_dir $out/local_tree
file mkdir $local_dir
file delete {*}[glob -nocomplain $local_dir/*]
write_db $local_dir/untrimmed.odb
set local_counts {1 2 8 32 64 128 256 512}
set threads [thread_count]
for {set first 0} {$first < [llength $local_counts]} {incr first $threads} {
  set batch [lrange $local_counts $first [expr {$first + $threads - 1}]]
  exec sh -c "for sinks in $batch; do DATABASE=$local_dir/untrimmed.odb SINKS=\$sinks \
    OUT=$local_dir/\$sinks.txt openroad -no_init -no_splash -threads 1 -exit \
    $::env(FLOW_DIR)/local_tree.tcl > $local_dir/\$sinks.log 2>&1 & done; wait"
}
set local_trees {slow {} fast {}}
set load_shift {slow {} fast {}}
foreach sinks $local_counts {
  if {![file exists $local_dir/$sinks.txt]} {
    error "local tree with $sinks sinks failed: see $local_dir/$sinks.log"
  }
  set file [open $local_dir/$sinks.txt]
  lassign [read $file] count slow slow_spread slow_shift fast fast_spread fast_shift
  close $file
  dict lappend local_trees slow [list $count $slow]
  dict lappend local_trees fast [list $count $fast]
  dict lappend load_shift slow $slow_shift
  dict lappend load_shift fast $fast_shift
}

# Trims, with the I/O registers' taps on local trees of their own
top_tree::add_local
lassign [top_tree::trim [dict get $local_trees slow]] aim_core aim_port

# Trims again, against the slow corner timed alone in each mode
write_db $local_dir/trimmed.odb
set pin_files {}
foreach mode {func coresync} {
  exec env DATABASE=$local_dir/trimmed.odb MODE=$mode CORNER=slow PINS=$local_dir/pins_$mode.txt \
    openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/arrivals.tcl \
    > $local_dir/pins_$mode.log 2>@1
  lappend pin_files $mode $local_dir/pins_$mode.txt
}
top_tree::one_corner $pin_files
lassign [top_tree::trim [dict get $local_trees slow]] aim_core aim_port
top_tree::remove_local
top_tree::record $aim_core $aim_port $local_trees
foreach inst $held { $inst setPlacementStatus PLACED }
top_tree::lock
# Legalizing the trims can move a tap, so the rule is applied once more
top_tree::attach
top_tree::check_attach
check_placement -verbose

# ==========================================================================
# Power grid and dont-touch
# ==========================================================================

foreach obs $lifted_made { odb::dbObstruction_destroy $obs }
source $::env(FLOW_DIR)/pdn.tcl
add_lifted_obs

# Islands
# Each partition whose master declares islands gets them at its mirrored
# place, as rows with their own taps and a region that the planner reads.
# They come after the grid, so that their rows take the master's rails.
set island_list [add_islands $blocks_flow $arrangement]
global_connect
check_legal

# Dont-touch
# Flags go on after the grid, since global_connect skips dont-touch cells.
# Reset trees and the clock muxes only. Clock nets stay free, because stage
# flops connect to them and the clock tree moves their sinks.
set reset_nets {}
foreach root {core_rst_n port_rst_n} {
  set front [list [$block findNet $root]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend reset_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend front [$pin getNet] }
      }
    }
  }
}
foreach net $reset_nets { set_dont_touch [get_nets $net] }
set_dont_touch [get_cells u_pclk_mux_*]

# Fixed cells
# Taps, clock muxes and reset buffers are fixed. Port buffers stay placed,
# because timing repair may size them and the legalizer must then move them.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set fixed [expr {$master eq "TAPCELL_ASAP7_75t_R" || [string match u_pclk_mux_* [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $reset_nets} { set fixed 1 }
  }
  if {$fixed} { $inst setPlacementStatus FIRM }
}

# ==========================================================================
# Results
# ==========================================================================

write_db      $out/start.odb
write_def     $out/start.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/start.v

# Figures
set taps 0
set other_area 0.0
set other_cells 0
array set clock_cells {ctree 0 ptree 0 ctap 0 ptap 0 cdrv 0 pdrv 0 ctrim 0}
set clock_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq "TAPCELL_ASAP7_75t_R"} { incr taps; continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr other_cells
  set other_area [expr {$other_area + $area}]
  if {[regexp {^u_(ctree|ptree|ctap|ptap|cdrv|pdrv|ctrim)_} [$inst getName] -> kind]} {
    incr clock_cells($kind)
    set clock_area [expr {$clock_area + $area}]
  }
}
set figures [open $out/start.txt w]
puts $figures [format "%-24s %s" arrangement $arrangement]
puts $figures [format "%-24s %.3f x %.3f" die_um $die_w $die_h]
puts $figures [format "%-24s %.1f" partition_area_um2 $partition_area]
puts $figures [format "%-24s %.1f" partition_fill_pct [expr {100 * $fill}]]
foreach key [lsort [array names channel]] {
  puts $figures [format "%-24s %.3f" channel_${key}_um $channel($key)]
}

# Channels as placed, narrowest of both halves
proc edges {inst} {
  set box [[$::block findInst $inst] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
lassign [edges u_sched] sx0 sy0 sx1 sy1
set core [$block getCoreArea]
set placed(edge)        1e9
set placed(parser_bank) 1e9
set placed(bank_sched)  1e9
set placed(north_south) 1e9
foreach parser $parsers bank $banks {
  if {$parser ne ""} {
    lassign [edges $parser] px0 py0 px1 py1
    set placed(edge) [expr {min($placed(edge), $px0 - [um [$core xMin]], [um [$core xMax]] - $px1)}]
  }
  if {$bank ne ""} {
    lassign [edges $bank] bx0 by0 bx1 by1
    set placed(bank_sched)  [expr {min($placed(bank_sched), $bx1 < $sx0 ? $sx0 - $bx1 : $bx0 - $sx1)}]
    set placed(north_south) [expr {min($placed(north_south), $by0 - [um [$core yMin]], [um [$core yMax]] - $by1)}]
  }
  if {$parser ne "" && $bank ne ""} {
    set placed(parser_bank) [expr {min($placed(parser_bank), $bx1 < $px0 ? $px0 - $bx1 : $bx0 - $px1)}]
  }
}
foreach key [lsort [array names placed]] {
  puts $figures [format "%-24s %.3f" placed_${key}_um $placed($key)]
}
foreach inst [concat $parsers $banks u_sched] {
  set i [$block findInst $inst]
  set box [$i getBBox]
  puts $figures [format "%-24s %-3s %9.3f %9.3f %9.3f %9.3f" $inst [$i getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $figures [format "%-24s %d" port_buffers [llength $port_buffers]]
puts $figures [format "%-24s %d" reset_nets [llength $reset_nets]]
puts $figures [format "%-24s %d" top_cells $other_cells]
puts $figures [format "%-24s %.2f" top_cell_area_um2 $other_area]
puts $figures [format "%-24s %d" taps $taps]
puts $figures [format "%-24s %d" rows [llength [$block getRows]]]
puts $figures [format "%-24s %d" islands [llength $island_list]]
foreach item $island_list {
  lassign $item inst name x0 y0 x1 y1
  puts $figures [format "%-24s %-12s %9.3f %9.3f %9.3f %9.3f" island_$name $inst [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Clock distribution
puts $figures [format "%-24s %.1f" core_aim_slow_ps $aim_core]
puts $figures [format "%-24s %.1f" port_aim_slow_ps $aim_port]
puts $figures [format "%-24s %.1f %.1f" trunk_end_um {*}$top_tree::trunk_end]
puts $figures [format "%-24s %.1f (aim %.0f)" tap_reach_um [top_tree::reach] $top_tree::tap_reach_um]
foreach kind {ctree ptree ctap ptap cdrv pdrv ctrim} {
  puts $figures [format "%-24s %d" clock_${kind}_cells $clock_cells($kind)]
}
puts $figures [format "%-24s %.2f" clock_cell_area_um2 $clock_area]
puts $figures [format "%-24s %d" io_registers_attached $attached]
foreach corner {slow fast} {
  puts $figures [format "%-24s %s" local_tree_${corner}_ps [dict get $local_trees $corner]]
  puts $figures [format "%-24s %s" tap_load_${corner}_ps [dict get $load_shift $corner]]
}
close $figures
