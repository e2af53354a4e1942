# ==========================================================================
# setup.tcl
# Views, corners and layer RC for every top stage
# ==========================================================================

source $::env(FLOW_DIR)/islands.tcl

set platform        $::env(FLOW_HOME)/platforms/asap7
set arrangement     $::env(ARRANGEMENT)
set blocks          $::env(BLOCKS)
set masters         {swc_parser swc_bank swc_sched}
set cells_lib       $platform/lib/NLDM
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Cells
# The top's logic is RVT. The clock distribution and the taps' local trees
# use SLVT buffers, as the masters' own trees do, so that the top flops and
# the partition registers move alike from the slow to the fast corner.
set cell_libs  {AO_RVT_TAG_nldm_211120.lib.gz INVBUF_RVT_TAG_nldm_220122.lib.gz
                OA_RVT_TAG_nldm_211120.lib.gz SIMPLE_RVT_TAG_nldm_211120.lib.gz
                SEQ_RVT_TAG_nldm_220123.lib INVBUF_SLVT_TAG_nldm_220122.lib.gz}
set cell_lefs  {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
# The filler step needs fillers of each Vt that a row holds (DPL-0050)
set fill_cells {}
foreach vt {R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set clock_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                   BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc read_cells {tag {corner ""}} {
  global cells_lib cell_libs
  foreach lib $cell_libs {
    set path $cells_lib/asap7sc7p5t_[string map [list TAG $tag] $lib]
    if {$corner eq ""} {
      read_liberty $path
    } else {
      read_liberty -corner $corner $path
    }
  }
}

# Technology, cell and block abstracts, for a session that reads a netlist
# or a DEF. The abstract of a master with islands carries an OVERLAP
# footprint, and the platform's technology LEF leaves that layer out, so
# the session reads a run-time copy with it, in its own folder.
proc read_abstracts {} {
  global platform cell_lefs masters out
  read_lef [overlap_tech_lef $platform/lef/asap7_tech_1x_201209.lef $out/tech]
  foreach lef $cell_lefs { read_lef $platform/lef/$lef }
  foreach master $masters {
    if {[info exists ::env(LEF_COPIES)]} {
      read_lef $::env(LEF_COPIES)/$master.lef
    } else {
      read_lef [block_view $master *.lef]
    }
  }
}

# Global-route layers of the top
# The top uses about 2% of the routing resources, so with every layer
# derated alike the global router, which saves vias, put 69% of the planned
# buses' wire on M3, at nearly twice the resistance of M5. M2 and M3 are
# derated hard and kept for pin access and short nets.
proc routing_layers {} {
  set_global_routing_layer_adjustment M2-M3 0.85
  set_global_routing_layer_adjustment M4-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The stock clock builder under the taps, with SLVT buffers
proc build_local_trees {nets} {
  global clock_buffers
  unset_dont_use $clock_buffers
  clock_tree_synthesis -clk_nets $nets -sink_clustering_enable -repair_clock_nets \
    -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL
  set_dont_use $clock_buffers
}

# Placement check
# check_placement, with the padding failures of partitions whose islands
# hold cells accepted (islands.tcl); the report goes to the session's
# folder.
proc check_legal {} {
  check_placement_islands $::out/check_placement.rpt
}

proc block_view {master pattern} {
  set found [glob -nocomplain $::blocks/$master/$pattern]
  if {[llength $found] != 1} {
    error "$::blocks/$master: expected one $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc load_design {file} {
  global platform masters dont_use_cells

  # Corners
  source $platform/liberty_suppressions.tcl
  # The fast views carry arcs that the slow ones lack (XOR, HA), which the
  # timer reports for every cell when both corners are loaded.
  suppress_message STA 1111
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    read_cells $tag $corner
    foreach master $masters {
      read_liberty -corner $corner [block_view $master ${master}_${corner}.lib]
    }
  }

  # Design
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_abstracts
    read_verilog $file
    link_design swc
  }

  # Layer RC
  # The platform estimates clock wires at 51 ohm/um. The top's tree runs on
  # M5 and above, which has 19, and a top tree built on the stock figure
  # had 1.2 ns of insertion and 225 ps of skew at the partitions' clock pins.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops grid analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $dont_use_cells
}
