# ==========================================================================
# swc_parser.islands.tcl
# Repeater islands of the parser master
# ==========================================================================

# Each island is {name x0 y0 x1 y1} in um, in master coordinates. The block
# flow and the top both read this file, and a change here means the parser
# must be hardened again.
#
# The parser holds no SRAM, so its clock tree and routes pass around an
# island on every layer. The island lies east of the middle, between the
# logic of the rx side and that of the bank side, on an even number of
# rows from an R0 row: 20 rows of the full parser (10.8 x 5.4 um) and 10
# of the mini one (5.4 x 2.7 um).
set islands(swc)  {{rep 54.000 33.480 64.800 38.880}}
set islands(mini) {{rep 24.840 17.280 30.240 19.980}}
