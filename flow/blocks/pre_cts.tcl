# ==========================================================================
# pre_cts.tcl
# Clock wire estimate and SRAM clock pins held off the tree
# ==========================================================================

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and above, which has 19.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, which clocked
# a full bank's pin registers up to 180 ps away from the SRAMs. The SRAMs'
# clock pins come off the clock net here and go onto the register tree's
# nearest leaf net once the tree is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" && \
         [[$iterm getMTerm] getName] ne "clk" } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins held off the tree"
