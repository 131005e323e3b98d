# Hand-off views of the routed block

VIEW_LEFS = $(TECH_LEF_FLOW) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
VIEW_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
VIEW_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_THREADS = 4
VIEW_LAYOUT_TOOL = $(LAYPNR) -exit -threads $(VIEW_THREADS)
VIEW_ENV = ODB_IN=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR)
VIEW_TIMER = sta -no_splash -exit

# Committed copies. Sign-off holds the LEF and Liberty views to each rebuild.
COMMITTED_VIEWS = views/ofdr.lef views/ofdr_slow.lib views/ofdr_fast.lib
COMMITTED_SDC = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),constraints/handoff/ofdr_$(mode)_$(corner).sdc))

.PHONY: views-write views-check views-check-demo views-ports views-arcs views-update

views: gds
	$(MAKE) --no-print-directory views-write

# Parasitics come from OpenROAD's extraction on the final DEF, as in
# sign-off. Constraints, abstract, netlist and each Liberty view are written
# by the layout tool, one corner a session.
views-write:
	mkdir -p $(VIEWS_DIR)/model
	cp $(FINAL_DIR)/ofdr.gds $(VIEWS_DIR)/ofdr.gds
	VIEWS_DIR=$(VIEWS_DIR) DEF_IN=$(FINAL_DIR)/ofdr.def VIEW_LEFS="$(VIEW_LEFS)" RCX_RULES=$(VIEW_RULES) \
	  $(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit flow/views_extract.tcl 2>&1 | tee $(VIEWS_DIR)/extract.log
	VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" $(VIEW_ENV) $(VIEW_LAYOUT_TOOL) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/slow.log
	python3 flow/views_obstruct.py $(VIEWS_DIR)/ofdr.lef
	VIEW_CORNER=fast VIEW_LIBS="$(VIEW_LIBS_fast)" $(VIEW_ENV) $(VIEW_LAYOUT_TOOL) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/fast.log
	grep -v '^set_driving_cell' $(VIEWS_DIR)/ofdr_func_slow.sdc > $(VIEWS_DIR)/model/ofdr_func_slow.sdc
	grep -v '^set_driving_cell' $(VIEWS_DIR)/ofdr_func_fast.sdc > $(VIEWS_DIR)/model/ofdr_func_fast.sdc
	VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_SDC=$(VIEWS_DIR)/model/ofdr_func_slow.sdc $(VIEW_ENV) \
	  $(VIEW_LAYOUT_TOOL) flow/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/model_slow.log
	VIEW_CORNER=fast VIEW_LIBS="$(VIEW_LIBS_fast)" VIEW_SDC=$(VIEWS_DIR)/model/ofdr_func_fast.sdc $(VIEW_ENV) \
	  $(VIEW_LAYOUT_TOOL) flow/views_model.tcl 2>&1 | tee $(VIEWS_DIR)/model_fast.log
	$(MAKE) --no-print-directory views-check

# Abstract against the routed DEF and the pin plan
views-check:
	python3 scripts/check_lef.py --lef $(VIEWS_DIR)/ofdr.lef --def $(FINAL_DIR)/ofdr.def --pins $(VIEWS_DIR)/pins.csv

# The abstract check on three damaged copies, each of which it must fail: a
# TopMetal2 obstruction, adc_valid moved up by 1 um, and obstructions over
# the pins
views-check-demo:
	mkdir -p $(VIEWS_DIR)/demo
	python3 flow/views_obstruct.py --whole $(VIEWS_DIR)/ofdr.lef --out $(VIEWS_DIR)/demo/covered_pins.lef
	sed 's/^    LAYER TopMetal1 ;$$/    LAYER TopMetal2 ;/' $(VIEWS_DIR)/ofdr.lef > $(VIEWS_DIR)/demo/topmetal2.lef
	awk '/^  PIN adc_valid$$/ { pin = 1 } pin && /RECT/ { $$3 += 1; $$5 += 1; sub(/^/, "        ") } \
	  { print } /^  END adc_valid$$/ { pin = 0 }' $(VIEWS_DIR)/ofdr.lef > $(VIEWS_DIR)/demo/moved_pin.lef
	for damaged in topmetal2 moved_pin covered_pins; do \
	  python3 scripts/check_lef.py --lef $(VIEWS_DIR)/demo/$$damaged.lef --def $(FINAL_DIR)/ofdr.def \
	    > $(VIEWS_DIR)/demo/$$damaged.log 2>&1; status=$$?; cat $(VIEWS_DIR)/demo/$$damaged.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL:' $(VIEWS_DIR)/demo/$$damaged.log; then \
	    echo "demonstration: the LEF check passed $$damaged.lef"; exit 1; fi; \
	  echo "demonstration: failed as it should on $$damaged.lef"; done

# Port slacks of the hand-off netlist, SPEF and SDC in a fresh timer, against
# a sign-off run with the slack check on the same layout (SIGNOFF_OUT)
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
views-ports:
	test -d "$(SIGNOFF_OUT)/timing" || { echo "FAIL: no sign-off timing in SIGNOFF_OUT=$(SIGNOFF_OUT)"; exit 1; }
	status=0; $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_NETLIST=$(VIEWS_DIR)/ofdr.v VIEW_SDC=$(VIEWS_DIR)/ofdr_$(mode)_$(corner).sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/ofdr_$(corner).spef PORT_SLACKS=$(VIEWS_DIR)/ports_$(mode)_$(corner).tsv \
	    $(VIEW_TIMER) flow/check_views_ports.tcl > $(VIEWS_DIR)/ports_$(mode)_$(corner).log 2>&1 || status=1; \
	  if grep -q -i 'warning\|error' $(VIEWS_DIR)/ports_$(mode)_$(corner).log; then \
	    cat $(VIEWS_DIR)/ports_$(mode)_$(corner).log; echo "FAIL: the timer warned on the $(mode) $(corner) views"; status=1; fi; \
	  python3 flow/check_views.py ports $(VIEWS_DIR)/ports_$(mode)_$(corner).tsv \
	    $(SIGNOFF_OUT)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/sta.tsv --name $(mode)-$(corner) --limit 0.010 || status=1;)) \
	  exit $$status

