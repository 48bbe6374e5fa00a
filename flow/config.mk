export DESIGN_NAME = aod
export DESIGN_NICKNAME = aod
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# INPUTS
# Synthesis runs outside the flow. The run-time platform copy carries the
# reserved tracks and the top-layer resistance.
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export PLATFORM_DIR = $(WORK_HOME)/platform/asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/aod.v
FLOW_SDC ?= $(firstword $(wildcard $(PROJECT_DIR)/constraints/aod_flow.sdc $(PROJECT_DIR)/constraints/aod_func.sdc))
export SDC_FILE = $(FLOW_SDC)
# The flow SDC leaves scan_en and test_mode without case analysis under this
# switch, so that shift paths get hold repair.
export TEST_INPUTS_FREE = 1

# LIBRARIES
# Setup at the slow corner, hold at the fast one. The macros have a single
# view, read in both.
export ASAP7_USE_VT ?= LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The RVT buffer views are read for the ports' driving cell only: without
# their LEF no RVT cell can be placed.
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DRIVER_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DRIVER_LIB_FAST)

# SYNTHESIS CHECKS
export POST_SYNTH_TCL = $(FLOW_DIR)/constraints.tcl

# FLOORPLAN
# The floorplan hook sizes the core from the netlist until the outline is
# frozen; from then on DIE_AREA and CORE_AREA stand here.
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.4
export OUTLINE_MARGIN = 2.16
# Frozen with the RTL: 52.0% of the core for the netlist of 38,483 cells.
export DIE_AREA = 0.000 0.000 216.000 155.520
export CORE_AREA = 2.160 2.160 213.840 153.360
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_checks.tcl
# Rows are cut 20 sites and 4 rows around each macro.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# Flops become scan flops once the outline stands.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/reserve.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# One pin a track, so that the 257 bus pins of each side fit the corridor.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
# The chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# LEGALIZATION
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# CLOCK TREE
# The SRAM clock pins are held off the tree and join its leaves afterwards,
# and the trunk nets get their rule then. Timing is repaired in the hook,
# after the SDC has been read again on the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(FLOW_SDC)
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_LEAF_LAYERS = M2-M5
export HOLD_SLACK_MARGIN = 15

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_checks.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/wire_checks.tcl

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
