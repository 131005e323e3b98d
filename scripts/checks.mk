# The project's own checks of the layout, beside sign-off

CHECK_WORK = build/checks
CHECK_MODES = func shift
CHECK_CORNERS = slow typical fast

include tools/checks.mk

# Latest layout of the flow, with its parasitics, netlist and GDS where
# written: the metal-only change where it has been made, else the base
CHECK_DB ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb \
  $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb))
CHECK_SPEF ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.spef $(RESULTS)/6_final.spef))
CHECK_NETLIST ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.v $(RESULTS)/6_final.v) $(CHECK_WORK)/layout.v)
CHECK_LAYOUT ?= $(firstword $(wildcard build/flow/final/ofdr.gds $(RESULTS)/6_final.gds $(FLOW_WORK)/def/route.def $(FLOW_WORK)/def/detail_place.def))

# Liberty by corner, the copies that sign-off reads: the flow platform's
# standard cells, whose tables differ from the kit's libs.ref copy, and the
# kit's SRAM views
SIGNOFF_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_LIBS_slow = $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
CHECK_LIBS_typical = $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PDK_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CHECK_LIBS_fast = $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
CHECK_LEFS = $(TECH_LEF_FLOW) $(STDCELL_LEF) $(SRAM_LEFS)

# Kit models for the gate-level simulations
SRAM_MODELS = $(PDK_LIBS)/sg13g2_sram/verilog
SIM_PRIMITIVES = $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_LIBRARIES = $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_MODELS)/$(macro).v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# run_timing(mode, corner, script, log, sdc)
run_timing = CHECK_DB=$(CHECK_DB) CHECK_SPEF="$(CHECK_SPEF)" CHECK_LIBS="$(CHECK_LIBS_$(2))" \
  CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC=$(or $(5),constraints/$(1).sdc) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_WORK=$(CHECK_WORK) $(CHECK_TIMER) $(3) > $(4) 2>&1; status=$$?; cat $(4); exit $$status

# expect_failure(log): a demonstration passes when its check failed with a FAIL line
expect_failure = status=$$?; if [ $$status -eq 0 ]; then echo "demonstration: the check passed on a bad input"; exit 1; fi; \
  grep -q 'FAIL:' $(1) || { echo "demonstration: the check failed without a FAIL line"; exit 1; }; \
  echo "demonstration: failed as it should, $(1)"

CHECK_RUNS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))
run_mode = $(word 1,$(subst -, ,$(1)))
run_corner = $(word 2,$(subst -, ,$(1)))

CHECK_TARGETS = check-stages check-fanout check-clocks check-clock-slew check-topmetal2 check-xprop check-scan \
  check-fill-density check-fill-effect check-spares check-base-layers
DEMO_TARGETS = $(patsubst check-%,demo-%,$(CHECK_TARGETS)) demo-missing demo-route-overflow demo-route-overflow-row demo-floorplan

.PHONY: checks checks-demo report-paths report-path-detail fill-parasitics $(CHECK_TARGETS) $(DEMO_TARGETS) demo-base-layers-shape demo-base-layers-move

CHECK_LOGS = stages fanout $(addprefix clocks_,$(CHECK_RUNS)) $(addprefix clocks_fill_,$(CHECK_RUNS)) \
  $(addprefix clock_slew_,$(CHECK_RUNS)) topmetal2 xprop scan \
  fill_density fill_effect spares base_layers

checks:
	@mkdir -p $(CHECK_WORK)
	@rm -f $(foreach log,$(CHECK_LOGS),$(CHECK_WORK)/$(log).log)
	@$(MAKE) --no-print-directory -k $(CHECK_TARGETS); status=$$?; \
	  echo "Checks of $(CHECK_DB):"; \
	  for log in $(CHECK_LOGS); do \
	    if [ -f $(CHECK_WORK)/$$log.log ]; then grep -h '^PASS:\|FAIL:' $(CHECK_WORK)/$$log.log | sed "s/^ERROR: [^ ]* //; s/^/$$log: /"; \
	    else echo "$$log: FAIL: no result"; fi; done; exit $$status

$(CHECK_WORK):
	mkdir -p $@

