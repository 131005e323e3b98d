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
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# scan_en stays free in the flow so that shift paths get hold repair
export OFDR_SCAN_ENABLE_FREE = 1

# Cells the flow must not add. Delay cells stay free for hold repair.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*

# Floorplan
# The die is sized in floorplan_die.tcl from the synthesized cell area with
# every flip-flop counted as its scan twin and every tie split, plus the
# macros. At LANES = 3 the first synthesis gave 3.18 mm2 of cells and
# 1.10 mm2 of macros, so the core is 4.28 / 0.63 = 6.79 mm2 (3,091 x 2,200 um)
# and the die, with 20 um margins, 3,131 x 2,240 um or 7.01 mm2. The plan's
# estimate was 2,680 x 1,915 um from 2.1 mm2 of cells.
export FLOOR_UTILIZATION = 0.63
export FLOOR_ASPECT = 1.4
export FLOOR_MARGIN = 20
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_TWINS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_EXCLUDE = *_sync.first_stage*
export SCAN_CHAINS = 16
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# Macros and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PIN_GAP = 260
export CLOCK_PIN_OFFSET = 230

# Power grid
export PDN_TCL = $(FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
