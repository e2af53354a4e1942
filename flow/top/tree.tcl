# ==========================================================================
# tree.tcl
# Top clock distribution, leaf trims and nearest-tap rule
# ==========================================================================

namespace eval top_tree {
  variable buffer_cell  BUFx12f_ASAP7_75t_SL
  variable driver_cell  BUFx12f_ASAP7_75t_SL
  variable proxy_cell   DFFHQNx1_ASAP7_75t_R
  variable span_um      70.0
  variable tap_pitch_um 60.0
  # Every row tile within this of a core tap: half the tap pitch and half
  # the row width of a 20 um channel
  variable tap_reach_um 38.0
  variable tile_um      5.0
  # Trim tolerance behind flops, and at partitions and empty taps
  variable tolerance_ps 2.0
  variable loose_ps     5.0
  # Channel taps are trimmed for this many sinks under them
  variable local_sinks  64
  # Delay left to each leaf when trims move up to a branch
  variable reserve_ps   30.0
  # Leaf drivers and their delay over BUFx12f's at the slow corner (ps).
  # The SLVT figures are the RVT ones measured in the flow, scaled by the
  # ratio of the two flavours that cell_delays.tcl gives.
  variable driver_cells {
    BUFx12f_ASAP7_75t_SL  0.0
    BUFx6f_ASAP7_75t_SL   0.9
    BUFx16f_ASAP7_75t_SL  3.3
    BUFx10_ASAP7_75t_SL   5.0
    BUFx8_ASAP7_75t_SL    7.7
    BUFx4_ASAP7_75t_SL   10.4
  }
  # Mode of the last case analysis on clk_sel
  variable current_mode func
  # Trim cells and their delay in a chain at the slow corner (ps), scaled
  # in the same way
  variable trim_cells {
    BUFx12f_ASAP7_75t_SL 17.0
    BUFx3_ASAP7_75t_SL   17.8
    BUFx2_ASAP7_75t_SL   19.3
    BUFx8_ASAP7_75t_SL   24.6
    BUFx4_ASAP7_75t_SL   25.8
  }
}

# ==========================================================================
# Views and timing
# ==========================================================================

# Insertion of a block's clock pin: the mean clock arrival of the master's
# interface registers at one corner (flow/top/interface.tcl), the registers
# that the top's paths meet. The view's max_clock_tree_path is the latest
# register of all, which in the bank is 133 ps later than that mean.
proc top_tree::insertion {master pin {corner slow}} {
  set path [block_view $master ${master}_${corner}_interface.tsv]
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $lines 0 0] ne "master" || [lindex $lines 0 3] ne "insertion_ps"} {
    error "top tree: $path has the header '[lindex $lines 0]'"
  }
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] name row_pin row_corner insertion
    if {$name eq $master && $row_pin eq $pin && $row_corner eq $corner} {
      if {![string is double -strict $insertion]} {
        error "top tree: $path gives $master/$pin the insertion '$insertion'"
      }
      return $insertion
    }
  }
  error "top tree: $path gives no insertion of $master/$pin at $corner"
}

# Late rising clock arrival at a pin (ps), of one corner or of the only one
proc top_tree::arrival {name {corner ""}} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "top tree: no pin $name" }
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock prop)*" $tag]} { continue }
    if {$corner ne "" && [lindex $tag 1] ne $corner} { continue }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  if {$found eq ""} { error "top tree: no propagated clock reaches $name" }
  return $found
}

# Mode of the case analysis on clk_sel
proc top_tree::set_mode {mode} {
  variable current_mode $mode
  set_case_analysis [expr {$mode eq "coresync" ? 1 : 0}] [get_ports clk_sel]
}

# Slow arrival at a pin behind a leaf, as a session with the slow corner
# alone times it (top_tree::one_corner)
proc top_tree::leaf_arrival {name} {
  variable current_mode
  variable offset
  set time [top_tree::arrival $name slow]
  if {[info exists offset($current_mode,$name)]} { set time [expr {$time + $offset($current_mode,$name)}] }
  return $time
}

# Worst clock slew at a pin (ps) over the corners loaded
proc top_tree::slew {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "top tree: no pin $name" }
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Clock wires as extraction sees them
# The routed distribution of the mini start lies on M4 and M5 and came out
# of extraction at 23.5 ohm/um and 0.078 fF/um, against the platform's
# 19.3 ohm/um and 0.172 fF/um for M5, which put every arrival 12 to 46 ps
# late at slow. The distribution is timed with the extracted figures.
proc top_tree::clock_wires {} {
  set_wire_rc -clock -resistance 0.0235 -capacitance 0.078
}

# Placement parasitics with propagated clocks. The flows' clock wire
# setting (setup.tcl) is put back afterwards, so that the stock builder
# sizes the local trees as it will in the flows.
proc top_tree::timing {} {
  set_propagated_clock [all_clocks]
  top_tree::clock_wires
  estimate_parasitics -placement
  sta::find_timing
  set_wire_rc -clock -layer M5
}

# Local tree delay at a sink count, interpolated between measured pairs
proc top_tree::local {pairs sinks} {
  if {[llength $pairs] == 0} { error "top tree: no local tree delays" }
  lassign [lindex $pairs 0] low_count low_delay
  if {$sinks <= $low_count} { return $low_delay }
  foreach pair [lrange $pairs 1 end] {
    lassign $pair count delay
    if {$sinks <= $count} {
      return [expr {$low_delay + ($delay - $low_delay) * ($sinks - $low_count) / double($count - $low_count)}]
    }
    set low_count $count
    set low_delay $delay
  }
  return $low_delay
}

# ==========================================================================
# Placement grid
# ==========================================================================