# Stage balance, slow corner, functional mode
check-stages: | $(CHECK_WORK)
	@$(call run_timing,func,slow,scripts/stage_balance.tcl,$(CHECK_WORK)/stages.log)

# Datapath fanout
check-fanout: | $(CHECK_WORK)
	@$(call run_timing,func,slow,scripts/datapath_fanout.tcl,$(CHECK_WORK)/fanout.log)

# Clock insertion and port registers, every mode and corner, on the final
# DEF with parasitics extracted as sign-off extracts them, once without the
# fill and once with the fill taken as grounded metal
check-clocks: fill-parasitics | $(CHECK_WORK)
	@$(MAKE) --no-print-directory -k $(addprefix check-clocks-,$(CHECK_RUNS))

check-clocks-%: fill-parasitics | $(CHECK_WORK)
	@mode=$(call run_mode,$*); corner=$(call run_corner,$*); status=0; \
	for variant in plain ground; do \
	  log=$(CHECK_WORK)/clocks_$$([ $$variant = ground ] && echo fill_)$*.log; \
	  spef=$(FILL_EFFECT)/$$variant/ofdr_$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "FAIL: no parasitics $$spef" > $$log; status=1; continue; fi; \
	  CHECK_DB=$(FILL_EFFECT_DEF) CHECK_SPEF=$$spef CHECK_LIBS="$(CHECK_LIBS_$(call run_corner,$*))" \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC=$(or $(CLOCK_CHECK_SDC),constraints/$$mode.sdc) CHECK_MODE=$$mode \
	    CHECK_CORNER=$$corner CHECK_WORK=$(CHECK_WORK) CHECK_PARASITICS_LABEL=$$variant \
	    $(CHECK_TIMER) scripts/clock_arrival.tcl > $$log 2>&1 & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(CHECK_WORK)/clocks_$*.log $(CHECK_WORK)/clocks_fill_$*.log; exit $$status

# Clock-path slew, every mode and corner
check-clock-slew: | $(CHECK_WORK)
	@$(MAKE) --no-print-directory -k $(addprefix check-clock-slew-,$(CHECK_RUNS))

check-clock-slew-%: | $(CHECK_WORK)
	@$(call run_timing,$(call run_mode,$*),$(call run_corner,$*),scripts/clock_slew.tcl,$(CHECK_WORK)/clock_slew_$*.log)

# TopMetal2 and TM2.bR
check-topmetal2: | $(CHECK_WORK)
	@$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_LAYOUT) --lef $(CHECK_LEFS) \
	  --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(CHECK_WORK)/topmetal2.log 2>&1; \
	  status=$$?; cat $(CHECK_WORK)/topmetal2.log; exit $$status

# Spare clusters within reach of every cell, free spares tied, revision pairs
SPARES_DEF ?= $(firstword $(wildcard build/flow/final/ofdr.def $(FLOW_WORK)/def/detail_place.def))
check-spares: | $(CHECK_WORK)
	@python3 scripts/check_spares.py $(SPARES_DEF) --config flow/config.mk --lef $(STDCELL_LEF) $(SRAM_LEFS) \
	  > $(CHECK_WORK)/spares.log 2>&1; status=$$?; cat $(CHECK_WORK)/spares.log; exit $$status

# Layers below the metal stack and cell placements of the metal-only
# change, against the base layout's GDS
BASE_LAYERS_GDS ?= $(BASE_DIR)/ofdr.gds
CHANGED_GDS ?= $(FINAL_DIR)/ofdr.gds
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
check_base_layers = $(PYTHON_EXE) scripts/check_base_layers.py $(BASE_LAYERS_GDS) $(1) --layer-map $(LAYER_MAP) > $(2) 2>&1; \
  status=$$?; cat $(2)
check-base-layers: | $(CHECK_WORK)
	@$(call check_base_layers,$(CHANGED_GDS),$(CHECK_WORK)/base_layers.log); exit $$status

# Netlist of the latest stage, where the flow has written none
$(CHECK_WORK)/layout.v: $(CHECK_DB) | $(CHECK_WORK)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@ $(CHECK_TIMER) scripts/write_netlist.tcl > $(CHECK_WORK)/layout_netlist.log 2>&1

