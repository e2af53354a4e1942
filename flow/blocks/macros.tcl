# ==========================================================================
# macros.tcl
# fakeram groups along the north edge
# ==========================================================================

# The macros stand flush with the north edge in groups of two, their pin
# edges facing each other across a channel of MACRO_CHANNEL um (FN on the
# left, N on the right). A single macro faces the logic. A channel between
# a macro and the core edge would be reachable only from its open end, so
# with MACRO_ALIGN = edges the outer groups sit flush with the west and east
# edges, and with MACRO_ALIGN = center all groups stand together mid-edge.
# With MACRO_ALIGN = sides the macros stand alone, the first flush with the
# west edge and the second with the east edge, both facing the logic.
proc place_fakeram {} {
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set dbu     [$block getDefUnits]
  set site    [[lindex [$block getRows] 0] getSite]
  set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
  set align   $::env(MACRO_ALIGN)

  set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]]
  set size [expr {$align eq "sides" ? 1 : 2}]
  set groups {}
  for {set i 0} {$i < [llength $macros]} {incr i $size} {
    lappend groups [lrange $macros $i [expr {$i + $size - 1}]]
  }

  # Group widths and left edges
  set widths {}
  foreach group $groups {
    set width [expr {[llength $group] == 2 ? $channel : 0}]
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    lappend widths $width
  }
  set total [tcl::mathop::+ {*}$widths]
  set count [llength $groups]
  set lefts {}
  if { $align eq "center" } {
    set x [expr {([$core xMin] + [$core xMax] - $total - ($count - 1) * $channel) / 2}]
    foreach width $widths {
      lappend lefts $x
      set x [expr {$x + $width + $channel}]
    }
  } else {
    set gap [expr {$count > 1 ? (([$core dx] - $total) / ($count - 1)) : 0}]
    set x [$core xMin]
    foreach width $widths {
      lappend lefts $x
      set x [expr {$x + $width + $gap}]
    }
  }

  # Placement on the site grid
  foreach group $groups left $lefts {
    set x $left
    foreach inst $group {
      set master [$inst getMaster]
      if { [llength $group] == 2 } {
        set orient [expr {$inst eq [lindex $group 0] ? "MY" : "R0"}]
      } elseif { $align eq "sides" } {
        set orient [expr {$left == [lindex $lefts 0] ? "MY" : "R0"}]
      } else {
        set orient [expr {$align eq "center" ? "R0" : "MY"}]
      }
      # With MACRO_FLIP the macro is mirrored top to bottom, so that its
      # clock, address and control pins face the logic below it.
      if { [info exists ::env(MACRO_FLIP)] && $::env(MACRO_FLIP) } {
        set orient [dict get {R0 MX MY R180} $orient]
      }
      set snap_x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
      set y [expr {[$core yMax] - [$master getHeight]}]
      set snap_y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
      place_macro -macro_name [$inst getName] \
        -location [list [expr {double($snap_x) / $dbu}] [expr {double($snap_y) / $dbu}]] \
        -orientation $orient
      set x [expr {$x + [$master getWidth] + $channel}]
    }
  }
}

place_fakeram
