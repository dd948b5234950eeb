export PLATFORM = ihp-sg13g2
export DESIGN_NAME = atr_top
export DESIGN_NICKNAME = atr_top
export NUM_CORES = 8

# INPUTS
export SDC_FILE = $(ATR_ROOT)/constraints/atr_top_layout.sdc
export LOAD_ADDITIONAL_FILES = 0
export SKIP_REPORT_METRICS = 1
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
PART_ABSTRACT = $(ATR_BUILD)/atr_part/abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PART_ABSTRACT)/atr_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(ATR_BUILD)/atr_part/results/ihp-sg13g2/atr_part/base/6_final.gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PART_ABSTRACT)/atr_part_func_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PART_ABSTRACT)/atr_part_func_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export PLAN_DIR = $(ATR_BUILD)/atr_top/plan
include $(PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(ATR_FLOW)/scripts/tracks.tcl
export FASTROUTE_TCL = $(ATR_FLOW)/scripts/fastroute.tcl
export FOOTPRINT_TCL = $(ATR_FLOW)/scripts/floorplan_setup.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(ATR_FLOW)/scripts/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ATR_FLOW)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(ATR_FLOW)/scripts/pdn_top.tcl
export POST_PDN_TCL = $(ATR_FLOW)/scripts/power_vias.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(ATR_FLOW)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(ATR_FLOW)/scripts/padding.tcl
# Both stages of each reset synchronizer go to the head of their chain.
export SCAN_HEAD_PATTERN = u_rst_[ac]*

# CLOCK TREE
# The tree is balanced against the partitions' insertion delay, which their
# timing views give. The SRAMs are moved onto their capture gates' nets once
# the tree is built, and the trunks then get their own rule.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none \
  $(CTS_SKEW_ARGS)
export CLOCK_TRUNK_LAYERS = Metal4 Metal5
export PRE_CTS_TCL = $(ATR_FLOW)/scripts/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TAPS_TCL = $(ATR_FLOW)/scripts/sram_taps.tcl
export POST_CTS_TCL = $(ATR_FLOW)/scripts/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
# Hold into the SRAMs' inputs needs a wider margin, and flat timing read the
# input ports' paths up to 0.13 ns shorter on hold, and the back end's long
# paths up to 0.66 ns longer on setup, than the top's own session.
export HOLD_SLACK_MARGIN = 0.3
export SETUP_SLACK_MARGIN = 0.3
export SHIFT_SDC = $(ATR_ROOT)/constraints/atr_top_shift_layout.sdc
# A wider margin in shift mode put delay cells on functional paths that this
# repair does not time.
export SHIFT_HOLD_MARGIN = 0.3
# The reset ports have no hold check in functional mode, but in shift mode
# they feed the synchronizers' first stage as clocked inputs.
export SHIFT_HOLD_PORTS = rst_n rst_axi_n

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export GRT_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(ATR_FLOW)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ATR_FLOW)/scripts/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(ATR_FLOW)/scripts/route_trunks.tcl
export POST_DETAIL_ROUTE_TCL = $(ATR_FLOW)/scripts/trunk_clearance.tcl
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