# Tiles of tile_um whose centre lies in a row are free. Paths run over free
# tiles and cross partitions only where that saves three times the length.
proc top_tree::grid {} {
  variable tile_um
  variable free
  variable bands
  variable free_tiles
  variable nx
  variable ny
  variable dbu
  array unset free
  array unset bands
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tile [expr {round($tile_um * $dbu)}]
  set nx [expr {int(ceil([$die xMax] / double($tile)))}]
  set ny [expr {int(ceil([$die yMax] / double($tile)))}]
  set free_tiles {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set j [expr {$y0 / $tile}]
    lappend bands($j) [list $y0 $x0 $x1 [[$row getSite] getWidth]]
    set centre_y [expr {$j * $tile + $tile / 2}]
    if {$centre_y < $y0 || $centre_y >= $y1} { continue }
    for {set i [expr {$x0 / $tile}]} {$i * $tile + $tile / 2 <= $x1} {incr i} {
      if {$i * $tile + $tile / 2 < $x0} { continue }
      if {![info exists free($i,$j)]} { lappend free_tiles [list $i $j] }
      set free($i,$j) 1
    }
  }
  if {[llength $free_tiles] == 0} { error "top tree: no row to place the distribution in" }
}

proc top_tree::tile_of {x y} {
  variable tile_um
  list [expr {int(floor($x / $tile_um))}] [expr {int(floor($y / $tile_um))}]
}

proc top_tree::tile_centre {i j} {
  variable tile_um
  list [expr {($i + 0.5) * $tile_um}] [expr {($j + 0.5) * $tile_um}]
}

# Centre of the free tile nearest a point (um)
proc top_tree::nearest_free {x y} {
  variable free_tiles
  set index [top_tree::nearest $free_tiles {*}[top_tree::tile_of $x $y]]
  top_tree::tile_centre {*}[lindex $free_tiles $index]
}

# Legal origin (dbu) nearest a point (um) for a cell of width w (dbu)
proc top_tree::site {x y width} {
  variable bands
  variable dbu
  variable tile_um
  set tile [expr {round($tile_um * $dbu)}]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set band [expr {$py / $tile}]
  set best ""
  for {set reach 0} {$reach < 400} {incr reach} {
    foreach b [lsort -unique [list [expr {$band - $reach}] [expr {$band + $reach}]]] {
      if {![info exists bands($b)]} { continue }
      foreach row $bands($b) {
        lassign $row y0 x0 x1 pitch
        if {$x1 - $x0 < $width} { continue }
        set sx [expr {min(max($px, $x0), $x1 - $width)}]
        set sx [expr {$x0 + (($sx - $x0) / $pitch) * $pitch}]
        set distance [expr {abs($sx - $px) + abs($y0 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $sx $y0]
          set best_distance $distance
        }
      }
    }
    if {$best ne "" && $best_distance < ($reach - 1) * $tile} { break }
  }
  if {$best eq ""} { error "top tree: no row near $x $y" }
  return $best
}

# Shortest paths over the tiles from one tile (Dial's buckets), as far as
# the tile "to" or over the whole die. Fills previous(tile) in the caller.
proc top_tree::search {from previous_name {to ""}} {
  variable free
  variable nx
  variable ny
  upvar $previous_name previous
  array set distance [list $from 0]
  set buckets(0) [list $from]
  set d 0
  set last 0
  while {$d <= $last} {
    if {[info exists buckets($d)]} {
      foreach key $buckets($d) {
        if {$distance($key) != $d} { continue }
        if {$key eq $to} { return }
        lassign [split $key ,] i j
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
          set ni [expr {$i + $di}]
          set nj [expr {$j + $dj}]
          if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} { continue }
          set next $ni,$nj
          set nd [expr {$d + ([info exists free($next)] ? 1 : 3)}]
          if {![info exists distance($next)] || $nd < $distance($next)} {
            set distance($next) $nd
            set previous($next) $key
            lappend buckets($nd) $next
            if {$nd > $last} { set last $nd }
          }
        }
      }
      unset buckets($d)
    }
    incr d
  }
}

# Tiles of the shortest path from a to b
proc top_tree::path {a b} {
  set from [join [top_tree::tile_of {*}$a] ,]
  set to   [join [top_tree::tile_of {*}$b] ,]
  array set previous {}
  top_tree::search $from previous $to
  set tiles [list [split $to ,]]
  set key $to
  while {$key ne $from} {
    if {![info exists previous($key)]} { error "top tree: no path from $a to $b" }
    set key $previous($key)
    lappend tiles [split $key ,]
  }
  return [lreverse $tiles]
}

# ==========================================================================
# Cells and nets
# ==========================================================================

