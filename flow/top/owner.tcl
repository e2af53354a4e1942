# ==========================================================================
# owner.tcl
# Owner's staging: fixed reach, evenly spaced flops
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tree.tcl
set out $::env(OUT)

load_design $::env(DATABASE)
source $::env(BUS_LIST)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach $::env(OWNER_REACH_UM)

set flop_master     [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

proc um {value} { expr {$value / double($::dbu)} }

proc endpoint_pin {inst port bit} {
  if {$inst eq "-"} {
    set bterm [$::block findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} { set bterm [$::block findBTerm $port] }
    if {$bterm eq "NULL"} { error "no chip port $port\[$bit\]" }
    return $bterm
  }
  set iterm [[$::block findInst $inst] findITerm "$port\[$bit\]"]
  if {$iterm eq "NULL"} { error "no pin $inst/$port\[$bit\]" }
  return $iterm
}

# The one other instance pin of a two-pin bus net: a partition pin, or the
# I/O register of a chip-pin bus
proc far_pin {net self} {
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $self} { lappend others $iterm }
  }
  if {[llength $others] != 1 || [llength [$net getBTerms]] != 0} {
    error "[$net getName] is not a two-pin net"
  }
  return [lindex $others 0]
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {round(($x - [um [$master getWidth]] / 2) * $::dbu)}]
  set y [expr {round(($y - [um [$master getHeight]] / 2) * $::dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ==========================================================================
# Stages
# ==========================================================================

set record [open $out/owner_stages.txt w]
puts $record [format "%-12s %6s %9s %6s %6s %6s %10s" bus width length_um stages max flops inverters]
set added_area 0.0
set total_flops 0
set total_inverters 0

foreach bus $buses {
  lassign $bus name class from_inst from_port from_lsb to_inst to_port to_lsb width clock \
    coresync_clock max_stages

  # Bit nets and their end pins
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    if {$to_inst ne "-"} {
      set receiver [endpoint_pin $to_inst $to_port [expr {$to_lsb + $i}]]
      set net      [$receiver getNet]
      set driver   [far_pin $net $receiver]
    } else {
      set driver   [endpoint_pin $from_inst $from_port [expr {$from_lsb + $i}]]
      set net      [$driver getNet]
      set receiver [far_pin $net $driver]
    }
    lappend bits [list $net $driver $receiver]
  }

  # A chip-pin bus runs to its I/O register, which is one of its stages
  set fixed 0
  if {$from_inst eq "-" || $to_inst eq "-"} {
    set fixed 1
    foreach bit $bits {
      set register [[lindex $bit [expr {$from_inst eq "-" ? 1 : 2}]] getInst]
      if {![string match u_io_* [$register getName]]} {
        error "$name: [$register getName] is not an I/O register"
      }
    }
  }

  # Manhattan length between pin centroids
  foreach side {driver receiver} index {1 2} {
    set sx 0.0
    set sy 0.0
    foreach bit $bits {
      set box [[lindex $bit $index] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set cx($side) [um [expr {$sx / $width}]]
    set cy($side) [um [expr {$sy / $width}]]
  }
  set length [expr {abs($cx(receiver) - $cx(driver)) + abs($cy(receiver) - $cy(driver))}]
  set stages [expr {max(0, int(ceil($length / $reach)) - 1)}]
  set stages [expr {min($stages, $max_stages - $fixed)}]

  # Flops on the straight line, every bit of a stage at one point
  # DFFHQNx1 has only QN, so an odd stage count gets one inverter per bit
  # after its last flop to keep every bit's polarity.
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} { error "$name: no clock net $clock" }
  set inverters 0
  for {set i 0} {$i < $width} {incr i} {
    lassign [lindex $bits $i] net driver receiver
    if {$stages == 0} continue
    $receiver disconnect
    set feed $net
    for {set k 1} {$k <= $stages} {incr k} {
      set t [expr {double($k) / ($stages + 1)}]
      set x [expr {$cx(driver) + $t * ($cx(receiver) - $cx(driver))}]
      set y [expr {$cy(driver) + $t * ($cy(receiver) - $cy(driver))}]
      set flop [add_cell $flop_master stage_${name}_${k}_$i $x $y]
      set q    [odb::dbNet_create $block stage_${name}_${k}_${i}_q]
      [$flop findITerm D]   connect $feed
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm QN]  connect $q
      set feed $q
    }
    if {$stages % 2} {
      set inverter [add_cell $inverter_master stage_${name}_${stages}_${i}_inv $x $y]
      set restored [odb::dbNet_create $block stage_${name}_${stages}_${i}_n]
      [$inverter findITerm A] connect $feed
      [$inverter findITerm Y] connect $restored
      set feed $restored
      incr inverters
    }
    $receiver connect $feed
  }

  set flops [expr {$stages * $width}]
  set area [expr {$flops * [um [$flop_master getWidth]] * [um [$flop_master getHeight]]
                  + $inverters * [um [$inverter_master getWidth]] * [um [$inverter_master getHeight]]}]
  set added_area [expr {$added_area + $area}]
  incr total_flops $flops
  incr total_inverters $inverters
  puts $record [format "%-12s %6d %9.1f %6d %6d %6d %10d" $name $width $length $stages $max_stages \
                  $flops $inverters]
}

puts $record [format "%-12s %d" total_flops $total_flops]
puts $record [format "%-12s %d" total_inverters $total_inverters]
puts $record [format "%-12s %.2f" added_area_um2 $added_area]
puts $record [format "%-12s %s" bus_table $bus_table_sha256]
puts $record [format "%-12s %.1f" reach_um $reach]
close $record

# ==========================================================================
# Legalize
# ==========================================================================

# A stage point can fall inside a partition, farther from the nearest row
# than the legalizer's default reach of 27 um, so it may move 200 um.
global_connect
detailed_placement -max_displacement {200 200}
check_legal

# Every stage flop on its nearest tap
top_tree::attach

write_db $out/1_owner.odb