# Four-state simulation through reset
check-xprop: $(CHECK_NETLIST) | $(CHECK_WORK)
	@$(call four_state_sim,ofdr_xprop_tb,scripts/ofdr_xprop_tb.sv $(CHECK_NETLIST) $(SIM_PRIMITIVES),$(SIM_LIBRARIES),+netlist=$(CHECK_NETLIST)) \
	  > $(CHECK_WORK)/xprop.log 2>&1; status=$$?; cat $(CHECK_WORK)/xprop.log; exit $$status

# Scan shift through every chain
check-scan: $(CHECK_NETLIST) | $(CHECK_WORK)
	@$(call four_state_sim,ofdr_scan_tb,scripts/ofdr_scan_tb.sv $(CHECK_NETLIST) $(SIM_PRIMITIVES),$(SIM_LIBRARIES),\
	  +netlist=$(CHECK_NETLIST) +scan_flops=$$(grep -c '^ *sg13g2_sdf' $(CHECK_NETLIST))) \
	  > $(CHECK_WORK)/scan.log 2>&1; status=$$?; cat $(CHECK_WORK)/scan.log; exit $$status

# Worst setup and hold path of each group, a report beside the checks
PATH_RUNS = func-slow func-fast shift-slow shift-fast

report-paths: | $(CHECK_WORK)
	@$(MAKE) --no-print-directory -k $(addprefix report-paths-,$(PATH_RUNS))

report-paths-%: | $(CHECK_WORK)
	@$(call run_timing,$(call run_mode,$*),$(call run_corner,$*),scripts/path_groups.tcl,$(CHECK_WORK)/paths_$*.log)

# Worst setup paths stage by stage, with places and routed lengths
# (PATH_ENDPOINTS, PATH_COUNT or PATH_MARGIN choose them)
report-path-detail: | $(CHECK_WORK)
	@$(call run_timing,func,slow,scripts/path_detail.tcl,$(CHECK_WORK)/path_detail.log)

# Hold buffers of the final layout, traced to the registers and clock trees
# at both ends, with the clock skew behind a sample at the fast corner.
# Fails where the layout has no hold buffer or one cannot be traced.
.PHONY: report-hold-buffers
report-hold-buffers: CHECK_DB = $(FILL_EFFECT_DEF)
report-hold-buffers: CHECK_SPEF = $(wildcard $(FILL_EFFECT)/plain/ofdr_fast.spef)
report-hold-buffers: | $(CHECK_WORK)
	@$(call run_timing,func,fast,scripts/hold_buffers.tcl,$(CHECK_WORK)/hold_buffers.log)

# Each check once on a bad input, which it must fail
checks-demo:
	@$(MAKE) --no-print-directory -k $(DEMO_TARGETS)

# Stage 4 of the transform held to 3 ns, far out of balance with its neighbours
demo-stages: | $(CHECK_WORK)
	@(cat constraints/func.sdc; echo 'set_max_delay 3.0 -to [get_pins {u_fft.u_stage\[4\]*/D}]') > $(CHECK_WORK)/demo_stages.sdc
	@($(call run_timing,func,slow,scripts/stage_balance.tcl,$(CHECK_WORK)/demo_stages.log,$(CHECK_WORK)/demo_stages.sdc)); \
	  $(call expect_failure,$(CHECK_WORK)/demo_stages.log)

# The synthesized design, before the flow makes any clone
demo-fanout: CHECK_DB = $(RESULTS)/1_synth.odb
demo-fanout: | $(CHECK_WORK)
	@($(call run_timing,func,slow,scripts/datapath_fanout.tcl,$(CHECK_WORK)/demo_fanout.log)); \
	  $(call expect_failure,$(CHECK_WORK)/demo_fanout.log)

# 3 ns of source latency on clk
demo-clocks: fill-parasitics | $(CHECK_WORK)
	@mkdir -p $(CHECK_WORK)/demo_clocks
	@(cat constraints/func.sdc; echo 'set_clock_latency -source 3.0 [get_clocks clk]') > $(CHECK_WORK)/demo_clocks/func.sdc
	@($(MAKE) --no-print-directory check-clocks-func-slow CHECK_WORK=$(CHECK_WORK)/demo_clocks FILL_EFFECT=$(FILL_EFFECT) \
	  CLOCK_CHECK_SDC=$(CHECK_WORK)/demo_clocks/func.sdc > $(CHECK_WORK)/demo_clocks.log 2>&1); \
	  $(call expect_failure,$(CHECK_WORK)/demo_clocks.log)