proc top_tree::cell {master name x y} {
  set block [ord::get_db_block]
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "top tree: no master $master" }
  if {[$block findInst $name] ne "NULL"} { error "top tree: $name exists already" }
  set inst [odb::dbInst_create $block $found $name]
  lassign [top_tree::site $x $y [$found getWidth]] sx sy
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_tree::net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "top tree: net $name exists already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc top_tree::buffer {prefix input point} {
  variable buffer_cell
  variable serial
  set name ${prefix}_[incr serial($prefix)]
  set inst [top_tree::cell $buffer_cell u_$name {*}$point]
  set output [top_tree::net $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffered wire from point a to point b, driven from a net at a. The first
# buffer sits first_um along the path (0 gives a head buffer at a), and
# one more wherever the path has run span_um since the last, at the last
# free tile passed. Returns the net that reaches b.
proc top_tree::edge {prefix input a b {first_um 0}} {
  variable span_um
  variable tile_um
  variable free
  set tiles [top_tree::path $a $b]
  set limit [expr {int($span_um / $tile_um)}]
  set net $input
  if {$first_um == 0} {
    set net [top_tree::buffer $prefix $net $a]
    set placed 0
  } else {
    set placed [expr {int($first_um / $tile_um) - $limit}]
  }
  set passed 0
  for {set k 1} {$k < [llength $tiles] - 1} {incr k} {
    lassign [lindex $tiles $k] i j
    if {[info exists free($i,$j)]} { set passed $k }
    if {$k - $placed >= $limit} {
      set at [expr {$passed > $placed ? $passed : $k}]
      set net [top_tree::buffer $prefix $net [top_tree::tile_centre {*}[lindex $tiles $at]]]
      set placed $at
    }
  }
  return $net
}

# ==========================================================================
# Leaves and trims
# ==========================================================================

# A leaf is a chain of trim cells and a driver at one point. The chain
# takes the net of its edge, and the driver drives the leaf net.
proc top_tree::leaf {name kind point output {master ""}} {
  variable leaves
  variable leaf
  if {$master eq ""} { set master $top_tree::driver_cell }
  lappend leaves $name
  set leaf($name,kind)   $kind
  set leaf($name,point)  $point
  set leaf($name,trims)  {}
  set leaf($name,cells)  {}
  set leaf($name,input)  ""
  set leaf($name,driver) $master
  set driver [top_tree::cell $master $name {*}$point]
  [$driver findITerm Y] connect $output
  return $driver
}

proc top_tree::feed {name input} {
  variable leaf
  set leaf($name,input) $input
  [[[ord::get_db_block] findInst $name] findITerm A] connect $input
}

# Trim chain of a leaf rebuilt from a list of masters
proc top_tree::set_trims {name masters} {
  variable leaf
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  foreach cell $leaf($name,cells) {
    set inst [$block findInst $cell]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  [$driver findITerm A] disconnect
  set net $leaf($name,input)
  set cells {}
  set base [string range $name 2 end]
  foreach master $masters {
    set cell u_ctrim_${base}_[llength $cells]
    set inst [top_tree::cell $master $cell {*}$leaf($name,point)]
    set output [top_tree::net ctrim_${base}_[llength $cells]]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
    lappend cells $cell
  }
  [$driver findITerm A] connect $net
  set leaf($name,trims) $masters
  set leaf($name,cells) $cells
}

# Chain of a leaf: {driver trims}. Branch heads keep their buffer.
proc top_tree::set_chain {name chain} {
  variable leaf
  lassign $chain driver trims
  if {$driver ne $leaf($name,driver)} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $driver]
    set leaf($name,driver) $driver
  }
  if {$trims ne $leaf($name,trims)} { top_tree::set_trims $name $trims }
}

proc top_tree::chain_delay {chain} {
  lassign $chain driver trims
  expr {[dict get $top_tree::driver_cells $driver] + [top_tree::trim_delay $trims]}
}

