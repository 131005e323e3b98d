# The installed tools and the steps that call them

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
OPENROAD = openroad
THREADS = 8

# Synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ofdr.v

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	  SYNTH_THREADS=$(THREADS) OFDR_SCAN_ENABLE_FREE=1 \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 flow/unit_cells.py $(SYNTH_NETLIST) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) | tee $(SYNTH_DIR)/units.txt

# Layout, one stage a call, each redone only when its inputs change
FLOW_WORK = $(abspath build/flow)
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ofdr/base
STAMPS = $(FLOW_WORK)/stamps
STAGE = WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  ORFS="$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)" flow/stage.sh

floorplan: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(STAGE) netlist - $(RESULTS)/1_synth.odb $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk -- do-1_synth
	$(STAGE) floorplan $(STAMPS)/netlist $(RESULTS)/2_1_floorplan.odb flow/floorplan_die.tcl flow/scan_swap.tcl -- do-2_1_floorplan
	$(STAGE) macros $(STAMPS)/floorplan $(RESULTS)/2_2_floorplan_macro.odb flow/macro_place.tcl flow/pin_place.tcl -- do-2_2_floorplan_macro
	$(STAGE) grid $(STAMPS)/macros $(RESULTS)/2_floorplan.odb flow/grid.tcl flow/grid_check.tcl -- \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place: floorplan
	$(STAGE) global_place $(STAMPS)/grid $(RESULTS)/3_4_place_resized.odb flow/config.mk -- \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(STAGE) detail_place $(STAMPS)/global_place $(RESULTS)/3_place.odb flow/config.mk -- \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_IN=$(RESULTS)/3_place.odb SDC_IN=$(RESULTS)/3_place.sdc LIB_FILES="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  REPORT_DIR=$(FLOW_WORK)/reports $(LAYPNR) -exit -threads $(THREADS) flow/placed_timing.tcl 2>&1 | tee $(FLOW_WORK)/placed_timing.log
	DEF_IN=$(FLOW_WORK)/def/detail_place.def IMAGE=$(FLOW_WORK)/placed.png LEF_FILES="$(TECH_LEF_FLOW) $(STDCELL_LEF) $(SRAM_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	python3 scripts/check_floorplan.py --floorplan $(FLOW_WORK)/def/grid.def --placed $(FLOW_WORK)/def/detail_place.def \
	  --config flow/config.mk --lanes $(LANES) --lef $(STDCELL_LEF) $(SRAM_LEFS)
