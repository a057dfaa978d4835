# Jaluit-SRE layout settings

export DESIGN_NAME = jaluit_sre
export DESIGN_NICKNAME = jaluit_sre
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Constraints. The root Makefile brings in the synthesized netlist in place
# of the flow's own synthesis, so the flow starts from 1_synth.
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Cells: LVT first, so flip-flops, clock buffers, taps and fill are LVT
export ASAP7_USE_VT = LVT SLVT

# Macros
SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# Corners: SS for setup and hold, FF for hold. The SRAMs have one typical
# view, which serves at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Floorplan: 2:1 at 54% of the core, cells, taps and macros counted. The
# outline is that of release 1.0, which the SoC's floorplan holds, so it is
# fixed here and no longer follows the netlist.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16
export DIE_AREA = 0 0 301.320 150.660
export CORE_AREA = 2.160 2.160 299.160 148.500
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl

# Macros and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export TAP_DISTANCE = 25

# Scan flip-flops and bit-slice slots, then the power grid, whose M5 pairs
# follow the slot columns
export PRE_PDN_TCL = $(FLOW_DIR)/scripts/registers.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/column_room.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/column_room.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/column_room.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/synthesized.tcl

# Clock tree: the project's trunk and port branch, then timing repair after
# the constraints are read again with the tree built
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Routing: M8 and M9 carry the SoC's supply. The run stops after global
# routing unless it has converged, and after detailed routing on any
# violation.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/routed.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/detail_routed.tcl

# Final report and GDS. M8 and M9 get resistance for the drop analysis, and
# every SRAM stays a black box in the GDS, because the platform draws none.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final.tcl
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export FINAL_SETUP_MARGIN = 25
export ECO_FILL_CELLS = $(FILL_CELLS)
export GDS_ALLOW_EMPTY = fake.*

# The last hold repair reads the routed layout's parasitics as sign-off
# extracts them, which the root Makefile writes before this stage
export ECO_SPEF = $(RESULTS_DIR)/5_route_rcx.spef