# Legal sites for the named cells, every other placed cell held, so that
# a new trim does not shift the leaves around it
proc top_tree::legalize {names} {
  if {[llength $names] == 0} { return }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Driver and trims nearest the wanted delay and not tried before, the
# fewest cells among those within half a picosecond
proc top_tree::compose_chain {wanted {tried {}}} {
  variable driver_cells
  set found {}
  dict for {driver extra} $driver_cells {
    foreach trims [top_tree::compose [expr {max(0.0, $wanted - $extra)}] 4] {
      set miss [expr {abs($extra + [top_tree::trim_delay $trims] - $wanted)}]
      lappend found [list [expr {round($miss * 2) / 2.0}] [llength $trims] [list $driver $trims]]
    }
  }
  foreach item [lsort -real -index 0 [lsort -integer -index 1 $found]] {
    if {[lindex $item 2] ni $tried} { return [lindex $item 2] }
  }
  return ""
}

proc top_tree::trim_delay {masters} {
  variable trim_cells
  set total 0.0
  foreach master $masters { set total [expr {$total + [dict get $trim_cells $master]}] }
  return $total
}

# Trim chains nearest the wanted delay, best first: fast and slow cells,
# and at most two of the cells between them
proc top_tree::compose {wanted {count_wanted 1}} {
  variable trim_cells
  set names  [dict keys $trim_cells]
  set fast   [lindex $names 0]
  set slow   [lindex $names end]
  set fast_ps [dict get $trim_cells $fast]
  set slow_ps [dict get $trim_cells $slow]
  set middle [lrange $names 1 end-1]
  set extras [list {{} 0.0}]
  foreach one $middle {
    lappend extras [list [list $one] [dict get $trim_cells $one]]
    foreach two $middle {
      if {[lsearch $middle $two] < [lsearch $middle $one]} { continue }
      lappend extras [list [list $one $two] [expr {[dict get $trim_cells $one] + [dict get $trim_cells $two]}]]
    }
  }
  set found [list [list $wanted 0 {}]]
  set most [expr {int(ceil($wanted / $fast_ps)) + 1}]
  for {set count 1} {$count <= $most} {incr count} {
    foreach extra $extras {
      lassign $extra cells delay
      set rest [expr {$count - [llength $cells]}]
      for {set slow_count 0} {$slow_count <= $rest} {incr slow_count} {
        set miss [expr {abs($delay + $slow_count * $slow_ps + ($rest - $slow_count) * $fast_ps - $wanted)}]
        if {$miss < 15.0} { lappend found [list $miss $count [list $cells $slow_count $rest]] }
      }
    }
  }
  set ranked {}
  foreach item [lsort -real -index 0 [lsort -integer -index 1 $found]] {
    if {[lindex $item 1] == 0} {
      set masters {}
    } else {
      lassign [lindex $item 2] cells slow_count rest
      set masters [lsort [concat $cells [lrepeat $slow_count $slow] [lrepeat [expr {$rest - $slow_count}] $fast]]]
    }
    if {$masters ni $ranked} { lappend ranked $masters }
    if {[llength $ranked] >= $count_wanted} { break }
  }
  if {$count_wanted == 1} { return [lindex $ranked 0] }
  return $ranked
}

# ==========================================================================
# Taps
# ==========================================================================

# I/O registers by pin group and clock: {clock points} for each run of at
# most tap_pitch_um of a group, which gets one tap at its centroid
proc top_tree::register_groups {} {
  variable tap_pitch_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_io_((rx|tx)\d+)_} [$inst getName] -> group]} { continue }
    set clock [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend groups [list $group $clock] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set taps {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    set points [dict get $groups $key]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set span [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
    set count [expr {max(1, int(ceil($span / $tap_pitch_um)))}]
    for {set k 0} {$k < $count} {incr k} {
      set run [lrange $sorted [expr {$k * [llength $sorted] / $count}] \
                              [expr {($k + 1) * [llength $sorted] / $count - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $run {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend taps [lindex $key 1] [list [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]]
    }
  }
  return $taps
}

# Channel taps: farthest-point placement over the row tiles until every
# tile lies within tap_reach_um of a core tap, the pin-group taps counted.
# Each tap comes with its mirror about the die's vertical centre line, so
# that mirrored halves get mirrored taps. Returns points in um.
proc top_tree::channel_taps {taken} {
  variable free_tiles
  variable free
  variable tap_reach_um
  set die [[ord::get_db_block] getDieArea]
  set mirror_x [expr {([$die xMax] + [$die xMin]) / double($top_tree::dbu)}]
  set centres [lmap tile $free_tiles {top_tree::tile_centre {*}$tile}]
  set gaps [lrepeat [llength $centres] 1e9]
  set points {}
  set added $taken
  while {1} {
    foreach point $added {
      lassign $point px py
      set k 0
      foreach centre $centres {
        lassign $centre x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < [lindex $gaps $k]} { lset gaps $k $distance }
        incr k
      }
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    if {$widest <= $tap_reach_um} { break }
    set far [lindex $centres [lsearch -exact -real $gaps $widest]]
    set added [list $far]
    lassign $far x y
    set mirror [lsearch -exact $free_tiles [top_tree::tile_of [expr {$mirror_x - $x}] $y]]
    if {$mirror >= 0} {
      set apart [expr {abs([lindex $centres $mirror 0] - $x)}]
      if {[lindex $gaps $mirror] > $tap_reach_um / 2.0 && $apart > $tap_reach_um / 2.0} {
        lappend added [lindex $centres $mirror]
      }
    }
    lappend points {*}$added
  }
  return [lsort -real -index 0 [lsort -real -index 1 $points]]
}

# Largest distance (um) from a row tile's centre to its nearest core tap
proc top_tree::reach {} {
  variable free_tiles
  set points [lmap tap [top_tree::taps core_clk] {lrange $tap 2 3}]
  set widest 0.0
  foreach tile $free_tiles {
    lassign [top_tree::tile_centre {*}$tile] x y
    lassign [lindex $points [top_tree::nearest $points $x $y]] tx ty
    set widest [expr {max($widest, abs($tx - $x) + abs($ty - $y))}]
  }
  return $widest
}

# Tap points of every clock: {clock {point ...}}, core_clk first, pin-group
# taps ahead of channel taps
proc top_tree::tap_points {groups} {
  set points [dict create core_clk {}]
  foreach {clock point} $groups {
    dict lappend points $clock [top_tree::nearest_free {*}$point]
  }
  set channel [top_tree::channel_taps [dict get $points core_clk]]
  dict set points core_clk [concat [dict get $points core_clk] $channel]
  return $points
}

# Free tiles of each tap's area, the points nearest to it: {index points}
proc top_tree::areas {taps} {
  variable free_tiles
  set areas [dict create]
  foreach tile $free_tiles {
    lassign [top_tree::tile_centre {*}$tile] x y
    dict lappend areas [top_tree::nearest $taps $x $y] [list $x $y]
  }
  return $areas
}

# Index of the tap point nearest to (x, y), the first on a tie
proc top_tree::nearest {taps x y} {
  set best ""
  set k 0
  foreach tap $taps {
    lassign $tap tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  return $best
}

# Taps of one clock net in creation order: {instance net x_um y_um}
proc top_tree::taps {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$clock eq "core_clk"} {
    set pattern {^u_ctap_(\d+)$}
  } elseif {[regexp {^pclk_(\d+)$} $clock -> p]} {
    set pattern "^u_ptap_${p}_(\\d+)\$"
  } else {
    error "top tree: $clock is no root clock net"
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> k]} { continue }
    set output [$inst findITerm Y]
    set box [$output getBBox]
    lappend found [list $k [$inst getName] [[$output getNet] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [lmap item [lsort -integer -index 0 $found] {lrange $item 1 end}]
}

# ==========================================================================
# Nearest-tap rule
# ==========================================================================

proc top_tree::root_clocks {} {
  set clocks core_clk
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^pclk_\d+$} [$net getName]]} { lappend clocks [$net getName] }
  }
  return $clocks
}

proc top_tree::flops_on {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $iterm }
  }
  return $flops
}