# Port arcs of each Liberty view against flat timing of the netlist and SPEF
views-arcs:
	mkdir -p $(VIEWS_DIR)/arcs
	status=0; $(foreach corner,$(VIEW_CORNERS),\
	  ARC_SOURCE=flat ARC_WORK=$(VIEWS_DIR)/arcs VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_NETLIST=$(VIEWS_DIR)/ofdr.v \
	    VIEW_SDC=$(VIEWS_DIR)/model/ofdr_func_$(corner).sdc VIEW_SPEF=$(VIEWS_DIR)/ofdr_$(corner).spef \
	    ARC_TABLE=$(VIEWS_DIR)/arcs/flat_$(corner).txt $(VIEW_TIMER) flow/check_views_arcs.tcl \
	    > $(VIEWS_DIR)/arcs/flat_$(corner).log 2>&1 || status=1; \
	  ARC_SOURCE=view ARC_WORK=$(VIEWS_DIR)/arcs VIEW_LIBS="" VIEW_LIB=$(VIEWS_DIR)/ofdr_$(corner).lib \
	    VIEW_NETLIST=$(VIEWS_DIR)/ofdr.v ARC_TABLE=$(VIEWS_DIR)/arcs/view_$(corner).txt $(VIEW_TIMER) flow/check_views_arcs.tcl \
	    > $(VIEWS_DIR)/arcs/view_$(corner).log 2>&1 || status=1; \
	  cat $(VIEWS_DIR)/arcs/flat_$(corner).log $(VIEWS_DIR)/arcs/view_$(corner).log; \
	  python3 flow/check_views.py arcs $(VIEWS_DIR)/arcs/view_$(corner).txt $(VIEWS_DIR)/arcs/flat_$(corner).txt \
	    --name $(corner) --limit 0.020 || status=1;) \
	  exit $$status

# Committed views and constraints from the last make views
views-update:
	mkdir -p views constraints/handoff
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(COMMITTED_VIEWS))) views/
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(COMMITTED_SDC))) constraints/handoff/
