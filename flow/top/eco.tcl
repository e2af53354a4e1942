# ==========================================================================
# eco.tcl
# One ECO round on the routed top
# ==========================================================================

package require json
set script   [file normalize [info script]]
source $::env(FLOW_DIR)/setup.tcl
set out      $::env(OUT)
set step     [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file mkdir $out

# ==========================================================================
# Procedures
# ==========================================================================

# A step of this script, or another flow script, in a session of its own.
# The settings go to that session alone through env, so that none of them
# stays behind for the next one.
proc session {script log args} {
  global openroad threads
  set settings [lmap {name value} $args {string cat $name = $value}]
  if {[catch {exec env {*}$settings $openroad -no_init -no_splash -threads $threads -exit $script >& $log}]} {
    error "eco: [file tail $script] failed, see $log"
  }
}

# Signed-off slack of every scene, one session each
proc time_scenes {database spef folder} {
  file mkdir $folder
  set files {}
  foreach scene $::env(SCENES) {
    lassign [split $scene _] mode corner
    session $::env(FLOW_DIR)/signed_off.tcl $folder/$scene.log \
      DATABASE $database SPEF $spef MODE $mode CORNER $corner OUT $folder/$scene.tsv
    lappend files $folder/$scene.tsv
  }
  return $files
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Signed-off rows of slack files, each {mode corner check endpoint slack}
proc read_slack {paths} {
  set rows {}
  foreach path $paths {
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    if {[lindex $lines 0] ne "mode\tcorner\tcheck\tendpoint\tstartpoint\tslack_ps"} {
      error "eco: $path:1: not a signed-off slack file"
    }
    if {[llength $lines] < 2} { error "eco: $path holds no endpoint" }
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [split $line "\t"]
      lassign $fields mode corner check endpoint start slack
      if {[llength $fields] != 6 || $check ni {setup hold} || ![string is double -strict $slack]} {
        error "eco: $path:$number: unreadable slack line"
      }
      lappend rows [list $mode $corner $check $endpoint $slack]
    }
  }
  return $rows
}

# A value of a dictionary in a format, or a dash where it has none
proc figure {values key pattern} {
  if {[dict exists $values $key]} {
    return [format $pattern [dict get $values $key]]
  }
  return -
}

# NETS entries of a DEF as written, by net name, each with its lines
proc def_nets {path} {
  set entries [dict create]
  set inside 0
  set name ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} { set inside 1 }
    if {[string match "END NETS*" $line]} { break }
    if {!$inside} { continue }
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> found]} { set name $found }
    if {$name ne ""} {
      dict lappend entries $name $line
      if {[string match "*;" [string trimright $line]]} { set name "" }
    }
  }
  close $file
  return $entries
}