proc top_tree::origin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Every top-level flop whose clock pin is on a root clock net (core_clk or
# a pclk_<p>) or on one of its taps moves to the tap of that clock whose
# output pin is nearest, by Manhattan distance from the flop's placed
# origin, the first tap in creation order on a tie. Returns the number of
# flops on taps.
proc top_tree::attach {} {
  set block [ord::get_db_block]
  set attached 0
  foreach clock [top_tree::root_clocks] {
    set taps [top_tree::taps $clock]
    set flops [top_tree::flops_on [$block findNet $clock]]
    foreach tap $taps {
      lappend flops {*}[top_tree::flops_on [$block findNet [lindex $tap 1]]]
    }
    if {[llength $flops] == 0} { continue }
    if {[llength $taps] == 0} { error "top tree: $clock has flops but no tap" }
    set points [lmap tap $taps {lrange $tap 2 3}]
    foreach iterm $flops {
      set net [$block findNet [lindex $taps [top_tree::nearest $points {*}[top_tree::origin $iterm]] 1]]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr attached
    }
  }
  return $attached
}

# Every flop on a tap net sits nearest to that tap among its clock's taps
proc top_tree::check_attach {} {
  set block [ord::get_db_block]
  set wrong {}
  foreach clock [top_tree::root_clocks] {
    set taps [top_tree::taps $clock]
    set points [lmap tap $taps {lrange $tap 2 3}]
    foreach tap $taps {
      lassign $tap name net
      foreach iterm [top_tree::flops_on [$block findNet $net]] {
        set nearest [lindex $taps [top_tree::nearest $points {*}[top_tree::origin $iterm]] 0]
        if {$nearest ne $name} { lappend wrong "[[$iterm getInst] getName] on $name, nearest $nearest" }
      }
    }
    if {[llength [top_tree::flops_on [$block findNet $clock]]]} {
      lappend wrong "flops left on $clock"
    }
  }
  if {[llength $wrong]} {
    error "top tree: [llength $wrong] flops off their nearest tap: [lrange $wrong 0 4]"
  }
}

# Whether an instance belongs to the distribution
proc top_tree::member {name} {
  regexp {^u_(ctree|ptree|ctap|ptap|cdrv|pdrv|ctrim)_} $name
}

# ==========================================================================
# Build
# ==========================================================================

# Point just outside a partition pin, or at a cell pin
proc top_tree::outside {iterm} {
  set dbu $top_tree::dbu
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set gaps [list [expr {$x - [$outline xMin] / $dbu}] W [expr {[$outline xMax] / $dbu - $x}] E \
                   [expr {$y - [$outline yMin] / $dbu}] S [expr {[$outline yMax] / $dbu - $y}] N]
    switch [lindex [lsort -real -stride 2 -index 0 $gaps] 1] {
      W { set x [expr {[$outline xMin] / $dbu - 3.0}] }
      E { set x [expr {[$outline xMax] / $dbu + 3.0}] }
      S { set y [expr {[$outline yMin] / $dbu - 3.0}] }
      N { set y [expr {[$outline yMax] / $dbu + 3.0}] }
    }
  }
  top_tree::nearest_free $x $y
}

proc top_tree::port_point {bterm} {
  set dbu $top_tree::dbu
  set box [$bterm getBBox]
  top_tree::nearest_free [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Tree over leaves {name point} from a net at a root point, along the
# shortest paths from the root, so that every leaf gets its earliest
# arrival and leaves in one direction share their way. A branch starts
# with a buffer of its own, a branch head that can take trims for all
# leaves behind it, and a run of span_um gets a repeater.
proc top_tree::spread {prefix input root items} {
  set start [join [top_tree::tile_of {*}$root] ,]
  array set previous {}
  top_tree::search $start previous
  array set children {}
  array set ends {}
  array set weight {}
  foreach item $items {
    lassign $item name point
    set key [join [top_tree::tile_of {*}$point] ,]
    lappend ends($key) $name
    incr weight($key)
    while {$key ne $start} {
      set up $previous($key)
      if {![info exists children($up)] || $key ni $children($up)} { lappend children($up) $key }
      incr weight($up)
      set key $up
    }
  }
  top_tree::grow $prefix $input $start -1 children ends weight
}

# One tile of the tree. The branch with the most leaves goes on with the
# net it came on, and every other branch gets a head.
proc top_tree::grow {prefix net key run children_name ends_name weight_name} {
  variable free
  variable span_um
  variable tile_um
  upvar $children_name children $ends_name ends $weight_name weight
  set point [top_tree::tile_centre {*}[split $key ,]]
  if {[info exists ends($key)]} {
    foreach name $ends($key) { top_tree::feed $name $net }
  }
  if {![info exists children($key)]} { return }
  set below [lsort -command [list top_tree::by_weight [array get weight]] $children($key)]
  if {$run < 0} {
    set main ""
    set side $below
  } else {
    set main [lindex $below 0]
    set side [lrange $below 1 end]
  }
  foreach child $side {
    top_tree::grow $prefix [top_tree::head $prefix $net $point] $child 1 children ends weight
  }
  if {$main eq ""} { return }
  if {$run * $tile_um >= $span_um && [info exists free($key)]} {
    set net [top_tree::buffer $prefix $net $point]
    set run 0
  }
  top_tree::grow $prefix $net $main [expr {$run + 1}] children ends weight
}

proc top_tree::by_weight {weights a b} {
  set order [expr {[dict get $weights $b] - [dict get $weights $a]}]
  if {$order != 0} { return $order }
  string compare $a $b
}

# A branch head: a buffer that can take trims in front of it
proc top_tree::head {prefix input point} {
  variable serial
  set name u_${prefix}_[incr serial($prefix)]
  set output [top_tree::net [string range $name 2 end]]
  top_tree::leaf $name branch $point $output $top_tree::buffer_cell
  top_tree::feed $name $input
  return $output
}

# Trunk end: the free tile on a shortest path from the pin to the farthest
# leaves that lies farthest from the pin, so that the common path is as
# long as the floorplan allows.
proc top_tree::centre {pin points} {
  variable free_tiles
  lassign $pin px py
  set reach 0.0
  foreach point $points {
    lassign $point x y
    set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
  }
  set best ""
  foreach tile $free_tiles {
    lassign [top_tree::tile_centre {*}$tile] x y
    set trunk [expr {abs($x - $px) + abs($y - $py)}]
    set farthest 0.0
    foreach point $points {
      lassign $point lx ly
      set farthest [expr {max($farthest, abs($x - $lx) + abs($y - $ly))}]
    }
    set score [expr {($trunk + $farthest - $reach) * 4.0 - $trunk}]
    if {$best eq "" || $score < $best_score} {
      set best [list $x $y]
      set best_score $score
    }
  }
  return $best
}

# The distribution of every clock. groups: {clock point} of the I/O
# register runs (top_tree::register_groups).
proc top_tree::build {groups} {
  variable leaves {}
  variable leaf
  variable serial
  variable span_um
  array unset leaf
  array unset serial
  set block [ord::get_db_block]
  top_tree::grid
  set points [top_tree::tap_points $groups]

  # --------------------------------------------------------------------
  # Core clock
  # --------------------------------------------------------------------

  # Partition pins and mux inputs, each behind a driver of its own
  set core [$block findNet core_clk]
  set items {}
  foreach iterm [$core getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set kind partition
    } elseif {[string match u_pclk_mux_* $name]} {
      set kind mux
    } else {
      continue
    }
    set point [top_tree::outside $iterm]
    set output [top_tree::net cdrv_$name]
    $iterm disconnect
    $iterm connect $output
    top_tree::leaf u_cdrv_$name $kind $point $output
    lappend items [list u_cdrv_$name $point]
  }

  # Taps of the pin groups, then of the channels
  set k 0
  foreach point [dict get $points core_clk] {
    top_tree::leaf u_ctap_$k tap $point [top_tree::net ctap_$k]
    lappend items [list u_ctap_$k $point]
    incr k
  }

  # Trunk from the pin to its end, and the tree from there
  set pin [top_tree::port_point [$block findBTerm core_clk]]
  set centre [top_tree::centre $pin [lmap item $items {lindex $item 1}]]
  variable trunk_end $centre
  variable trunk [top_tree::edge ctree $core $pin $centre]
  top_tree::spread ctree $trunk $centre $items

  # --------------------------------------------------------------------
  # Port clock to the mux inputs
  # --------------------------------------------------------------------

  set port [$block findNet port_clk]
  set items {}
  foreach iterm [$port getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match u_pclk_mux_* $name]} { continue }
    set point [top_tree::outside $iterm]
    set output [top_tree::net pdrv_$name]
    $iterm disconnect
    $iterm connect $output
    top_tree::leaf u_pdrv_$name port $point $output
    lappend items [list u_pdrv_$name $point]
  }
  if {[llength $items]} {
    top_tree::spread ptree $port [top_tree::port_point [$block findBTerm port_clk]] $items
  }

  # --------------------------------------------------------------------
  # Mux outputs: the parser's port side and the taps of its pin group
  # --------------------------------------------------------------------

  # A mux drives one buffer beside it, which spares its weak output the
  # wire to the taps.
  foreach net [top_tree::root_clocks] {
    if {![regexp {^pclk_(\d+)$} $net -> p]} { continue }
    set root [$block findNet $net]
    set at ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} { set at [top_tree::outside $iterm] }
    }
    set net [top_tree::buffer ptree $root $at]
    variable mux_head
    set mux_head(pclk_$p) $net
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} { continue }
      set name [$inst getName]
      set output [top_tree::net pdrv_$name]
      $iterm disconnect
      $iterm connect $output
      top_tree::leaf u_pdrv_$name portpin [top_tree::outside $iterm] $output
      top_tree::feed u_pdrv_$name $net
    }
    set k 0
    foreach point [expr {[dict exists $points pclk_$p] ? [dict get $points pclk_$p] : {}}] {
      top_tree::leaf u_ptap_${p}_$k ptap $point [top_tree::net ptap_${p}_$k]
      top_tree::feed u_ptap_${p}_$k [top_tree::edge ptree $net $at $point $span_um]
      incr k
    }
  }
}

