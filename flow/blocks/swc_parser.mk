# ==========================================================================
# swc_parser.mk
# ORFS configuration of the parser master
# ==========================================================================

export DESIGN_NAME = swc_parser
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Floorplan
ifeq ($(ARRANGEMENT),mini)
export DIE_AREA  = 0 0 44 44
export CORE_AREA = 1 1 43 43
else
export DIE_AREA  = 0 0 76 76
export CORE_AREA = 1 1 75 75
endif

# Islands
# The hook runs once the grid is built, so that the rails and straps stay
# in each island.
export ISLANDS_FILE = $(BLOCKS_DIR)/swc_parser.islands.tcl
export ARRANGEMENT
export POST_PDN_TCL = $(BLOCKS_DIR)/islands.tcl
