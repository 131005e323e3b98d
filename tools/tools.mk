# The installed tools and the steps that call them

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# The machine's installation, where the environment does not name it
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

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

# Release 2.4 is a metal-only change of release 2.3's layout, so the layout
# stages start from release 2.3's committed netlist and end in the base
# copy; the ECO stage (tools/eco.mk) then writes the final layout
LAYOUT_NETLIST = $(BASE_NETLIST)
LAYOUT_FINAL_DIR = $(BASE_DIR)

# Layout, one stage a call, each redone only when its inputs change
FLOW_WORK = $(abspath build/flow)
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ofdr/base
STAMPS = $(FLOW_WORK)/stamps
STAGE = WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
  ORFS="$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)" flow/stage.sh

floorplan: $(LAYOUT_NETLIST)
	mkdir -p $(RESULTS)
	cp $(LAYOUT_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(STAGE) netlist - $(RESULTS)/1_synth.odb $(LAYOUT_NETLIST) constraints/func.sdc flow/config.mk tools/tools.mk -- do-1_synth
	$(STAGE) floorplan $(STAMPS)/netlist $(RESULTS)/2_1_floorplan.odb flow/floorplan_die.tcl flow/scan_swap.tcl flow/tracks.tcl -- do-2_1_floorplan
	$(STAGE) macros $(STAMPS)/floorplan $(RESULTS)/2_2_floorplan_macro.odb flow/config.mk flow/macro_place.tcl flow/pin_place.tcl -- do-2_2_floorplan_macro
	$(STAGE) grid $(STAMPS)/macros $(RESULTS)/2_floorplan.odb flow/rows.tcl flow/grid.tcl flow/grid_check.tcl -- \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place: floorplan
	$(STAGE) global_place $(STAMPS)/grid $(RESULTS)/3_4_place_resized.odb flow/config.mk flow/global_place_setup.tcl flow/table_padding.tcl flow/lane_regions.tcl flow/global_place_done.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/long_wires.tcl -- \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(STAGE) detail_place $(STAMPS)/global_place $(RESULTS)/3_place.odb flow/config.mk -- \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_IN=$(RESULTS)/3_place.odb SDC_IN=$(RESULTS)/3_place.sdc LIB_FILES="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  REPORT_DIR=$(FLOW_WORK)/reports $(LAYPNR) -exit -threads $(THREADS) flow/placed_timing.tcl 2>&1 | tee $(FLOW_WORK)/placed_timing.log
	DEF_IN=$(FLOW_WORK)/def/detail_place.def IMAGE=$(FLOW_WORK)/placed.png LEF_FILES="$(TECH_LEF_FLOW) $(STDCELL_LEF) $(SRAM_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	python3 scripts/check_floorplan.py --floorplan $(FLOW_WORK)/def/grid.def --placed $(FLOW_WORK)/def/detail_place.def \
	  --config flow/config.mk --lanes $(LANES) --lef $(STDCELL_LEF) $(SRAM_LEFS)

cts: place
	$(STAGE) cts $(STAMPS)/detail_place $(RESULTS)/4_cts.odb flow/config.mk flow/cts_setup.tcl flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_latency.tcl \
	  flow/fanout_clones.tcl flow/routing_layers.tcl constraints/func.sdc -- do-4_1_cts do-4_cts

route: cts
	POST_GLOBAL_ROUTE_TCL=$(abspath tools/global_route_overflow.tcl) \
	  $(STAGE) global_route $(STAMPS)/cts $(RESULTS)/5_1_grt.odb flow/config.mk flow/routing_layers.tcl tools/global_route_overflow.tcl -- do-5_1_grt
	POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl) \
	  $(STAGE) detail_route $(STAMPS)/global_route $(RESULTS)/5_2_route.odb flow/config.mk tools/routed_repair.tcl -- do-5_2_route
	$(MAKE) --no-print-directory hold-eco
	$(STAGE) fill $(STAMPS)/hold_eco $(RESULTS)/5_route.odb flow/config.mk -- do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory metal-fill

