# ==========================================================================
# arrivals.tcl
# Clock arrivals of the start, one mode and corner
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
set mode   $::env(MODE)
set corner $::env(CORNER)

# One corner
# With both corners loaded a pin's arrival is the worse of the two, so this
# session reads only the views of its own corner.
source $platform/liberty_suppressions.tcl
set tag [dict get {slow SS fast FF} $corner]
read_cells $tag
foreach master $masters {
  read_liberty [block_view $master ${master}_${corner}.lib]
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
top_tree::clock_wires

# Propagated clocks, and placement parasitics or those that signoff
# extracted from a routed copy
read_sdc $::env(FLOW_DIR)/swc.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Flop clock pins behind a net, through the buffers of a local tree
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$inst getName]/CLK
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[flops_behind [$output getNet]]
    }
  }
  return $found
}

# Pins behind the leaves
# The start's trims ask for the arrival at every pin behind a leaf: its
# output, the partition pin that it drives and the flops behind a tap.
if {[info exists ::env(PINS)]} {
  sta::find_timing
  set file [open $::env(PINS) w]
  foreach inst [$block getInsts] {
    if {![regexp {^u_(cdrv|pdrv|ctap|ptap)_} [$inst getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    set pins [list [$inst getName]/Y]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend pins {*}[flops_behind $net]
    foreach pin $pins { puts $file [format "%s %.3f" $pin [top_tree::arrival $pin]] }
  }
  close $file
  exit
}

source $::env(GROUPER_TCL)
grouper::clock_arrivals -mode $mode -corner $corner -out $::env(OUT) \
  -insertions [lmap master $masters {block_view $master ${master}_${corner}_interface.tsv}]

# ==========================================================================
# Figures
# ==========================================================================

proc bounds {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Partition registers and top flops against the aim, and each top flop
# against its tap's arrival plus the local tree at its sink count. With
# AGAINST, the aims and taps are those of that arrival file, so that a
# routed copy is read against what the start predicted, and each tap's
# difference from the file follows.
set file [open $::env(OUT)]
set entries [lmap line [split [string trim [read $file]] "\n"] {::json::json2dict $line}]
close $file
set references [dict create]
if {[info exists ::env(AGAINST)]} {
  set file [open $::env(AGAINST)]
  foreach entry [dict get [::json::json2dict [read $file]] arrivals] {
    dict set references [dict get $entry clock]/[dict get $entry mode]/[dict get $entry corner] $entry
  }
  close $file
}
set figures [open $::env(FIGURES) w]
foreach entry $entries {
  set key [dict get $entry clock]/$mode/$corner
  set reference $entry
  if {[dict size $references]} {
    if {![dict exists $references $key]} { error "arrivals: $::env(AGAINST) has no entry $key" }
    set reference [dict get $references $key]
  }
  set aim [dict get $reference aim_ps]
  set predicted_taps [dict create]
  foreach tap [dict get $reference taps] { dict set predicted_taps [dict get $tap name] [dict get $tap arrival_ps] }
  set registers [lmap value [dict values [dict get $entry registers]] {expr {$value - $aim}}]
  set flops {}
  set errors {}
  set taps {}
  foreach tap [dict get $entry taps] {
    set tap_ps [dict get $predicted_taps [dict get $tap name]]
    lappend taps [expr {[dict get $tap arrival_ps] - $tap_ps}]
    set pins [flops_behind [$block findNet [dict get $tap net]]]
    set predicted [expr {$tap_ps + [top_tree::local [dict get $reference local_tree] [llength $pins]]}]
    foreach pin $pins {
      set arrival [grouper::pin_arrival $pin]
      lappend flops [expr {$arrival - $aim}]
      lappend errors [expr {$arrival - $predicted}]
    }
  }
  set columns [format "%-9s %-9s %-5s %7.1f %+7.1f %+7.1f" [dict get $entry clock] $mode $corner \
    $aim {*}[bounds $registers]]
  if {[llength $flops]} {
    append columns [format " %+7.1f %+7.1f %+7.1f %+7.1f %4d" {*}[bounds $flops] {*}[bounds $errors] \
      [llength $flops]]
  } else {
    append columns [format " %7s %7s %7s %7s %4d" - - - - 0]
  }
  if {[dict size $references]} { append columns [format " %+7.1f %+7.1f" {*}[bounds $taps]] }
  puts $figures $columns
}
close $figures

# --------------------------------------------------------------------------
# Derate on one path of each kind, reconvergence pessimism removed
# --------------------------------------------------------------------------

# The setup slack of the worst path through a pin, with the SDC's derates
# and with none, in mode func at the slow corner
proc slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { error "arrivals: no path $args" }
  get_property [lindex $paths 0] slack
}

if {$mode eq "func" && $corner eq "slow"} {
  if {![sta::crpr_enabled]} { error "arrivals: reconvergence pessimism removal is off" }
  set names [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]]
  set rx [lindex [lsearch -all -inline $names u_io_rx*_i_*] 0]
  set tx [lindex [lsearch -all -inline $names u_io_tx*_o_*] 0]
  if {$rx eq "" || $tx eq ""} { error "arrivals: no rx or tx I/O register" }
  set cases [list "tap to partition, from $rx" [list -from [get_pins $rx/CLK]] \
                  "partition to tap, into $tx" [list -to [get_pins $tx/D]]]
  set with [lmap {label selection} $cases {slack {*}$selection}]
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set without [lmap {label selection} $cases {slack {*}$selection}]
  set figures [open $::env(FIGURES) a]
  foreach {label selection} $cases slack_with $with slack_without $without {
    puts $figures [format "derate cost, %-36s %6.1f ps (setup slack %.1f with, %.1f without)" \
      $label [expr {$slack_without - $slack_with}] $slack_with $slack_without]
  }
  close $figures
}