# A DEF with the NETS entries of `replacements` put in place of its own
proc splice_nets {path replacements target} {
  set input  [open $path]
  set output [open $target w]
  set inside 0
  set skipping ""
  while {[gets $input line] >= 0} {
    if {[string match "NETS *" $line]} { set inside 1 }
    if {[string match "END NETS*" $line]} { set inside 0 }
    if {$inside && $skipping eq "" && [regexp {^\s*- (\S+)} $line -> name]
        && [dict exists $replacements $name]} {
      puts $output [join [dict get $replacements $name] "\n"]
      set skipping $name
    }
    if {$skipping ne ""} {
      if {[string match "*;" [string trimright $line]]} { set skipping "" }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

# ==========================================================================
# Unfilled step: the routed chip without fill, for grouper eco plan
# ==========================================================================

if {$step eq "unfilled"} {
  load_design $::env(DATABASE)
  remove_fillers
  write_def $out/unfilled.def
  exit
}

# ==========================================================================
# Figures step: slack before and after, edited and unedited endpoints
# ==========================================================================

if {$step eq "figures"} {
  set edited [dict create]
  if {$::env(ECO_REPORT) ne ""} {
    foreach endpoint [dict get [::json::json2dict [read_text $::env(ECO_REPORT)]] edited_endpoints] {
      dict set edited $endpoint 1
    }
  }

  set failing [dict create]
  set rows    [dict create]
  set worst   [dict create]
  set total   [dict create]
  foreach group {edited unedited} {
    foreach check {setup hold} {
      foreach side {before after} {
        dict set rows  [list $group $check $side] 0
        dict set total [list $group $check $side] 0.0
      }
    }
  }
  set previous [dict create]
  set change   [dict create]
  foreach side {before after} {
    foreach row [read_slack $::env([string toupper $side])] {
      lassign $row mode corner check endpoint slack
      dict incr failing [list ${mode}_$corner $check $side] [expr {$slack < 0}]
      set group [expr {[dict exists $edited $endpoint] ? "edited" : "unedited"}]
      set key [list $group $check $side]
      dict incr rows $key
      dict set total $key [expr {[dict get $total $key] + min($slack, 0.0)}]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }

      # Largest change of one endpoint, either way
      set row_key [list $mode $corner $check $endpoint]
      if {$side eq "before"} {
        dict set previous $row_key $slack
      } elseif {[dict exists $previous $row_key]} {
        set delta [expr {$slack - [dict get $previous $row_key]}]
        set key [list $group $check]
        if {![dict exists $change $key] || abs($delta) > abs([dict get $change $key])} {
          dict set change $key $delta
        }
      }
    }
  }

  set lines {}
  if {[info exists ::env(COUNTS)]} {
    foreach {name value} $::env(COUNTS) {
      lappend lines [format "%-16s %s" $name $value]
    }
  }
  lappend lines "" [format "%-16s %-6s %14s %14s" scene check failing_before failing_after]
  foreach key [dict keys $failing] {
    lassign $key scene check side
    if {$side ne "before"} { continue }
    lappend lines [format "%-16s %-6s %14d %14s" $scene $check [dict get $failing $key] \
      [figure $failing [list $scene $check after] %d]]
  }
  lappend lines "" [format "%-16s %-6s %6s %12s %12s %12s %12s %12s" \
    endpoints check rows worst_before worst_after tns_before tns_after max_change]
  foreach group {edited unedited} {
    foreach check {setup hold} {
      set figures {}
      foreach side {before after} {
        set key [list $group $check $side]
        lappend figures [figure $worst $key %.2f]
      }
      set key [list $group $check]
      lappend lines [format "%-16s %-6s %6d %12s %12s %12.2f %12.2f %12s" $group $check \
        [dict get $rows [list $group $check after]] {*}$figures \
        [dict get $total [list $group $check before]] [dict get $total [list $group $check after]] \
        [figure $change $key %+.2f]]
    }
  }
  write_text $::env(FIGURES) "[join $lines \n]\n"
  exit
}

# ==========================================================================
# Route step: the edited nets, every other net special
# ==========================================================================

if {$step eq "route"} {
  read_abstracts
  read_def $out/hold.def
  routing_layers
  global_route -congestion_iterations 30 -verbose
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
  write_def $out/routed.def
  exit
}

# ==========================================================================
# Rebuild step: the spliced DEF as the round's database
# ==========================================================================

if {$step eq "rebuild"} {
  read_abstracts
  read_def $out/eco.def
  set block [ord::get_db_block]

  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_legal

  # A DEF carries no dont-touch flag, so the edit step's list puts them back
  # after global_connect, which skips dont-touch cells.
  foreach {kind name} [read_text $out/dont_touch.txt] {
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} { error "eco: dont-touch $kind $name is gone" }
    $object setDoNotTouch 1
  }

  write_db  $out/6_final.odb
  write_def $out/6_final.def
  exit
}

# ==========================================================================
# Hold step: the stock hold repair that ends the last round
# ==========================================================================

if {$step eq "hold"} {
  load_design $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set mode  $::env(MODE)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_DIR)/swc.sdc
  set_propagated_clock [all_clocks]

  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  routing_layers
  global_route -start_incremental
  repair_timing -hold -hold_margin 5.0 -repair_tns 100 -max_buffer_percent 100 -verbose

  # Only the new buffers move in legalization, and their nets are routed
  # again from nothing.
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added]} {
    detailed_placement
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/hold_drc_$mode.rpt -droute_end_iter 64 -verbose 1
  } else {
    global_route -end_incremental
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  global_connect
  check_legal

  # Added cells and area
  set cells 0
  set area  0.0
  foreach inst $added {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  write_text $out/hold_$mode.txt [format "%-24s %d\n%-24s %.3f\n" hold_cells $cells hold_area_um2 $area]

  write_db  $out/6_final_$mode.odb
  write_def $out/6_final_$mode.def
  exit
}

if {$step ne "edit"} {
  error "eco: unknown step $step"
}

# ==========================================================================
# Edit step
# ==========================================================================

load_design $::env(DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Change list
# --------------------------------------------------------------------------

# Every line is checked before the first edit, so a bad list leaves the
# database untouched.
set path $::env(ECO_CHANGES)
set edits {}
set number 0
foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
  incr number
  if {[catch {::json::json2dict $line} edit] || ![dict exists $edit op]} {
    error "eco: $path:$number: not an edit"
  }
  set op [dict get $edit op]
  if {$op eq "header"} {
    if {$number != 1 || [dict get $edit design] ne [$block getName] || [dict get $edit dbu_per_um] != $dbu} {
      error "eco: $path:$number: header is not of this design"
    }
    continue
  }
  set inst [$block findInst [dict get $edit inst]]
  if {$inst eq "NULL"} { error "eco: $path:$number: no instance [dict get $edit inst]" }
  switch -- $op {
    resize {
      set master [$db findMaster [dict get $edit master]]
      if {$master eq "NULL"} { error "eco: $path:$number: no master [dict get $edit master]" }
      set pins [lsort [lmap m [[$inst getMaster] getMTerms] {$m getName}]]
      if {$pins ne [lsort [lmap m [$master getMTerms] {$m getName}]]} {
        error "eco: $path:$number: [dict get $edit master] has other pins than [[$inst getMaster] getName]"
      }
    }
    move {
      if {[dict get $edit orient] ni {N FS FN}} {
        error "eco: $path:$number: orientation [dict get $edit orient] is not N, FS or FN"
      }
      if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco: $path:$number: [dict get $edit inst] is [$inst getPlacementStatus], not PLACED"
      }
    }
    default { error "eco: $path:$number: op $op is not resize or move" }
  }
  lappend edits [list $inst $edit]
}
set edited [lsort -unique [lmap item $edits {lindex $item 0}]]