# Hold ECO on the routed database, against parasitics extracted and scaled
# as sign-off extracts them. It rewrites 5_2_route.odb, and runs again only
# when the routed stage or its own inputs change.
HOLD_ECO_DIR = $(FLOW_WORK)/hold_eco
HOLD_ECO_INPUTS = tools/hold_eco.tcl flow/views_extract.tcl flow/write_def.tcl flow/routing_layers.tcl constraints/func.sdc flow/config.mk
HOLD_ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
hold-eco:
	@wanted=$$(cat $(STAMPS)/detail_route $(HOLD_ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAMPS)/hold_eco ] && [ "$$(cat $(STAMPS)/hold_eco)" = "$$wanted" ]; then \
	  echo "hold_eco: inputs unchanged, kept $(RESULTS)/5_2_route.odb"; exit 0; fi; \
	rm -f $(STAMPS)/hold_eco; mkdir -p $(HOLD_ECO_DIR); \
	ODB_IN=$(RESULTS)/5_2_route.odb DEF_OUT=$(HOLD_ECO_DIR)/route.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(HOLD_ECO_DIR)/def.log 2>&1 && \
	VIEWS_DIR=$(HOLD_ECO_DIR) DEF_IN=$(HOLD_ECO_DIR)/route.def VIEW_LEFS="$(VIEW_LEFS)" RCX_RULES=$(VIEW_RULES) \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/views_extract.tcl > $(HOLD_ECO_DIR)/extract.log 2>&1 && \
	OFDR_SCAN_ENABLE_FREE=1 OFDR_SDC=$(abspath constraints/func.sdc) FLOW_DIR=$(abspath flow) ECO_DIR=$(HOLD_ECO_DIR) \
	  HOLD_ECO_MARGIN=$$(sed -n 's/^export HOLD_ECO_MARGIN = //p' flow/config.mk) \
	  SETUP_ECO_MARGIN=$$(sed -n 's/^export SETUP_ECO_MARGIN = //p' flow/config.mk) \
	  RECOVERY_ECO_MARGIN=$$(sed -n 's/^export RECOVERY_ECO_MARGIN = //p' flow/config.mk) \
	  ODB_IN=$(RESULTS)/5_2_route.odb ODB_OUT=$(RESULTS)/5_2_route.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SLOW_LIBS="$(HOLD_ECO_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)" \
	  FAST_LIBS="$(HOLD_ECO_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)" \
	  $(LAYPNR) -exit -threads $(THREADS) tools/hold_eco.tcl > $(HOLD_ECO_DIR)/eco.log 2>&1 && \
	grep '^Hold ECO\|^Setup ECO\|^Recovery ECO' $(HOLD_ECO_DIR)/eco.log && echo $$wanted > $(STAMPS)/hold_eco

# Metal fill of the routed database, after the filler cells. It streams the
# unfilled layout, fills each layer from the real shapes (macros and cells
# included) and puts the boxes into the database, reading 5_3_fillcell.odb
# and writing 5_route.odb. It runs again when its inputs change or when the
# filler stage has copied an unfilled 5_route.odb over it.
# Activ fill goes outside the rows and macros in the same stage. The
# technology LEF has no Activ layer, so the squares stay a list beside the
# database and are drawn into the merged GDS by the gds step.
METAL_FILL_DIR = $(FLOW_WORK)/results/ihp-sg13g2/ofdr/fill
METAL_FILL_INPUTS = flow/metal_fill_context.tcl flow/metal_fill.py flow/metal_fill.tcl flow/metal_fill.json \
  flow/activ_fill.py flow/activ_fill.json flow/config.mk
METAL_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
ACTIV_FILL_BOXES = $(METAL_FILL_DIR)/Activ.txt
metal-fill:
	@wanted=$$( (sha256sum $(RESULTS)/5_3_fillcell.odb $(METAL_FILL_INPUTS) | cut -d' ' -f1) | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAMPS)/metal_fill ] && [ "$$(head -1 $(STAMPS)/metal_fill)" = "$$wanted" ] && \
	   [ "$$(tail -1 $(STAMPS)/metal_fill)" = "$$(sha256sum $(RESULTS)/5_route.odb | cut -d' ' -f1)" ]; then \
	  echo "metal_fill: inputs unchanged, kept $(RESULTS)/5_route.odb"; exit 0; fi; \
	rm -rf $(STAMPS)/metal_fill $(METAL_FILL_DIR); mkdir -p $(METAL_FILL_DIR); \
	ODB_IN=$(RESULTS)/5_3_fillcell.odb DEF_OUT=$(METAL_FILL_DIR)/6_final.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(METAL_FILL_DIR)/def.log 2>&1 && \
	ODB_IN=$(RESULTS)/5_3_fillcell.odb CONTEXT_OUT=$(METAL_FILL_DIR)/context.txt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/metal_fill_context.tcl > $(METAL_FILL_DIR)/context.log 2>&1 && \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) do-klayout_tech do-klayout do-gds-merged \
	  RESULTS_DIR=$(METAL_FILL_DIR) LOG_DIR=$(METAL_FILL_DIR) GDS_MERGED_FILE=$(METAL_FILL_DIR)/route.gds \
	  > $(METAL_FILL_DIR)/stream.log 2>&1 && grep -q 'No orphan cells' $(METAL_FILL_DIR)/stream.log && \
	  ! grep -q '^\[ERROR\]' $(METAL_FILL_DIR)/stream.log || exit 1; \
	for layer in $(METAL_FILL_LAYERS); do \
	  python3 flow/metal_fill.py --gds $(METAL_FILL_DIR)/route.gds --context $(METAL_FILL_DIR)/context.txt \
	    --rules flow/metal_fill.json --layer $$layer --out $(METAL_FILL_DIR)/$$layer.txt > $(METAL_FILL_DIR)/$$layer.log 2>&1 & \
	done; \
	python3 flow/activ_fill.py --gds $(METAL_FILL_DIR)/route.gds --context $(METAL_FILL_DIR)/context.txt \
	  --rules flow/activ_fill.json --out $(ACTIV_FILL_BOXES) > $(METAL_FILL_DIR)/Activ.log 2>&1 & \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	cat $(foreach layer,$(METAL_FILL_LAYERS) Activ,$(METAL_FILL_DIR)/$(layer).log); [ $$failed = 0 ] || exit 1; \
	ODB_IN=$(RESULTS)/5_3_fillcell.odb ODB_OUT=$(RESULTS)/5_route.odb \
	  FILL_BOXES="$(foreach layer,$(METAL_FILL_LAYERS),$(METAL_FILL_DIR)/$(layer).txt)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/metal_fill.tcl > $(FLOW_WORK)/metal_fill.log 2>&1 && \
	grep '^Metal fill' $(FLOW_WORK)/metal_fill.log && \
	(echo $$wanted; sha256sum $(RESULTS)/5_route.odb | cut -d' ' -f1) > $(STAMPS)/metal_fill

