FAST_B_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FAST_B_DIR)/../fast/config.mk

# CLOCK TREE
# The 1.0 hook calls repair_timing_helper once it has read the SDC again on
# the built tree. The variant's hook defines that call: SRAM clock offset,
# chain order along the tree, then the guarded repair.
export POST_CTS_TCL = $(FAST_B_DIR)/clock_post.tcl
export SRAM_CLOCK_OFFSET = 50
# Leaf nets whose clocks arrive within 5 ps at FF are taken in order of x.
# A hop between leaf nets needs about one hold buffer whatever their order,
# and strict order of arrival nearly doubled the hops' wire.
export SCAN_ARRIVAL_BAND = 5
export CTS_SETUP_MARGIN = 20
# The repairs take the platform's list without the kit's hold buffers
# HB2xp67 to HB4xp67. Placement keeps the platform's list, since its repair
# would take them as buffers.
export REPAIR_DONT_USE_CELLS := $(strip $(file <$(FAST_B_DIR)/dont_use.txt))

# ROUTING
# The global route's own repair runs under the same guard.
export PRE_GLOBAL_ROUTE_TCL = $(FAST_B_DIR)/route_pre.tcl
export GRT_SETUP_MARGIN = 15
# SLVT cells return to LVT while setup keeps 15 ps over that margin.
export SLVT_RECOVERY_FLOOR = 15