# --------------------------------------------------------------------------
# Taps of the moved flops
# --------------------------------------------------------------------------

# Taps of the arrival file as {net {name x y} ...} in every entry
set tap_entries {}
set tap_nets [dict create]
foreach entry [dict get [::json::json2dict [read_text $::env(CLOCK_ARRIVALS)]] arrivals] {
  set taps {}
  foreach tap [dict get $entry taps] {
    lappend taps [list [dict get $tap net] [dict get $tap name] \
      [expr {round([dict get $tap x_um] * $dbu)}] [expr {round([dict get $tap y_um] * $dbu)}]]
    dict set tap_nets [dict get $tap net] 1
  }
  lappend tap_entries $taps
}

# Tap net above a clock pin, through the local tree's buffers
proc tap_net {iterm} {
  global tap_nets
  set net [$iterm getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    if {[dict exists $tap_nets [$net getName]]} { return [$net getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
    }
  }
  return ""
}

# Tap of the nearest output pin by Manhattan distance, the first on a tie
proc nearest_tap {taps x y} {
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net name tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set flop_taps [dict create]
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [tap_net $iterm]
      if {$net eq ""} { error "eco: no tap above the clock pin of [$inst getName]" }
      dict set flop_taps [$inst getName] $net
    }
  }
}

# --------------------------------------------------------------------------
# Edits and legalization
# --------------------------------------------------------------------------

set dont_touch {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend dont_touch net [$net getName] }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend dont_touch inst [$inst getName] }
}
write_text $out/dont_touch.txt "$dont_touch\n"

remove_fillers
foreach item $edits {
  lassign $item inst edit
  set placed([$inst getName]) [$inst getLocation]
  if {[dict get $edit op] eq "resize"} {
    $inst swapMaster [$db findMaster [dict get $edit master]]
  } else {
    $inst setOrient [dict get {N R0 FS MX FN MY} [dict get $edit orient]]
    $inst setLocation [dict get $edit x] [dict get $edit y]
  }
}

# Only the edited cells may move in legalization
if {[llength $edited]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $edited} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
check_legal

set moved 0
set longest 0.0
set wrong {}
foreach inst $edited {
  lassign $placed([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 != $x1 || $y0 != $y1} { incr moved }
  set longest [expr {max($longest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
  if {[dict exists $flop_taps [$inst getName]]} {
    set own [dict get $flop_taps [$inst getName]]
    foreach taps $tap_entries {
      if {[lsearch -index 0 $taps $own] >= 0 && [nearest_tap $taps $x1 $y1] ne $own} {
        lappend wrong [$inst getName]
      }
    }
  }
}
if {[llength $wrong]} {
  error "eco: [llength [lsort -unique $wrong]] moved flops left their taps' areas: [lrange [lsort -unique $wrong] 0 4]"
}

# --------------------------------------------------------------------------
# Held wiring
# --------------------------------------------------------------------------

set edited_nets {}
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $edited_nets} {
      lappend edited_nets $net
    }
  }
}
foreach net $edited_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $out/patched.def

# The router moves neighbours and clock trunks whatever their wire type, so
# every other net goes to the route step as special wiring with its shapes.
# Converting nets in a session read from the database crashed the router,
# so the route runs in a session read from DEF.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
}

# ==========================================================================
# Route, splice and rebuild
# ==========================================================================

