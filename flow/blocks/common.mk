# ==========================================================================
# common.mk
# ORFS settings shared by the swc masters
# ==========================================================================

# harden.sh runs a copy of flow/blocks and names the checkout in REPO_DIR
ARRANGEMENT       ?= mini
export BLOCKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR          ?= $(abspath $(BLOCKS_DIR)/../..)
RTL_DIR           := $(REPO_DIR)/tests/cases/swc/rtl

export PLATFORM        = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# ==========================================================================
# Synthesis
# ==========================================================================

# Shared RTL, with the arrangement's generated package first
RTL_FILES = $(filter-out %/swc.sv %/swc_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
export VERILOG_FILES      = $(REPO_DIR)/tests/cases/$(ARRANGEMENT)/rtl/swc_pkg.sv $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 400

# The platform synthesizes against its fast corner unless told otherwise
export CORNER = WC

# With the stock adder map (FAx1, HAxp5) and RVT alone, the link counters
# came out 500 ps over the period at synthesis. Adders are left to ABC, and
# every flavour is allowed, SLVT first so that flops and the tree take it.
export ADDER_MAP_FILE =
export ASAP7_USE_VT   = SLVT LVT RVT

# The floorplan's timing repair ran 19 minutes on the full scheduler
# without moving its worst slack, so synthesis buffers are removed there
# and repair starts once the tree is built.
export REMOVE_ABC_BUFFERS = 1

export SDC_FILE  = $(BLOCKS_DIR)/$(DESIGN_NAME).sdc
export BLOCK_SDC = $(SDC_FILE)

# ==========================================================================
# Corners
# ==========================================================================

# fakeram ships one typical view, used at both corners with a 10% derate
FAKERAM_LIBS = $(foreach ram,$(FAKERAM),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
FAKERAM_LEFS = $(foreach ram,$(FAKERAM),$(PLATFORM_DIR)/lef/$(ram).lef)

export ADDITIONAL_LIBS = $(FAKERAM_LIBS)
export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

# ==========================================================================
# Floorplan
# ==========================================================================

export PDN_TCL = $(BLOCKS_DIR)/pdn.tcl

# Pins are constrained once the macros are placed, so that the scheduler's
# north pins can keep clear of its macro row
export PRE_IO_PLACEMENT_TCL = $(BLOCKS_DIR)/$(DESIGN_NAME).pins.tcl

# fakeram pins all sit on one edge of the macro (M4) and need 50 ps of hold
# at every corner. Each macro faces open rows or a channel wide enough for
# its pin registers and about five hold buffers per input.
export MACRO_PLACEMENT_TCL = $(BLOCKS_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# ==========================================================================
# Placement and clock tree
# ==========================================================================

# Port budgets count from the built tree, so repair waits for it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCKS_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(BLOCKS_DIR)/post_cts.tcl

# Hold at the fast corner read 8 ps worse after routing than the flow saw,
# and reads a few ps worse again in flat timing at the top.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 20

# ==========================================================================
# Routing
# ==========================================================================

# The top uses M6 and M7 over the blocks
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M5
export PRE_GLOBAL_ROUTE_TCL = $(BLOCKS_DIR)/global_route.tcl