layout-final: route
	$(STAGE) final $(STAMPS)/metal_fill $(RESULTS)/6_final.odb flow/config.mk -- \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(LAYOUT_FINAL_DIR)
	cp $(RESULTS)/6_final.odb $(LAYOUT_FINAL_DIR)/ofdr.odb
	cp $(RESULTS)/6_final.sdc $(LAYOUT_FINAL_DIR)/ofdr.sdc
	cp $(RESULTS)/6_final.def $(LAYOUT_FINAL_DIR)/ofdr.def
	cp $(RESULTS)/6_final.v $(LAYOUT_FINAL_DIR)/ofdr.v

layout-gds: layout-final
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) do-gds
	python3 flow/activ_fill_gds.py --gds $(RESULTS)/6_final.gds --boxes $(ACTIV_FILL_BOXES) --rules flow/activ_fill.json
	cp $(RESULTS)/6_final.gds $(LAYOUT_FINAL_DIR)/ofdr.gds
	cp $(ACTIV_FILL_BOXES) $(LAYOUT_FINAL_DIR)/Activ.txt

# Routed layout against the CI rules
route-check: route
	ODB_IN=$(RESULTS)/5_route.odb SDC_IN=$(RESULTS)/5_route.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" FAST_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)" \
	  DRC_REPORT=$(FLOW_WORK)/reports/ihp-sg13g2/ofdr/base/5_route_drc.rpt \
	  $(LAYPNR) -exit -threads $(THREADS) flow/check_route.tcl 2>&1 | tee $(FLOW_WORK)/route_check.log
	python3 tools/route_overflow.py $(FLOW_WORK)/logs/ihp-sg13g2/ofdr/base/5_1_grt.log > $(FLOW_WORK)/route_overflow.txt || true
	python3 scripts/check_route_overflow.py $(FLOW_WORK)/route_overflow.txt --pending signoff/pending 2>&1 | tee -a $(FLOW_WORK)/route_check.log

# Equivalence of the final netlist, after the metal-only change, with the
# RTL. The checker refuses a path
# through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Scan outputs come off both sides and
# scan_en is held at 0. The fanout clones are folded onto their originals
# once their inputs are shown to be the same, because a copy of a register
# without reset can power up unlike its original, which no state of the RTL
# matches, and the check then ends with no answer.
EQ_DIR = $(realpath build)/equivalence
equivalence: final
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(GATESYN) ref --top ofdr $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(EQ_DIR)/ref.log
	ODB_IN=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(EQ_DIR)/in/layout.v $(LAYPNR) -exit tools/write_netlist.tcl
	python3 tools/remove_port.py $(EQ_DIR)/in/layout.v scan_out > $(EQ_DIR)/in/unfolded.v
	python3 tools/fold_clones.py $(EQ_DIR)/in/unfolded.v > $(EQ_DIR)/in/netlist.v
	sed -e "s|@LIBS@|$$(echo $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) | sed 's/ /, /g')|" tools/equivalence.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee $(EQ_DIR)/eqcheck.log

# SRAM read paths against each macro's clock, on the routed block
sram-report: route
	ODB_IN=$(RESULTS)/5_route.odb SDC_IN=$(RESULTS)/5_route.sdc SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules REPORT_DIR=$(FLOW_WORK)/reports \
	  $(LAYPNR) -exit -threads $(THREADS) flow/sram_report.tcl 2>&1 | tee $(FLOW_WORK)/sram_report.log
