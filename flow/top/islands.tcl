# ==========================================================================
# islands.tcl
# Repeater island rows and their checks at the top
# ==========================================================================

# Islands that blocks_flow/<master>.islands.tcl declares for an
# arrangement, as a list of {name x0 y0 x1 y1} in um; none for a master
# without that file.
proc master_islands {blocks_flow master arrangement} {
  set file $blocks_flow/$master.islands.tcl
  if { ![file exists $file] } {
    return {}
  }
  source $file
  if { ![info exists islands($arrangement)] } {
    error "islands: $file declares nothing for $arrangement"
  }
  return $islands($arrangement)
}

# Every master with a <master>.islands.tcl in the block flow gets its
# islands in each of its instances, mirrored as the instance is. An island
# becomes rows on the top's site grid, in line with the master's rows so
# that the cells take the block's rails, and a region of the same name,
# through which the planner finds it. Every island row gets its own taps.
# Call once the partitions are placed and the top's grid is built, so that
# the island rows take the block's rails and no top rail.
proc add_islands {blocks_flow arrangement {tap_master TAPCELL_ASAP7_75t_R} {tap_distance 25}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDefUnits]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set site_h [$site getHeight]
  set tap [[ord::get_db] findMaster $tap_master]
  if { $tap eq "NULL" } {
    error "islands: no master $tap_master"
  }
  set tap_w [$tap getWidth]
  set tap_pitch [expr {2 * round($tap_distance * $dbu)}]
  set made {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set declared [master_islands $blocks_flow [$master getName] $arrangement]
    if { ![llength $declared] } {
      continue
    }

    # Instance transform
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if { $orient ni {R0 MY MX} } {
      error "islands: [$inst getName] is placed [$inst getOrient], not N, FN or FS"
    }

    foreach island $declared {
      lassign $island name x0 y0 x1 y1
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] mx0 my0 mx1 my1

      # The abstract must leave the island open on every layer
      foreach obstruction [$master getObstructions] {
        if { [$obstruction xMin] < $mx1 && [$obstruction xMax] > $mx0
             && [$obstruction yMin] < $my1 && [$obstruction yMax] > $my0 } {
          error "islands: the abstract of [$master getName] closes $name on [[$obstruction getTechLayer] getName]; harden it again"
        }
      }

      switch $orient {
        R0 {
          set left   [expr {[$box xMin] + $mx0}]
          set right  [expr {[$box xMin] + $mx1}]
          set bottom [expr {[$box yMin] + $my0}]
          set top    [expr {[$box yMin] + $my1}]
        }
        MY {
          set left   [expr {[$box xMax] - $mx1}]
          set right  [expr {[$box xMax] - $mx0}]
          set bottom [expr {[$box yMin] + $my0}]
          set top    [expr {[$box yMin] + $my1}]
        }
        MX {
          set left   [expr {[$box xMin] + $mx0}]
          set right  [expr {[$box xMin] + $mx1}]
          set bottom [expr {[$box yMax] - $my1}]
          set top    [expr {[$box yMax] - $my0}]
        }
      }

      # Rows
      # The block flow makes an island an even number of rows from an R0
      # row, so its lowest row is R0 in every orientation. Its rows must
      # also be rows of the top.
      set rows [expr {($top - $bottom) / $site_h}]
      if { ($bottom - [$core yMin]) % $site_h || ($top - $bottom) % $site_h || $rows % 2 } {
        error "islands: $name of [$inst getName] does not fall on the top's rows; move the instance by whole rows"
      }
      set first [expr {[$core xMin] + (($left - [$core xMin] + $site_w - 1) / $site_w) * $site_w}]
      set sites [expr {($right - $first) / $site_w}]
      set last_tap [expr {$first + (($sites * $site_w - $tap_w) / $site_w) * $site_w}]
      set spans [expr {max(1, ($last_tap - $first + $tap_pitch - 1) / $tap_pitch)}]
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$bottom + $row * $site_h}]
        set row_orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ISLAND_[$inst getName]_${name}_$row $site $first $y $row_orient HORIZONTAL $sites $site_w

        # Taps
        # The block flow takes its own taps out of the island, so each row
        # gets one at both ends, as the top's rows do, and more in between
        # where the row is longer than the checkerboard pitch.
        for {set k 0} {$k <= $spans} {incr k} {
          set x [expr {$first + (($last_tap - $first) * $k / $spans / $site_w) * $site_w}]
          set cell [odb::dbInst_create $block $tap TAP_ISLAND_[$inst getName]_${name}_${row}_$k]
          $cell setOrient $row_orient
          $cell setLocation $x $y
          $cell setPlacementStatus FIRM
        }
      }

      # Region
      set region [odb::dbRegion_create $block island_[$inst getName]_$name]
      odb::dbBox_create $region $left $bottom $right $top
      lappend made [list [$inst getName] $name $left $bottom $right $top]
      puts [format "islands: %-12s %-3s %-6s %9.3f %9.3f %9.3f %9.3f  %d rows of %d sites, %d taps a row" \
        [$inst getName] [$inst getOrient] $name [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] $rows $sites [expr {$spans + 1}]]
    }
  }
  return $made
}