# ==========================================================================
# Trims
# ==========================================================================

# Registers behind a leaf at the slow corner: a partition's pin arrival and
# insertion, the mean arrival of a tap's flops behind their local tree
# (top_tree::add_local), or an empty tap's output arrival and the local
# tree of local_sinks. A mux input (mode coresync for its core input, func
# for its port input) stands for the I/O registers of its parser's taps,
# or for the parser's port side where it has none.
proc top_tree::registers {name pairs} {
  variable leaf
  set block [ord::get_db_block]
  switch $leaf($name,kind) {
    partition - portpin {
      set driver [$block findInst $name]
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set pin [[$iterm getMTerm] getName]
          return [expr {[top_tree::leaf_arrival [$inst getName]/$pin] + \
                        [top_tree::insertion [[$inst getMaster] getName] $pin]}]
        }
      }
      error "top tree: $name drives no partition pin"
    }
    tap - ptap {
      variable local_flops
      if {[info exists local_flops($name)]} {
        set values [lmap flop $local_flops($name) {top_tree::leaf_arrival $flop/CLK}]
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      }
      return [expr {[top_tree::leaf_arrival $name/Y] + [top_tree::local $pairs $top_tree::local_sinks]}]
    }
    mux - port {
      regexp {(\d+)$} $name -> p
      set values {}
      foreach tap [top_tree::taps pclk_$p] {
        lappend values [top_tree::registers [lindex $tap 0] $pairs]
      }
      if {[llength $values]} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      }
      return [top_tree::registers u_pdrv_u_parser_$p $pairs]
    }
  }
  error "top tree: $name is no trimmed leaf"
}

# Rounds of trimming until no chain changes. aims: {leaf mode aim}. Each
# round times both modes, then moves every chain by what its registers
# miss, to a chain not tried before. A leaf that has tried eight goes back
# to the best one seen, which ends the swings between neighbours. The
# leaves still off their aims then get rounds of their own, with their
# neighbours settled. Returns {leaf miss} of those still off.
proc top_tree::settle {label aims pairs} {
  set missed [top_tree::rounds $label $aims $pairs]
  if {[dict size $missed]} {
    set again {}
    foreach {name mode aim} $aims {
      if {[dict exists $missed $name]} { lappend again $name $mode $aim }
    }
    set missed [top_tree::rounds $label $again $pairs]
  }
  dict for {name miss} $missed {
    puts [format "top tree: %s misses its aim by %.1f ps (%s, %d trims)" $name $miss \
            $top_tree::leaf($name,driver) [llength $top_tree::leaf($name,trims)]]
  }
  return $missed
}