# A clock-path limit of 50 ps, which no tree meets
demo-clock-slew: | $(CHECK_WORK)
	@(cat constraints/func.sdc; echo 'set_max_transition 0.05 -clock_path [get_clocks clk]') > $(CHECK_WORK)/demo_clock_slew.sdc
	@($(call run_timing,func,slow,scripts/clock_slew.tcl,$(CHECK_WORK)/demo_clock_slew.log,$(CHECK_WORK)/demo_clock_slew.sdc)); \
	  $(call expect_failure,$(CHECK_WORK)/demo_clock_slew.log)

# Three pairs of TopMetal2 lines, one of them too close
# A reach of 50 um, which the cluster grid cannot meet
demo-spares: | $(CHECK_WORK)
	@python3 scripts/check_spares.py $(SPARES_DEF) --config flow/config.mk --lef $(STDCELL_LEF) $(SRAM_LEFS) --reach 50 \
	  > $(CHECK_WORK)/demo_spares.log 2>&1; status=$$?; cat $(CHECK_WORK)/demo_spares.log; (exit $$status); \
	  $(call expect_failure,$(CHECK_WORK)/demo_spares.log)

demo-topmetal2: | $(CHECK_WORK)
	@$(PYTHON_EXE) scripts/topmetal2_sample.py $(CHECK_WORK)/demo_topmetal2.gds
	@$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_WORK)/demo_topmetal2.gds > $(CHECK_WORK)/demo_topmetal2.log 2>&1; \
	  status=$$?; cat $(CHECK_WORK)/demo_topmetal2.log; (exit $$status); $(call expect_failure,$(CHECK_WORK)/demo_topmetal2.log)

# The change's GDS with an Activ box added, and with one cell moved by a site
demo-base-layers: demo-base-layers-shape demo-base-layers-move

demo-base-layers-shape demo-base-layers-move: demo-base-layers-%: | $(CHECK_WORK)
	@$(PYTHON_EXE) scripts/damage_gds.py $(CHANGED_GDS) $(CHECK_WORK)/demo_base_layers_$*.gds \
	  $(if $(filter shape,$*),--add-shape,--move-cell)
	@$(call check_base_layers,$(CHECK_WORK)/demo_base_layers_$*.gds,$(CHECK_WORK)/demo_base_layers_$*.log); \
	  (exit $$status); $(call expect_failure,$(CHECK_WORK)/demo_base_layers_$*.log); rm -f $(CHECK_WORK)/demo_base_layers_$*.gds

# Both resets left off
demo-xprop: $(CHECK_NETLIST) | $(CHECK_WORK)
	@$(call four_state_sim,ofdr_xprop_tb,scripts/ofdr_xprop_tb.sv $(CHECK_NETLIST) $(SIM_PRIMITIVES),$(SIM_LIBRARIES),+netlist=$(CHECK_NETLIST) +skip_reset) \
	  > $(CHECK_WORK)/demo_xprop.log 2>&1; $(call expect_failure,$(CHECK_WORK)/demo_xprop.log)

# The synthesized netlist, whose scan outputs are tied low
demo-scan: $(SYNTH_NETLIST) | $(CHECK_WORK)
	@$(call four_state_sim,ofdr_scan_tb,scripts/ofdr_scan_tb.sv $(SYNTH_NETLIST) $(SIM_PRIMITIVES),$(SIM_LIBRARIES),\
	  +netlist=$(SYNTH_NETLIST) +scan_flops=$$(grep -c '^ *sg13g2_sdf' $(SYNTH_NETLIST))) \
	  > $(CHECK_WORK)/demo_scan.log 2>&1; $(call expect_failure,$(CHECK_WORK)/demo_scan.log)

