export DESIGN_NAME = layout_probe
export DESIGN_NICKNAME = layout_probe
export PLATFORM = asap7
export ASAP7_USE_VT = LVT

PROBE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(PROBE_DIR)/../..)

# INPUTS
# PROBE_WORK holds the netlist, the constraints and the run-time platform
# copy with the reserved tracks.
export PLATFORM_DIR = $(PROBE_WORK)/platform/asap7
export SYNTH_NETLIST_FILES = $(PROBE_WORK)/layout_probe.v
export SDC_FILE = $(PROBE_WORK)/layout_probe.sdc

# FLOORPLAN
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The block's own grid, whose straps keep clear of the reserved tracks
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROBE_DIR)/layout_probe_reserve.tcl

# PADDING AND CLOCK LAYERS
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROBE_DIR)/layout_probe_route.tcl
export SKIP_REPORT_METRICS = 1
