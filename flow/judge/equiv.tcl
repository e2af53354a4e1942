# ==========================================================================
# equiv.tcl
# Final netlist against the staged start netlist
# ==========================================================================

yosys -import

set cell_libs      $::env(CELL_LIBS)
set partition_libs $::env(PARTITION_LIBS)
set reference      $::env(REFERENCE)
set final          $::env(FINAL)
set flop_list      $::env(FLOPS)
set depth          $::env(DEPTH)
set out            $::env(OUT)
set partitions     {swc_parser swc_bank swc_sched}

# ==========================================================================
# Read
# ==========================================================================

# Cells get their Liberty functions, partitions stay black boxes. A cell
# without a function (the clock gate) is left unknown, so a netlist that
# uses one cannot be proven.
foreach lib $cell_libs {
  read_liberty -ignore_miss_func $lib
}
foreach lib $partition_libs {
  read_liberty -lib $lib
}

read_json $reference
yosys rename swc gold
read_verilog $final
yosys rename swc gate

# Tap, fill and decap cells have no pins and no Liberty function
delete gate/t:TAPCELL* gate/t:FILLER* gate/t:DECAP*

# Yosys marks the JSON module as the top, which would drop the other side
setattr -mod -unset top gold gate
hierarchy -check

# ==========================================================================
# Prepare both sides
# ==========================================================================

set handle [open $flop_list]
set flops {}
foreach line [split [read $handle] "\n"] {
  if {[llength $line] > 0} {
    lappend flops [lindex $line 0]
  }
}
close $handle

# Sequential cells of the final netlist, listed before they are flattened
tee -q -o $out/final_flops.txt select -list gate/t:*DFF* gate/t:SDF* gate/t:DHL* gate/t:DLL* gate/t:ICG*

flatten gold gate

# Every stage flop's clock pin becomes an output of its own, so the proof
# also covers which clock each flop takes through the tree and the muxes.
foreach side {gold gate} {
  set pins {}
  foreach flop $flops {
    lappend pins "$side/w:$flop.CLK"
  }
  if {[llength $pins] > 0} {
    tee -q -o $out/${side}_clock_pins.txt select -count {*}$pins
    expose {*}$pins
  }
}

# Partition pins become chip ports: inputs become outputs and outputs
# become inputs
foreach side {gold gate} {
  set cells {}
  foreach master $partitions {
    lappend cells "$side/t:$master"
  }
  expose -evert {*}$cells
}

# Supply pins are no logic. The start netlist carries them as chip ports
# and partition pins, and the final netlist leaves them out.
foreach side {gold gate} {
  delete -port $side/x:VDD $side/x:VSS $side/x:*.VDD $side/x:*.VSS
}

# Only ports are compared, because a net name of the start may sit on the
# other side of a stage in the final netlist
yosys rename -hide gold/w:* gold/x:* %d
yosys rename -hide gate/w:* gate/x:* %d
tee -q -o $out/gold_ports.txt select -list gold/x:*
tee -q -o $out/gate_ports.txt select -list gate/x:*

# ==========================================================================
# Prove
# ==========================================================================

# equiv_simple unrolls each output's cone DEPTH cycles back from free
# flop states. A feed-forward top of at most DEPTH - 1 stages is therefore
# proven from any start state. equiv_induct is not run, because it proves
# only that outputs stay equal once they have been equal.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq $depth
tee -o $out/equiv_status.txt equiv_status
equiv_status -assert