# A layout that is not there
demo-missing: CHECK_DB = $(CHECK_WORK)/missing.odb
demo-missing: | $(CHECK_WORK)
	@($(call run_timing,func,slow,scripts/stage_balance.tcl,$(CHECK_WORK)/demo_missing.log)); \
	  $(call expect_failure,$(CHECK_WORK)/demo_missing.log)

# A global route that ends one track over, against a pending list without
# its row
demo-route-overflow: | $(CHECK_WORK)
	@grep -v global_route_overflow signoff/pending > $(CHECK_WORK)/demo_pending
	@python3 tools/route_overflow.py tools/global_route_sample.log > $(CHECK_WORK)/demo_route_overflow.txt; \
	  python3 scripts/check_route_overflow.py $(CHECK_WORK)/demo_route_overflow.txt --pending $(CHECK_WORK)/demo_pending \
	  > $(CHECK_WORK)/demo_route_overflow.log 2>&1; status=$$?; cat $(CHECK_WORK)/demo_route_overflow.log; (exit $$status); \
	  $(call expect_failure,$(CHECK_WORK)/demo_route_overflow.log)

# Every route of the global route stage far over what the row of
# signoff/pending gives, with the row in place
demo-route-overflow-row: | $(CHECK_WORK)
	@printf 'overflow %s\n' 'first_route 40' 'post_repair_design 37' 'post_repair_timing 25' 'post_recover_power 25' \
	  'after_repair 25' > $(CHECK_WORK)/demo_route_overflow_row.txt
	@python3 scripts/check_route_overflow.py $(CHECK_WORK)/demo_route_overflow_row.txt --pending signoff/pending \
	  > $(CHECK_WORK)/demo_route_overflow_row.log 2>&1; status=$$?; cat $(CHECK_WORK)/demo_route_overflow_row.log; (exit $$status); \
	  $(call expect_failure,$(CHECK_WORK)/demo_route_overflow_row.log)

# One twiddle multiplier of the transform moved into the lanes' east strip.
# The check must pass on the placed layout and fail on the copy, naming
# that unit.
FLOORPLAN_DEF ?= $(FLOW_WORK)/def/detail_place.def
FLOORPLAN_GRID ?= $(FLOW_WORK)/def/grid.def
FLOORPLAN_UNIT = u_fft.u_twiddle[1]
check_floorplan = python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_GRID) --placed $(1) \
  --config flow/config.mk --lanes $(LANES) --lef $(STDCELL_LEF) $(SRAM_LEFS) > $(2) 2>&1
demo-floorplan: | $(CHECK_WORK)
	@python3 scripts/move_unit.py $(FLOORPLAN_DEF) $(CHECK_WORK)/demo_floorplan.def '$(FLOORPLAN_UNIT)'
	@$(call check_floorplan,$(FLOORPLAN_DEF),$(CHECK_WORK)/floorplan.log); status=$$?; tail -1 $(CHECK_WORK)/floorplan.log; \
	  if [ $$status -ne 0 ]; then echo "demonstration: the check failed on the placed layout"; exit 1; fi
	@$(call check_floorplan,$(CHECK_WORK)/demo_floorplan.def,$(CHECK_WORK)/demo_floorplan.log); status=$$?; \
	  grep '^FAIL' $(CHECK_WORK)/demo_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "demonstration: the check passed on a bad input"; exit 1; fi; \
	  grep -qF 'FAIL $(FLOORPLAN_UNIT) in its region' $(CHECK_WORK)/demo_floorplan.log || \
	    { echo "demonstration: the check failed without naming $(FLOORPLAN_UNIT)"; exit 1; }; \
	  echo "demonstration: failed as it should, $(CHECK_WORK)/demo_floorplan.log"

# Activ, GatPoly and metal density of the GDS per layer, against the kit's
# global and window limits
check-fill-density: | $(CHECK_WORK)
	@python3 scripts/fill_density.py $(CHECK_LAYOUT) > $(CHECK_WORK)/fill_density.log 2>&1; status=$$?; \
	  cat $(CHECK_WORK)/fill_density.log; exit $$status

