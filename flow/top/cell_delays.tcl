# ==========================================================================
# cell_delays.tcl
# Clock buffer delays of RVT and SLVT at the slow corner
# ==========================================================================

# Run as: OUT=dir sta -no_init -no_splash -exit cell_delays.tcl
# Each buffer is timed in a chain of six of its own kind (the mean of the
# middle two stages) and driving sixteen flop clock pins. tree.tcl scales
# its RVT tables by the SLVT to RVT ratio of these figures.
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT SLVT} { read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz }
read_liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Netlist
set cells {}
foreach vt {R SL} {
  foreach cell {BUFx12f BUFx6f BUFx16f BUFx10 BUFx8 BUFx4 BUFx3 BUFx2} { lappend cells ${cell}_ASAP7_75t_$vt }
}
file mkdir $::env(OUT)
set netlist $::env(OUT)/cell_delays.v
set file [open $netlist w]
puts $file "module top(input a);"
set k 0
foreach cell $cells {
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

# Timing
create_clock -name clock -period 1000 [get_ports a]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports a]
report_checks -to f0_0/D -unconstrained > /dev/null

proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
set k 0
foreach cell $cells {
  puts [format "%-22s chain %6.1f ps  sixteen flops %6.1f ps" $cell \
    [expr {([arrival u${k}_4/Y] - [arrival u${k}_2/Y]) / 2.0}] [arrival v$k/Y]]
  incr k
}