# A round without edits routes nothing but is rebuilt, extracted and timed
# all the same, so that its record shows the drift of the round alone.
set held    0
set route_s 0
if {[llength $edited_nets]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $edited_nets} { continue }
    hold_net $net
    incr held
  }
  write_def $out/hold.def

  set start [clock seconds]
  session $script $out/route.log ECO_STEP route
  set route_s [expr {[clock seconds] - $start}]

  # The edited nets' wiring goes into the patched DEF, whose other nets
  # keep their wiring as routed.
  set routed [def_nets $out/routed.def]
  set replacements [dict create]
  foreach net $edited_nets {
    set name [$net getName]
    set key [expr {[dict exists $routed $name] ? $name : [string map {[ \\[ ] \\]} $name]}]
    if {![dict exists $routed $key]} { error "eco: net $name is missing from routed.def" }
    dict set replacements $key [dict get $routed $key]
  }
  splice_nets $out/patched.def $replacements $out/eco.def
} else {
  file copy -force $out/patched.def $out/eco.def
}

session $script $out/rebuild.log ECO_STEP rebuild

# ==========================================================================
# Extraction, timing and the keep rule
# ==========================================================================

session $::env(FLOW_DIR)/extract.tcl $out/extract.log DATABASE $out/6_final.odb OUT $out

set after [time_scenes $out/6_final.odb $out/6_final.spef $out/signed_off]

exec $::env(GROUPER) eco judge --round-report $::env(ECO_REPORT) --before {*}$::env(BEFORE) \
  --after {*}$after --out $out/verdict.json >@ stdout
set verdict [::json::json2dict [read_text $out/verdict.json]]
set keep [dict get $verdict keep]

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set record [open $out/eco.txt w]
foreach {name value} [list \
    edits                     [llength $edits] \
    edited_cells              [llength $edited] \
    moved_cells               $moved \
    longest_move_um           [format %.3f $longest] \
    edited_nets               [llength $edited_nets] \
    held_nets                 $held \
    route_s                   $route_s \
    keep                      $keep \
    unedited_tns_setup_before [format %.2f [dict get $verdict before setup_ps]] \
    unedited_tns_setup_after  [format %.2f [dict get $verdict after setup_ps]] \
    unedited_tns_hold_before  [format %.2f [dict get $verdict before hold_ps]] \
    unedited_tns_hold_after   [format %.2f [dict get $verdict after hold_ps]] \
    newly_failing             [llength [dict get $verdict newly_failing]]] {
  puts $record [format "%-26s %s" $name $value]
}
close $record

session $script $out/figures.log ECO_STEP figures AFTER $after FIGURES $out/figures.txt \
  COUNTS [list edited_cells [llength $edited] edited_nets [llength $edited_nets] moved_cells $moved]

set report [::json::json2dict [read_text $::env(ECO_REPORT)]]
if {$keep} {
  set summary [format "no unedited endpoint newly fails, unedited TNS setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
    [dict get $verdict before setup_ps] [dict get $verdict after setup_ps] \
    [dict get $verdict before hold_ps] [dict get $verdict after hold_ps]]
} else {
  set summary [join [dict get $verdict reasons] ", "]
}

# --------------------------------------------------------------------------
# Last round
# --------------------------------------------------------------------------

# The stock hold repair ends the last round, on the kept database, in each
# mode in turn, and the repaired chip is timed again.
if {[dict get $report last]} {
  if {$keep} {
    set database $out/6_final.odb
    set spef     $out/6_final.spef
    set base     $after
  } else {
    set database $::env(DATABASE)
    set spef     $::env(SPEF)
    set base     $::env(BEFORE)
  }
  file mkdir $out/hold
  set cells 0
  set area  0.0
  foreach mode {func coresync} {
    session $script $out/hold/hold_$mode.log ECO_STEP hold OUT $out/hold \
      DATABASE $database SPEF $spef MODE $mode
    set database $out/hold/6_final_$mode.odb
    session $::env(FLOW_DIR)/extract.tcl $out/hold/extract_$mode.log DATABASE $database OUT $out/hold
    set spef $out/hold/6_final.spef
    set added [read_text $out/hold/hold_$mode.txt]
    incr cells [dict get $added hold_cells]
    set area [expr {$area + [dict get $added hold_area_um2]}]
  }
  set repaired [time_scenes $database $spef $out/hold/signed_off]
  session $script $out/hold/figures.log ECO_STEP figures BEFORE $base AFTER $repaired ECO_REPORT "" \
    FIGURES $out/hold/figures.txt COUNTS [list hold_cells $cells hold_area_um2 [format %.3f $area]]
  append summary [format ", then hold repair added %d cells (%.3f um2)" $cells $area]
}

write_text $out/round.txt [format "round %d  %-8s  %d edits  %s\n" [dict get $report round] \
  [expr {$keep ? "kept" : "not kept"}] [llength $edits] $summary]
