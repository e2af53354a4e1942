# ==========================================================================
# pdn.tcl
# Top power grid: rails, channel straps, mesh
# ==========================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.60 -offset 2.000

# Mesh
# No signal routes above M7, so a VDD-VSS pair may take 4.0 of every
# 10.8 um of M8 and M9. The deck allows 2.0 um at most on either and
# spaces wires over 1.0 um wide by 1.0 um.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0

# Vias
# V6 to V8 cuts go at the deck's pitch, since pdngen's default arrays
# break its via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M5 straps of their own grid, joined from the
# top's M6 straps above them. A bank's M6 and M7 obstructions over its
# SRAMs are top-level obstructions here (start.tcl), away while this runs,
# so that the M6 and M7 straps cross the SRAMs as well.
define_pdn_grid -name partitions -macro -cells {swc_parser swc_bank swc_sched} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
