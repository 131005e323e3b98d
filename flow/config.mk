# Flow settings of the ofdr block, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Design
export DESIGN_NAME = ofdr
export DESIGN_NICKNAME = ofdr
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export OFDR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Repair works on the slow and the fast corner at once
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# scan_en stays free in the flow so that shift paths get hold repair
export OFDR_SCAN_ENABLE_FREE = 1

# Cells the flow must not add. Delay cells stay free for hold repair.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
export SKIP_REPORT_METRICS = 1

# Floorplan
# The die is sized in floorplan_die.tcl from the synthesized cell area with
# every flip-flop counted as its scan twin and every tie split, plus the
# macros. The derivation is in the specification, Floorplan.
export FLOOR_UTILIZATION = 0.63
export FLOOR_ASPECT = 1.4
export FLOOR_MARGIN = 20
# Release 2.2's outline, held since (specification, Floorplan)
export FLOOR_DIE = 3115.36 2228.62
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_TWINS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_EXCLUDE = *_sync.first_stage*
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# Macros and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# Row rails must meet a strap stack at least every 60 um (each supply has a
# TopMetal1 strap every 50 um)
export RAIL_FEED_LIMIT = 60
export PIN_GAP = 260
export CLOCK_PIN_OFFSET = 230
# Lanes' band above the core's south edge, under the records island
export LANE_BAND = 1260
export LANE_BORDER_SHIFT = 100
export LANE_EAST_ROOM = 250
export RECORD_CHANNEL = 80

# Power grid
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# Placement and scan chains
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Repairs keep edges under 0.75 ns, against the kit's 2.5 ns, because
# sign-off read nets of weak gates with 0.8 to 1.1 ns edges in the
# transform's twiddle tables up to 0.2 ns later than the flow did
export SLEW_MARGIN = 70
# One site of padding either side in global placement spreads the
# transform's multipliers under the delay row, where global routing found
# Metal2 and Metal3 full between the records and the transform's memories
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Global placement judges routes against the whole capacity of each layer,
# while global routing holds part of it back, so cells swell from 90% of
# capacity on, not from 100%
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_setup.tcl
export TABLE_PAD_SITES = 2
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
# No net longer than this after the placement repair (flow/long_wires.tcl)
export POST_RESIZE_TCL = $(FLOW_DIR)/long_wires.tcl
export LONG_WIRE_LIMIT = 300
export SCAN_CHAINS = 16
export SCAN_BAND = 40

# Spare cells, a cluster every SPARE_PITCH um each way (specification,
# Spare cells and metal revision)
export SPARE_PITCH = 275
export SPARE_REACH = 200
export SPARE_REACH_MARGIN = 10
export SPARE_SEARCH = 150
export SPARE_MACRO_CLEARANCE = 30
export SPARE_ROW_WIDTH = 46
export SPARE_TIE_FANOUT = 8
export SPARE_MIX = sg13g2_sdfrbpq_1 2 sg13g2_inv_1 4 sg13g2_nand2_1 6 sg13g2_nor2_1 3 sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_a21o_1 3 sg13g2_buf_4 1

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TREE_FANOUT = 8
export CLOCK_TREE_MAX_SKEW = 0.3
export SRAM_CLOCK_LEAD = 0.3
export TREE_BALANCE_STEP = 0.1
export TREE_BALANCE_CELL = sg13g2_buf_4
# Sign-off extracts the slow corner with its maximum RC, which read up to
# 0.18 ns more on weak gates with long wires than the flow's extraction, so
# every repair aims 0.2 ns above zero setup slack
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1
export ROUTED_SETUP_SLACK_MARGIN = 0.2
# The routed repair's own extraction read fast-corner hold up to 0.13 ns
# better than sign-off on some endpoints (run 024), so it only repairs hold
# to zero. The hold ECO after it times parasitics extracted and scaled as
# sign-off's, which agreed with sign-off within 1 ps on all but the ports'
# reference registers, and aims 0.02 ns above zero for its own rerouting.
export ROUTED_HOLD_SLACK_MARGIN = 0.0
export HOLD_ECO_MARGIN = 0.02
# The same ECO first repairs setup on those parasitics, to 0.3 ns: the
# fill, which sign-off's extraction does not read, took up to 0.14 ns of
# setup at the slow corner when taken as grounded metal (run 031), and more
# where a weak cell drives a long net (below). It may buffer as well as
# resize, because the worst paths left after routing start at a memory's
# output pin on a 200 to 300 um net, where no cell can be resized (run 041).
export SETUP_ECO_MARGIN = 0.3
# Setup repair leaves recovery and clock-gating checks alone, so the ECO
# strengthens the cells on those paths to 1.0 ns: lane 0's gate enable
# path had 0.42 ns on these parasitics and 0.014 ns with the fill taken as
# grounded metal, because its two-input gate of the largest size drives
# 0.14 pF at 0.7 ns of slew (run 035), and the reset's chain of some 40
# small buffers to the buffer unit had 0.85 ns and -0.06 ns (run 039). On
# register paths under the same margin a cell of the largest size that
# takes over 0.3 ns gets a buffer: a one-size XNOR on 0.04 pF lost 0.25 ns
# to the fill (run 035).
export RECOVERY_ECO_MARGIN = 1.0
export DATAPATH_MAX_FANOUT = 24
# Clones split a wide flip-flop's sinks into groups of at most this many,
# because timing repair may later clone or remap a load gate and add sinks
export DATAPATH_CLONE_GROUP = 16
export RESET_REMOVAL_CELL = sg13g2_dlygate4sd3_1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Finishing
# Metal fill is its own stage after the filler cells (flow/metal_fill.py,
# rules in flow/metal_fill.json), so the flow's own fill step stays off.
export USE_FILL = 0