proc top_tree::rounds {label aims pairs} {
  variable leaf
  for {set k 0} {$k < 12} {incr k} {
    set changes {}
    set worst 0.0
    set missed [dict create]
    foreach mode {func coresync} {
      set mine {}
      foreach {name leaf_mode aim} $aims {
        if {$leaf_mode eq $mode} { lappend mine $name $aim }
      }
      if {[llength $mine] == 0} { continue }
      top_tree::set_mode $mode
      top_tree::timing
      foreach {name aim} $mine {
        set miss [expr {$aim - [top_tree::registers $name $pairs]}]
        if {abs($miss) > abs($worst)} { set worst $miss }
        set chain [list $leaf($name,driver) $leaf($name,trims)]
        if {$k == 0 || abs($miss) < [lindex $leaf($name,best) 0]} {
          set leaf($name,best) [list [expr {abs($miss)}] $chain]
        }
        if {$k == 0} { set leaf($name,tried) [list $chain] }
        if {abs($miss) <= [top_tree::tolerance $name]} { continue }
        dict set missed $name $miss
        set wanted [expr {[top_tree::chain_delay $chain] + $miss}]
        set next [top_tree::compose_chain [expr {max(0.0, $wanted)}] $leaf($name,tried)]
        if {$next eq "" || [llength $leaf($name,tried)] > 7} { set next [lindex $leaf($name,best) 1] }
        if {$next ne $chain} {
          lappend changes $name $next
          lappend leaf($name,tried) $next
        }
      }
    }
    puts [format "top tree: %-5s round %d, worst miss %6.1f ps, %d chains changed" \
            $label $k $worst [expr {[llength $changes] / 2}]]
    if {[llength $changes] == 0} { break }
    set moved {}
    foreach {name chain} $changes {
      top_tree::set_chain $name $chain
      lappend moved $name {*}$leaf($name,cells)
    }
    top_tree::legalize $moved
  }
  top_tree::set_mode func
  return $missed
}

# Aims and trims of every leaf. pairs: local tree {sinks ps} at the slow
# corner. Returns {P Q}: the core aim and the common port-clock aim.
proc top_tree::trim {pairs} {
  variable leaves
  variable leaf

  # Behind each mux, the parser's port side and the I/O registers of its
  # taps meet the later of the two
  top_tree::set_mode func
  top_tree::timing
  array set local_aim {}
  foreach name $leaves {
    if {![regexp {^u_(ptap_|pdrv_u_parser_)(\d+)} $name -> kind p]} { continue }
    set value [top_tree::registers $name $pairs]
    if {![info exists local_aim($p)] || $value > $local_aim($p)} { set local_aim($p) $value }
  }
  set aims {}
  foreach name $leaves {
    if {[regexp {^u_(ptap_|pdrv_u_parser_)(\d+)} $name -> kind p]} { lappend aims $name func $local_aim($p) }
  }
  top_tree::settle pclk $aims $pairs

  # Core aim: the latest leaf with no trim
  set needs [top_tree::natural {func {partition tap} coresync mux} $pairs]
  set aim_core [tcl::mathfunc::max {*}[dict values $needs]]
  dict for {name value} $needs { dict set needs $name [expr {$aim_core - $value}] }
  puts [format "top tree: core aim %.1f ps, %d trim cells moved up to branches" \
          $aim_core [top_tree::hoist $needs]]
  set aims {}
  foreach name $leaves {
    switch $leaf($name,kind) {
      partition - tap { lappend aims $name func $aim_core }
      mux             { lappend aims $name coresync $aim_core }
    }
  }
  top_tree::settle core $aims $pairs

  # Port-clock aim: the latest parser's port side with no trim
  set needs [top_tree::natural {func port} $pairs]
  set aim_port ""
  if {[dict size $needs]} {
    set aim_port [tcl::mathfunc::max {*}[dict values $needs]]
    dict for {name value} $needs { dict set needs $name [expr {$aim_port - $value}] }
    puts [format "top tree: port-clock aim %.1f ps, %d trim cells moved up to branches" \
            $aim_port [top_tree::hoist $needs]]
    set aims {}
    dict for {name value} $needs { lappend aims $name func $aim_port }
    top_tree::settle port $aims $pairs
  }
  return [list $aim_core $aim_port]
}

# Offsets of the leaves' pins from a session with the slow corner alone.
# With both corners loaded the timer gives a longer wire slew, which put
# the leaves 2 to 12 ps late against a session of one corner, as sign-off
# times them. files: {mode file}, lines {pin ps} written by arrivals.tcl.
proc top_tree::one_corner {files} {
  variable offset
  array unset offset
  foreach {mode file} $files {
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $lines] == 0} { error "top tree: $file holds no arrival" }
    top_tree::set_mode $mode
    top_tree::timing
    set values {}
    foreach line $lines {
      lassign $line pin time
      set offset($mode,$pin) [expr {$time - [top_tree::arrival $pin slow]}]
      lappend values $offset($mode,$pin)
    }
    puts [format "top tree: %s, one corner against two: %+.1f to %+.1f ps over %d pins" $mode \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  top_tree::set_mode func
}

# Trim tolerance of a leaf: tight where flops sit behind it
proc top_tree::tolerance {name} {
  variable leaf
  switch $leaf($name,kind) {
    tap - ptap {
      if {[info exists top_tree::local_flops($name)]} { return $top_tree::tolerance_ps }
    }
    mux - port { return $top_tree::tolerance_ps }
  }
  return $top_tree::loose_ps
}

# Registers of the leaves of some kinds, each in its mode: {leaf ps}
proc top_tree::natural {kinds pairs} {
  variable leaves
  variable leaf
  set found [dict create]
  foreach {mode wanted} $kinds {
    top_tree::set_mode $mode
    top_tree::timing
    foreach name $leaves {
      if {$leaf($name,kind) in $wanted} { dict set found $name [top_tree::registers $name $pairs] }
    }
  }
  top_tree::set_mode func
  return $found
}

# Branch heads above a leaf, from the root down
proc top_tree::ancestors {name} {
  variable leaf
  set found {}
  set net $leaf($name,input)
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq ""} { return $found }
    if {[info exists leaf($driver,kind)]} {
      set found [linsert $found 0 $driver]
      set net $leaf($driver,input)
    } else {
      set net [[[[ord::get_db_block] findInst $driver] findITerm A] getNet]
    }
  }
}