# Technology LEF with the OVERLAP layer
# The platform's copy has the layer commented out, and without it the
# legalizer takes each partition for its bounding box. The copy goes into
# a build folder, never into the checkout.
proc overlap_tech_lef {platform_lef out_dir} {
  set file [open $platform_lef]
  set text [read $file]
  close $file
  if { [regexp -line {^LAYER OVERLAP\s*$} $text] } {
    return $platform_lef
  }
  if { [regsub -all -line {^#(LAYER OVERLAP|  TYPE OVERLAP ;|END OVERLAP)\s*$} $text {\1} text] != 3 } {
    error "islands: $platform_lef has no OVERLAP layer to restore"
  }
  file mkdir $out_dir
  set copy $out_dir/[file tail $platform_lef]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# ==========================================================================
# Placement check
# ==========================================================================

# Categories of a check_placement report, as a dict of category and the
# instances that it names
proc placement_report {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set at [string first {"category"} $text]
  if { $at < 0 } {
    error "islands: $file holds no categories"
  }
  set text [string range $text $at end]
  set starts [regexp -all -indices -inline {"(\w+)": \{\s*"description"} $text]
  set report {}
  foreach {whole name} $starts {next_whole next_name} [lrange $starts 2 end] {
    set end [expr {$next_whole eq "" ? [string length $text] : [lindex $next_whole 0]}]
    set chunk [string range $text [lindex $whole 0] $end]
    set names [lmap {match inst} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} $chunk] {set inst}]
    dict set report [string range $text {*}$name] $names
  }
  return $report
}

# check_placement walks a partition's whole bounding box in its padding
# check, while its overlap check and the legalizer follow the OVERLAP
# footprint. It therefore reports a padding failure (DPL-0011) for every
# partition whose islands hold a cell, taps included. This runs it and
# accepts exactly those, so it can stand in for check_placement -verbose
# in every top step after add_islands. A cell on a partition outside its
# islands still fails, since no row reaches there.
proc check_placement_islands {report} {
  if { ![catch {check_placement -verbose -report_file_name $report} message] } {
    return
  }
  if { [catch {island_boxes} boxes] } {
    error $message
  }
  set owners [lmap item $boxes {lindex $item 1}]
  set found [placement_report $report]
  if { ![dict size $found] } {
    error "$message (no category read from $report)"
  }
  dict for {category names} $found {
    if { ![llength $names] } {
      error "$message ($category names no instance in $report)"
    }
    if { $category ne "Padding_failures" } {
      error "$message ($category, see $report)"
    }
    foreach name $names {
      if { $name ni $owners } {
        error "$message (padding at $name, see $report)"
      }
    }
  }
  puts "islands: padding failures only on partitions with island cells, accepted ($report)"
}

# ==========================================================================
# Island check with test cells
# ==========================================================================

# Islands of the open block as {region instance x0 y0 x1 y1} in dbu
proc island_boxes {} {
  set block [ord::get_db_block]
  set found {}
  foreach region [$block getRegions] {
    if { ![string match island_* [$region getName]] } {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set owner ""
    foreach inst [$block getInsts] {
      set outline [$inst getBBox]
      if { [[$inst getMaster] isBlock] && [$outline xMin] <= [$box xMin] && [$outline xMax] >= [$box xMax]
           && [$outline yMin] <= [$box yMin] && [$outline yMax] >= [$box yMax] } {
        set owner [$inst getName]
      }
    }
    if { $owner eq "" } {
      error "islands: region [$region getName] lies in no partition"
    }
    lappend found [list [$region getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { ![llength $found] } {
    error "islands: the design has no island regions"
  }
  return $found
}

proc inside {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}
}

# Test cells
# Each island gets a stage flop and an inverter on its own rows, between
# buffers in the channels around its partition, as a planned stage would
# be. Every other cell is fixed, and the new ones are legalized. The
# result is a list of {cell island inside x y} after legalization, x and
# y in um.
proc add_test_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set db    [ord::get_db]
  set vdd   [$block findNet VDD]
  set vss   [$block findNet VSS]
  if { $vdd eq "NULL" || $vss eq "NULL" } {
    error "islands: no VDD or VSS net"
  }

  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && ![$inst isFixed] } {
      $inst setPlacementStatus FIRM
    }
  }

  set cells {}
  set index 0
  foreach item [island_boxes] {
    lassign $item region owner x0 y0 x1 y1
    set outline [[$block findInst $owner] getBBox]

    # Island rows, lowest first
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [inside [list $x0 $y0 $x1 $y1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        lappend rows [list [$box yMin] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    if { [llength $rows] < 2 } {
      error "islands: $region has [llength $rows] rows"
    }

    # Channel points
    # The data comes from the west channel and the load sits in the east
    # one, so that both nets cross the partition above its own layers and
    # drop into the island, as a bus bit would. The clock comes from the
    # nearest channel.
    set margin [expr {round(3.0 * $dbu)}]
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set gaps [list [list [expr {$x0 - [$outline xMin]}] west] [list [expr {[$outline xMax] - $x1}] east] \
                   [list [expr {$y0 - [$outline yMin]}] south] [list [expr {[$outline yMax] - $y1}] north]]
    set points [dict create \
      west  [list [expr {[$outline xMin] - $margin}] $middle_y] \
      east  [list [expr {[$outline xMax] + $margin}] $middle_y] \
      south [list $middle_x [expr {[$outline yMin] - $margin}]] \
      north [list $middle_x [expr {[$outline yMax] + $margin}]]]
    set channel [dict create data [dict get $points west] load [dict get $points east] \
      clock [dict get $points [lindex [lsort -integer -index 0 $gaps] 0 1]]]

    # Cells
    set name island_test_$index
    set members {}
    foreach {role master_name row_index} {flop DFFHQNx1_ASAP7_75t_R 0 inverter INVx1_ASAP7_75t_R 1} {
      set row  [lindex $rows $row_index 1]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set cell [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
      $cell setOrient [$row getOrient]
      $cell setLocation [expr {$origin + (($middle_x - $origin) / $site) * $site}] [lindex $rows $row_index 0]
      $cell setPlacementStatus PLACED
      dict set members $role $cell
    }
    foreach role {data clock load} {
      set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${name}_$role]
      $cell setLocation {*}[dict get $channel $role]
      $cell setPlacementStatus PLACED
      dict set members $role $cell
    }
    dict for {role cell} $members {
      [$cell findITerm VDD] connect $vdd
      [$cell findITerm VSS] connect $vss
    }

    # Nets
    foreach {net_name from from_pin to to_pin} {
      d    data     Y  flop     D
      clk  clock    Y  flop     CLK
      q    flop     QN inverter A
      y    inverter Y  load     A
    } {
      set net [odb::dbNet_create $block ${name}_$net_name]
      [[dict get $members $from] findITerm $from_pin] connect $net
      [[dict get $members $to] findITerm $to_pin] connect $net
    }
    foreach role {flop inverter} {
      lappend cells [list [[dict get $members $role] getName] $region [list $x0 $y0 $x1 $y1]]
    }
    incr index
  }

  detailed_placement

  set result {}
  foreach item $cells {
    lassign $item cell_name region box
    set outline [[$block findInst $cell_name] getBBox]
    lappend result [list $cell_name $region [inside $box [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] \
      [expr {[$outline xMin] / double($dbu)}] [expr {[$outline yMin] / double($dbu)}]]
  }
  return $result
}

# Every island site must lie within tap_distance of a tap in its own row
proc check_island_taps {{tap_distance 25}} {
  set block [ord::get_db_block]
  set reach [expr {round($tap_distance * [$block getDefUnits])}]
  set failures 0
  foreach row [$block getRows] {
    if { ![string match ISLAND_* [$row getName]] } {
      continue
    }
    set box [$row getBBox]
    set taps {}
    foreach inst [$block getInsts] {
      set outline [$inst getBBox]
      if { [[$inst getMaster] getType] eq "CORE_WELLTAP" && [$outline yMin] == [$box yMin]
           && [$outline xMin] >= [$box xMin] && [$outline xMax] <= [$box xMax] } {
        lappend taps [expr {([$outline xMin] + [$outline xMax]) / 2}]
      }
    }
    set taps [lsort -integer $taps]
    if { ![llength $taps] } {
      puts "islands: [$row getName] has no tap"
      incr failures
      continue
    }
    set gaps [list [expr {[lindex $taps 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $taps end]}]]
    foreach a [lrange $taps 0 end-1] b [lrange $taps 1 end] {
      lappend gaps [expr {($b - $a) / 2}]
    }
    if { [tcl::mathfunc::max {*}$gaps] > $reach } {
      puts "islands: [$row getName] has a site [expr {[tcl::mathfunc::max {*}$gaps] / 1000.0}] um from its nearest tap"
      incr failures
    }
  }
  return $failures
}

# Routes the test nets alone in a scratch session, with the partitions'
# abstracts and the grid in place, and counts the router's markers in all
# and inside the islands.
proc route_islands {scratch {threads 1}} {
  file mkdir $scratch
  write_db $scratch/island_route.odb
  set script [open $scratch/island_route.tcl w]
  puts $script "read_db $scratch/island_route.odb"
  puts $script {set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![string match island_test_* [$net getName]] } {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
set_routing_layers -signal M2-M7
global_route}
  puts $script "detailed_route -output_drc $scratch/island_route.drc"
  puts $script {set unrouted 0
foreach net [$block getNets] {
  if { [string match island_test_* [$net getName]] && [$net getWire] eq "NULL" } {
    puts "islands: [$net getName] has no wire"
    incr unrouted
  }
}
puts "islands: unrouted test nets $unrouted"}
  close $script
  set failed [catch {exec openroad -no_init -threads $threads -exit $scratch/island_route.tcl 2>@1} output]
  set log [open $scratch/island_route.log w]
  puts $log $output
  close $log
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if { $failed || ![llength $counts] || ![regexp {islands: unrouted test nets (\d+)} $output -> unrouted] } {
    error "islands: test route failed, see $scratch/island_route.log"
  }
  set markers [lindex $counts end]

  # Markers
  set boxes [lmap item [island_boxes] {lrange $item 2 5}]
  set dbu [[ord::get_db_block] getDefUnits]
  set in_islands 0
  if { [file exists $scratch/island_route.drc] } {
    set file [open $scratch/island_route.drc]
    foreach line [split [read $file] "\n"] {
      if { ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> mx0 my0 mx1 my1] } {
        continue
      }
      lassign [lmap value [list $mx0 $my0 $mx1 $my1] {expr {round($value * $dbu)}}] mx0 my0 mx1 my1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $mx0 < $bx1 && $mx1 > $bx0 && $my0 < $by1 && $my1 > $by0 } {
          incr in_islands
          break
        }
      }
    }
    close $file
  }
  return [list $markers $in_islands $unrouted]
}

# Full check of the open design's islands, written to scratch/islands.txt.
# It fails on a cell that leaves its island, a row without taps in reach,
# an illegal placement, or a router marker in an island or an unrouted
# test net. The route is skipped once the placement has failed.
proc check_islands {scratch {threads 1}} {
  file mkdir $scratch
  if { [[ord::get_db_tech] findLayer OVERLAP] eq "NULL" } {
    puts "islands: the technology has no OVERLAP layer, so the legalizer sees each partition as its bounding box"
  }

  set cells [add_test_cells]
  set kept [llength [lsearch -all -index 2 $cells 1]]
  set taps [check_island_taps]

  # Placement
  set report $scratch/check_placement.rpt
  file delete $report
  set legal pass
  if { [catch {check_placement_islands $report} message] } {
    puts "islands: $message"
    set legal fail
  }
  set plain pass
  if { [file exists $report] } {
    set plain "fail [join [dict keys [placement_report $report]] ,]"
  }

  # Route
  set failed [expr {$kept < [llength $cells] || $taps || $legal ne "pass"}]
  lassign {skipped skipped skipped} markers in_islands unrouted
  if { !$failed } {
    lassign [route_islands $scratch $threads] markers in_islands unrouted
    set failed [expr {$in_islands || $unrouted}]
  }

  set lines [list \
    [list islands           [llength [island_boxes]]] \
    [list test_cells        [llength $cells]] \
    [list kept_in_island    $kept] \
    [list rows_out_of_reach $taps] \
    [list check_placement   $plain] \
    [list island_placement  $legal] \
    [list router_markers    $markers] \
    [list island_markers    $in_islands] \
    [list unrouted_nets     $unrouted] \
    [list result            [expr {$failed ? "fail" : "pass"}]]]
  set file [open $scratch/islands.txt w]
  foreach line $lines {
    puts $file [format "%-18s %s" {*}$line]
    puts [format "islands: %-18s %s" {*}$line]
  }
  foreach item $cells {
    lassign $item name region inside x y
    puts $file [format "%-18s %-24s %-9s %9.3f %9.3f  %s" cell $name [expr {$inside ? "in" : "moved out"}] $x $y $region]
  }
  close $file
  if { $failed } {
    error "islands: check failed, see $scratch/islands.txt"
  }
}

# ==========================================================================
# Check mode
# ==========================================================================

# Run as a script with ISLANDS_CHECK naming a database (a start with its
# islands added) and OUT a folder, this file checks that database's
# islands. The database itself is not written.
if { [info exists ::env(ISLANDS_CHECK)] } {
  read_db $::env(ISLANDS_CHECK)
  check_islands $::env(OUT) [ord::thread_count]
}
