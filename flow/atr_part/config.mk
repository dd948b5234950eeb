export PLATFORM = ihp-sg13g2
export DESIGN_NAME = atr_part
export DESIGN_NICKNAME = atr_part
export NUM_CORES = 8

# INPUTS
# The netlist comes from synthesis, and flow.mk puts it into the results folder
# in place of the stock flow's own synthesis.
export SDC_FILE = $(ATR_ROOT)/constraints/atr_part_layout.sdc
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export PLAN_DIR = $(ATR_BUILD)/atr_part/plan
include $(PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(ATR_FLOW)/scripts/tracks.tcl
export FASTROUTE_TCL = $(ATR_FLOW)/scripts/fastroute.tcl
export FOOTPRINT_TCL = $(ATR_FLOW)/scripts/floorplan_setup.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(ATR_FLOW)/scripts/post_floorplan.tcl
export PDN_TCL = $(ATR_FLOW)/scripts/pdn_part.tcl
export POST_PDN_TCL = $(ATR_FLOW)/scripts/power_vias.tcl

# PLACEMENT
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(ATR_FLOW)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(ATR_FLOW)/scripts/padding.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves as well. The trunks get
# their own rule after the tree is built, so the builder applies none.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none \
  $(CTS_SKEW_ARGS)
export CLOCK_TRUNK_LAYERS = Metal3 Metal4
export PRE_CTS_TCL = $(ATR_FLOW)/scripts/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ATR_FLOW)/scripts/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
# At the top each partition's clock arrives with its own latency, and flat
# timing read its input and scan-in paths up to 0.12 ns shorter on hold than
# the partition alone. The extracted wires also cost the long adder paths up
# to 0.33 ns more than the estimates that the repairs work from.
export HOLD_SLACK_MARGIN = 0.12
export SETUP_SLACK_MARGIN = 0.15
export SHIFT_SDC = $(ATR_ROOT)/constraints/atr_part_shift.sdc
export SHIFT_HOLD_MARGIN = 0.12

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export GRT_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.15 Metal4 0.15
export PRE_GLOBAL_ROUTE_TCL = $(ATR_FLOW)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ATR_FLOW)/scripts/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(ATR_FLOW)/scripts/route_trunks.tcl
export POST_DETAIL_ROUTE_TCL = $(ATR_FLOW)/scripts/trunk_clearance.tcl
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5

# FINISH
# Decap cells break Metal1 spacing next to the rails, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
