# ==========================================================================
# interface.tcl
# Clock insertion of a master's interface registers, one corner
# ==========================================================================

# A partition's registers spread over its own tree, and a view gives only
# the earliest and latest of them (min and max_clock_tree_path). The top's
# paths meet the registers on the master's data ports, so the start trims
# each partition clock pin to put those at the aim. This session loads one
# corner of the master's routed database, as its views were written, and
# lists for every clock port the mean, least and greatest arrival of the
# registers that a data input reaches or that reach a data output. Clock
# ports and resets (names ending in rst_n) are not data ports.
#
# Inputs (environment): MASTER, CORNER, MASTER_LIBS, MASTER_DB, BLOCK_SDC,
# OUT, and MASTER_SPEF for a routed master.

set master  $::env(MASTER)
set corner  $::env(CORNER)
set out     $::env(OUT)

suppress_message STA 1212
foreach lib $::env(MASTER_LIBS) {
  read_liberty $lib
}
read_db $::env(MASTER_DB)

# Block SDC as for the views: no drivers, propagated clocks. A routed
# master is timed on its extracted parasitics, a placed one (the unrouted
# views of the end-to-end test) on the wire estimate of its own views.
set ::block_view 1
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MASTER_SPEF)]} {
  read_spef $::env(MASTER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::find_timing

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

# Latest propagated rising clock arrival at a pin (ps)
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} { continue }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

# Instance of a flat pin name, "" for a port
proc instance_of {name} {
  if {[string first / $name] < 0} { return "" }
  regsub {/[^/]+$} $name {} inst
  return $inst
}

# Register clock pins by instance name
set clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin [instance_of [get_full_name $pin]] $pin
}
if {[dict size $clock_pin] == 0} {
  error "interface: $master has no edge-triggered register"
}

# Clock ports
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[instance_of [get_full_name $source]] eq ""} {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }
}
if {[dict size $clock_ports] == 0} {
  error "interface: $master has no clock port"
}

proc data_port {name} {
  expr {![dict exists $::clock_ports $name] && ![string match *rst_n $name]}
}

# --------------------------------------------------------------------------
# Interface registers
# --------------------------------------------------------------------------

set interface [dict create]
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {![data_port $name]} { continue }
  switch [get_property $port direction] {
    input {
      set insts [sta::get_fanout -from $port -flat -endpoints_only -only_cells]
    }
    output {
      set insts [sta::get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    default { continue }
  }
  foreach inst $insts {
    set name [get_full_name $inst]
    if {[dict exists $clock_pin $name]} { dict set interface $name 1 }
  }
}
if {[dict size $interface] == 0} {
  error "interface: no register of $master is on a data port"
}

# Arrival of each interface register, by the clock port that drives it
set by_port [dict create]
foreach inst [dict keys $interface] {
  set pin [dict get $clock_pin $inst]
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    error "interface: no propagated clock reaches [get_full_name $pin]"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "interface: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set port ""
  dict for {candidate name} $clock_ports {
    if {$name eq $clock} { set port $candidate }
  }
  if {$port eq ""} {
    error "interface: clock $clock of [get_full_name $pin] has no port"
  }
  dict lappend by_port $port $arrival
}

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set file [open $out.new w]
puts $file "master\tpin\tcorner\tinsertion_ps\tleast_ps\tgreatest_ps\tregisters"
foreach port [lsort [dict keys $clock_ports]] {
  if {![dict exists $by_port $port]} {
    close $file
    file delete $out.new
    error "interface: no interface register of $master is clocked from $port"
  }
  set values [dict get $by_port $port]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%d" $master $port $corner $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
close $file
file rename -force $out.new $out
puts "interface: [dict size $interface] registers of $master on data ports, written to $out"
