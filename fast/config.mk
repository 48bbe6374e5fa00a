FAST_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FAST_DIR)/../flow/config.mk

# FLOORPLAN
# Every signal pin goes to its release 1.3 place and is fixed, so the pin
# placer finds nothing to place later on.
FAST_PIN_SCRIPT ?= $(FAST_DIR)/pins.tcl
export IO_CONSTRAINTS = $(FAST_PIN_SCRIPT)

# PLACEMENT
# With every pin fixed the flow skips its placement without pins, which the
# chains are stitched by, so the hook places the cells first.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FAST_DIR)/stitch.tcl

# CLOCK TREE
# Spare groups go in after detailed placement, ahead of the tree.
export PRE_CTS_TCL = $(FAST_DIR)/clock_pre.tcl

# ROUTING
# The scan enable check leaves out the tied spare flops.
export POST_GLOBAL_ROUTE_TCL = $(FAST_DIR)/route_checks.tcl
