# ==========================================================================
# cell_delays.tcl
# Clock buffer and wire delays at slow and fast
# ==========================================================================

# Run as: OUT=dir openroad -no_init -no_splash -exit cell_delays.tcl
# Each buffer is timed in a chain of six of its own kind (the mean of the
# middle two stages) and driving sixteen flop clock pins. tree.tcl scales
# its RVT tables by the ratios of these figures. The wire chains are six
# BUFx12f with 100 or 150 um of wire between stages, timed at the
# distribution's clock wire figure and at the platform's M2 and M4 ones.
source $::env(FLOW_DIR)/tree.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  }
  read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Netlist: cells and their stage spacing (um)
set chains {}
foreach vt {R L SL} {
  foreach cell {BUFx12f BUFx6f BUFx16f BUFx10 BUFx8 BUFx4 BUFx3 BUFx2} {
    lappend chains ${cell}_ASAP7_75t_$vt 0.0
  }
}
lappend chains BUFx12f_ASAP7_75t_SL 100.0 BUFx12f_ASAP7_75t_SL 150.0
file mkdir $::env(OUT)
set netlist $::env(OUT)/cell_delays.v
set file [open $netlist w]
puts $file "module top(input a);"
set k 0
foreach {cell spacing} $chains {
  set previous a
  for {set i 0} {$i < 6} {incr i} {
    puts $file "wire n${k}_$i; $cell u${k}_$i (.A($previous), .Y(n${k}_$i));"
    set previous n${k}_$i
  }
  puts $file "wire d$k; $cell v$k (.A(a), .Y(d$k));"
  for {set i 0} {$i < 16} {incr i} {
    puts $file "wire q${k}_$i; DFFHQNx1_ASAP7_75t_R f${k}_$i (.CLK(d$k), .D(a), .QN(q${k}_$i));"
  }
  incr k
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design top

# Placement
# Each chain has a row of its own, and its stages stand their spacing apart
set length [expr {6 * 150.0 + 20}]
set height [expr {[llength $chains] / 2 * 2.16 + 20}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $length $height] \
  -core_area [list 1 1 [expr {$length - 1}] [expr {$height - 1}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  regexp {^[uvf](\d+)_?(\d*)} [$inst getName] -> k i
  set x 10.0
  if {[string match u* [$inst getName]]} { set x [expr {10.0 + $i * [lindex $chains [expr {2 * $k + 1}]]}] }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round((10.0 + $k * 2.16) * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Timing
create_clock -name clock -period 1000 [get_ports a]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports a]
sta::find_timing

proc stage {k corner} {
  expr {([top_tree::arrival u${k}_4/Y $corner] - [top_tree::arrival u${k}_2/Y $corner]) / 2.0}
}

# Cells, with ideal wires
set k 0
foreach {cell spacing} $chains {
  if {$spacing == 0.0} {
    set line [format "%-22s" $cell]
    foreach corner {slow fast} {
      append line [format "  %s chain %6.1f ps, sixteen flops %6.1f ps" $corner [stage $k $corner] \
        [top_tree::arrival v$k/Y $corner]]
    }
    puts $line
  }
  incr k
}

# Wire chains
# The estimate takes these nets for signal nets, so each figure is set for
# both kinds.
source $platform/setRC.tcl
foreach figure {distribution M2 M4} {
  if {$figure eq "distribution"} {
    top_tree::clock_wires
    set_wire_rc -signal -resistance 0.0235 -capacitance 0.078
  } else {
    set_wire_rc -clock -layer $figure
    set_wire_rc -signal -layer $figure
  }
  estimate_parasitics -placement
  sta::find_timing
  set k 0
  foreach {cell spacing} $chains {
    if {$spacing > 0.0} {
      puts [format "%-22s %3.0f um of %-12s  slow stage %6.1f ps  fast stage %6.1f ps" $cell $spacing \
        $figure [stage $k slow] [stage $k fast]]
    }
    incr k
  }
}
