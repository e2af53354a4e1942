# ==========================================================================
# swc_sched.mk
# ORFS configuration of the scheduler master
# ==========================================================================

export DESIGN_NAME = swc_sched
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Floorplan
# The SRAMs stand on the north edge flush with its west and east corners,
# each facing the logic between them. A macro mid-way along the edge cut the
# logic in two, and a pair facing each other across a channel in one corner
# left the channel reachable only from below. Global routing overflowed
# across the macros in both.
ifeq ($(ARRANGEMENT),mini)
FAKERAM              = fakeram7_256x32
export DIE_AREA      = 0 0 68 68
export CORE_AREA     = 1 1 67 67
else
FAKERAM              = fakeram7_2048x39
export DIE_AREA      = 0 0 178 232
export CORE_AREA     = 1 1 177 231
export MACRO_FLIP    = 1
endif
export MACRO_CHANNEL = 12
export MACRO_ALIGN   = sides