# Trims moved up: each branch head, from the root down, takes what every
# leaf behind it still needs, less reserve_ps, so that leaves nearby share
# their delay. needs: {leaf ps}. Returns the number of cells placed.
proc top_tree::hoist {needs} {
  variable leaf
  variable reserve_ps
  array set under {}
  array set depth {}
  dict for {name need} $needs {
    set chain [top_tree::ancestors $name]
    set level 0
    foreach head $chain {
      lappend under($head) $name
      set depth($head) $level
      set above($head) [lrange $chain 0 $level-1]
      incr level
    }
  }
  array set done {}
  set cells 0
  set moved {}
  foreach head [lsort -command [list top_tree::by_depth [array get depth]] [array names under]] {
    set taken 0.0
    foreach upper $above($head) { set taken [expr {$taken + $done($upper)}] }
    set least ""
    foreach name $under($head) {
      set left [expr {[dict get $needs $name] - $taken}]
      if {$least eq "" || $left < $least} { set least $left }
    }
    set masters [top_tree::compose [expr {max(0.0, $least - $reserve_ps)}]]
    if {[llength $masters]} {
      top_tree::set_trims $head $masters
      lappend moved {*}$leaf($head,cells)
    }
    set done($head) [top_tree::trim_delay $masters]
    incr cells [llength $masters]
  }
  top_tree::legalize $moved
  return $cells
}

proc top_tree::by_depth {depths a b} {
  expr {[dict get $depths $a] - [dict get $depths $b]}
}

# ==========================================================================
# Local trees while trimming
# ==========================================================================

# The taps that carry flops get the stock builder's local trees for the
# time of the trims, so that their flops are timed as the flows will clock
# them. Every pin that the builder moves is noted for top_tree::remove_local.
proc top_tree::add_local {} {
  variable local_flops
  variable local_cells
  variable local_nets
  variable local_moved
  variable local_rules
  array unset local_flops
  set block [ord::get_db_block]

  # Taps with flops
  set tap_nets {}
  foreach clock [top_tree::root_clocks] {
    foreach tap [top_tree::taps $clock] {
      lassign $tap name net
      set flops [top_tree::flops_on [$block findNet $net]]
      if {[llength $flops] == 0} { continue }
      set local_flops($name) [lmap iterm $flops {[$iterm getInst] getName}]
      lappend tap_nets $net
    }
  }
  if {[llength $tap_nets] == 0} { return 0 }

  # Connections and rules before the builder
  set before_cells [dict create]
  set before_pins [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set before_pins [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
  }
  set before_nets [dict create]
  foreach net [$block getNets] { dict set before_nets [$net getName] 1 }
  set local_rules {}
  foreach net $tap_nets { lappend local_rules $net [[$block findNet $net] getNonDefaultRule] }

  build_local_trees $tap_nets

  # What the builder added and moved
  set local_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} { lappend local_cells [$inst getName] }
  }
  set local_nets {}
  foreach net [$block getNets] {
    if {![dict exists $before_nets [$net getName]]} { lappend local_nets [$net getName] }
  }
  set flop_pins [dict create]
  foreach name [array names local_flops] {
    foreach flop $local_flops($name) { dict set flop_pins $flop/CLK 1 }
  }
  set local_moved {}
  dict for {pin net} $before_pins {
    lassign [split $pin /] inst_name mterm
    set iterm [[$block findInst $inst_name] findITerm $mterm]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} { continue }
    if {![dict exists $flop_pins $pin]} { error "top tree: the local trees moved $pin off $net" }
    lappend local_moved $inst_name $mterm $net
  }

  top_tree::legalize $local_cells
  puts [format "top tree: local trees under %d taps, %d cells" [llength $tap_nets] [llength $local_cells]]
  return [llength $tap_nets]
}

# The flops back on their taps, the local trees' cells and nets removed
proc top_tree::remove_local {} {
  variable local_flops
  variable local_cells
  variable local_nets
  variable local_moved
  variable local_rules
  set block [ord::get_db_block]
  if {![info exists local_cells]} { return }
  foreach {inst_name mterm net} $local_moved {
    set iterm [[$block findInst $inst_name] findITerm $mterm]
    $iterm disconnect
    $iterm connect [$block findNet $net]
  }
  foreach name $local_cells { odb::dbInst_destroy [$block findInst $name] }
  foreach name $local_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "top tree: net $name of a local tree still has pins"
    }
    odb::dbNet_destroy $net
  }
  foreach {net rule} $local_rules { [$block findNet $net] setNonDefaultRule $rule }
  unset local_cells local_nets local_moved local_rules
  array unset local_flops
}

# ==========================================================================
# Record
# ==========================================================================

# The distribution as the arrival sessions read it, on the block: for
# each root clock net the pin where its tree first divides, its taps in
# creation order and its aim at the slow corner in each mode, and the
# local tree's delay at each corner.
proc top_tree::record {aim_core aim_port local_trees} {
  set block [ord::get_db_block]
  set clocks [dict create]
  foreach clock [top_tree::root_clocks] {
    if {$clock eq "core_clk"} {
      set net $top_tree::trunk
      set aims [list func $aim_core coresync $aim_core]
    } else {
      set net $top_tree::mux_head($clock)
      set aims [list func $aim_port coresync $aim_core]
    }
    set trunk ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set trunk [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    dict set clocks $clock [dict create trunk $trunk \
      taps [lmap tap [top_tree::taps $clock] {lindex $tap 0}] aims $aims]
  }
  set value [dict create clocks $clocks local_tree $local_trees]
  set property [odb::dbStringProperty_find $block clock_distribution]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block clock_distribution $value
  } else {
    $property setValue $value
  }
}

# Every cell of the distribution, locked in place
proc top_tree::lock {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[top_tree::member [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  return $count
}