# Timing with the fill taken as grounded metal, against the same layout
# without it. Sign-off's extraction reads no fill, so the fill's effect is
# bounded here: every slack must stay positive and the latest register's
# clock within the insertion limit with the fill in.
FILL_EFFECT = $(CHECK_WORK)/fill_effect
FILL_EFFECT_DEF = $(FINAL_DIR)/ofdr.def

# Both extractions of the final DEF, kept while the DEF and the extraction
# script are unchanged
fill-parasitics: | $(CHECK_WORK)
	@mkdir -p $(FILL_EFFECT)/plain $(FILL_EFFECT)/ground
	@wanted=$$(cat $(FILL_EFFECT_DEF) flow/views_extract.tcl | sha256sum | cut -d' ' -f1); \
	if [ -f $(FILL_EFFECT)/stamp ] && [ "$$(cat $(FILL_EFFECT)/stamp)" = "$$wanted" ]; then \
	  echo "fill parasitics: $(FILL_EFFECT_DEF) unchanged, kept"; exit 0; fi; \
	rm -f $(FILL_EFFECT)/stamp $(FILL_EFFECT)/*/ofdr_*.spef; \
	for variant in plain ground; do \
	  VIEWS_DIR=$(FILL_EFFECT)/$$variant DEF_IN=$(FILL_EFFECT_DEF) VIEW_LEFS="$(VIEW_LEFS)" RCX_RULES=$(VIEW_RULES) \
	    FILL_AS_GROUND=$$([ $$variant = ground ] && echo 1 || echo 0) \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/views_extract.tcl > $(FILL_EFFECT)/$$variant/extract.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(FILL_EFFECT)/*/extract.log; echo "FAIL: extraction of $(FILL_EFFECT_DEF)"; exit 1; fi; \
	echo $$wanted > $(FILL_EFFECT)/stamp

check-fill-effect: fill-parasitics | $(CHECK_WORK)
	@libs_slow="$(CHECK_LIBS_slow)"; libs_fast="$(CHECK_LIBS_fast)"; \
	for variant in plain ground; do for mode in func shift; do for corner in slow fast; do \
	  libs=libs_$$corner; \
	  CHECK_DB=$(FILL_EFFECT_DEF) CHECK_SPEF=$(FILL_EFFECT)/$$variant/ofdr_$$corner.spef CHECK_LIBS="$${!libs}" \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_WORK=$(FILL_EFFECT) FLOW_HOME=$(FLOW_HOME) $(CHECK_TIMER) scripts/fill_timing.tcl \
	    > $(FILL_EFFECT)/$$variant/$$mode-$$corner.log 2>&1 & \
	done; done; wait; done
	@python3 scripts/fill_effect.py $(FILL_EFFECT) > $(CHECK_WORK)/fill_effect.log 2>&1; status=$$?; \
	  cat $(CHECK_WORK)/fill_effect.log; exit $$status

# The layout before its metal and Activ fill, streamed by the fill stage
demo-fill-density: | $(CHECK_WORK)
	@python3 scripts/fill_density.py $(FLOW_WORK)/results/ihp-sg13g2/ofdr/fill/route.gds > $(CHECK_WORK)/demo_fill_density.log 2>&1; \
	  status=$$?; cat $(CHECK_WORK)/demo_fill_density.log; (exit $$status); $(call expect_failure,$(CHECK_WORK)/demo_fill_density.log)

# The fill comparison of check-fill-effect with 0.3 ns of setup taken from
# its filled run at slow
demo-fill-effect: | $(CHECK_WORK)
	@rm -rf $(CHECK_WORK)/demo_fill_effect; cp -r $(FILL_EFFECT) $(CHECK_WORK)/demo_fill_effect
	@log=$(CHECK_WORK)/demo_fill_effect/ground/func-slow.log; \
	  awk '/^FILL_TIMING/ { $$5 = sprintf("%.3f", $$5 - 0.3) } { print }' $$log > $$log.new && mv $$log.new $$log
	@python3 scripts/fill_effect.py $(CHECK_WORK)/demo_fill_effect > $(CHECK_WORK)/demo_fill_effect.log 2>&1; \
	  status=$$?; tail -3 $(CHECK_WORK)/demo_fill_effect.log; (exit $$status); $(call expect_failure,$(CHECK_WORK)/demo_fill_effect.log)
