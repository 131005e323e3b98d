# Metal-only ECO: the new RTL made on the spare cells of the routed base
# layout, by gatesyn (mapping) and laypnr (edits, routing, fill)

ECO_DIR = $(FLOW_WORK)/eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ofdr/eco
ECO_FILL_DIR = $(ECO_DIR)/fill
ECO_INPUTS = flow/eco_patch.py tools/eco_map.tcl tools/eco_route.tcl tools/eco.mk flow/routing_layers.tcl \
  flow/write_def.tcl flow/metal_fill_context.tcl flow/metal_fill.py flow/metal_fill.json flow/metal_fill.tcl flow/config.mk
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=eco
# The base's RTL commit, from the committed netlist's first line
BASE_COMMIT = $(shell xz -dc $(BASE_NETLIST_FILE) | sed -n '1s/.*commit \([0-9a-f]*\).*/\1/p')
# Gate kinds of the spare mix, flip-flops aside
SPARE_GATES = $(filter-out sg13g2_sdf%,$(filter sg13g2_%,$(shell sed -n 's/^export SPARE_MIX = //p' flow/config.mk)))
ECO_PATCH = python3 flow/eco_patch.py --base-layout $(BASE_DIR)/ofdr.v --base-def $(BASE_DIR)/ofdr.def \
  --new $(SYNTH_NETLIST) --liberty $(STDCELL_SLOW_LIB) --settings flow/config.mk --work $(ECO_DIR) \
  --fanout $$(sed -n 's/^export SPARE_TIE_FANOUT = //p' flow/config.mk)

final: layout-final $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eco

# The change on the base copy in $(BASE_DIR), whichever way it got there.
# It runs again when the base layout, the new netlist, the RTL or its own
# scripts change.
eco: $(SYNTH_NETLIST)
	@wanted=$$(cat $(BASE_DIR)/ofdr.odb $(SYNTH_NETLIST) $(RTL_FILES) $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAMPS)/eco ] && [ "$$(cat $(STAMPS)/eco)" = "$$wanted" ] && [ -f $(FINAL_DIR)/ofdr.def ]; then \
	  echo "eco: inputs unchanged, kept $(FINAL_DIR)"; exit 0; fi; \
	rm -rf $(STAMPS)/eco $(ECO_DIR) $(ECO_RESULTS); mkdir -p $(ECO_DIR) $(ECO_RESULTS) $(ECO_FILL_DIR) $(FINAL_DIR) $(STAMPS) && \
	$(ECO_PATCH) find --rtl $(RTL_FILES) --base-commit $(BASE_COMMIT) 2>&1 | tee $(ECO_DIR)/find.log && \
	STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SPARE_GATES="$(SPARE_GATES)" \
	  $(GATESYN) tools/eco_map.tcl $(ECO_DIR) > $(ECO_DIR)/map.log 2>&1 && grep -A12 '^=== eco_patch' $(ECO_DIR)/map.log && \
	$(ECO_PATCH) apply 2>&1 | tee $(ECO_DIR)/apply.log && \
	ODB_IN=$(abspath $(BASE_DIR)/ofdr.odb) ODB_OUT=$(ECO_DIR)/routed.odb FLOW_DIR=$(abspath flow) PATCH_TCL=$(ECO_DIR)/patch.tcl \
	  WINDOWS_OUT=$(ECO_DIR)/windows.txt DRC_REPORT=$(ECO_DIR)/route_drc.rpt \
	  $(LAYPNR) -exit -threads $(THREADS) tools/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 && grep '^ECO:' $(ECO_DIR)/route.log && \
	$(MAKE) --no-print-directory eco-fill && \
	cp $(BASE_DIR)/ofdr.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	$(ECO_ORFS) do-6_report > $(ECO_DIR)/report.log 2>&1 && \
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/ofdr.def && cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/ofdr.v && \
	echo $$wanted > $(STAMPS)/eco

# Metal fill again in the windows whose fill the routing step took out,
# from the routed change streamed with the fill it kept, each layer in its
# own process. Kept boxes that the new routing came too near go as well.
ECO_FILL_LAYERS = $(METAL_FILL_LAYERS)
eco-fill:
	ODB_IN=$(ECO_DIR)/routed.odb DEF_OUT=$(ECO_FILL_DIR)/6_final.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(ECO_FILL_DIR)/def.log 2>&1
	ODB_IN=$(ECO_DIR)/routed.odb CONTEXT_OUT=$(ECO_FILL_DIR)/context.txt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/metal_fill_context.tcl > $(ECO_FILL_DIR)/context.log 2>&1
	$(ECO_ORFS) do-klayout_tech do-klayout do-gds-merged RESULTS_DIR=$(ECO_FILL_DIR) LOG_DIR=$(ECO_FILL_DIR) \
	  GDS_MERGED_FILE=$(ECO_FILL_DIR)/route.gds > $(ECO_FILL_DIR)/stream.log 2>&1
	grep -q 'No orphan cells' $(ECO_FILL_DIR)/stream.log && ! grep -q '^\[ERROR\]' $(ECO_FILL_DIR)/stream.log
	for layer in $(ECO_FILL_LAYERS); do \
	  python3 flow/metal_fill.py --gds $(ECO_FILL_DIR)/route.gds --context $(ECO_FILL_DIR)/context.txt --rules flow/metal_fill.json \
	    --layer $$layer --windows $(ECO_DIR)/windows.txt --stale-out $(ECO_FILL_DIR)/$$layer.stale \
	    --out $(ECO_FILL_DIR)/$$layer.txt > $(ECO_FILL_DIR)/$$layer.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	cat $(foreach layer,$(ECO_FILL_LAYERS),$(ECO_FILL_DIR)/$(layer).log); [ $$failed = 0 ]
	ODB_IN=$(ECO_DIR)/routed.odb ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  FILL_BOXES="$(foreach layer,$(ECO_FILL_LAYERS),$(ECO_FILL_DIR)/$(layer).txt)" \
	  STALE_BOXES="$(foreach layer,$(ECO_FILL_LAYERS),$(ECO_FILL_DIR)/$(layer).stale)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/metal_fill.tcl > $(ECO_FILL_DIR)/metal_fill.log 2>&1
	grep '^Metal fill' $(ECO_FILL_DIR)/metal_fill.log

# The change's GDS, with the base's Activ fill, which a metal change leaves
gds: final layout-gds
	$(MAKE) --no-print-directory eco-gds

eco-gds:
	$(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1
	python3 flow/activ_fill_gds.py --gds $(ECO_RESULTS)/6_final.gds --boxes $(BASE_DIR)/Activ.txt --rules flow/activ_fill.json
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/ofdr.gds
