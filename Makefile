# ofdr block: synthesis, layout, views and sign-off

LANES ?= 3

PDK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STDCELL_SLOW_LIB = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(PDK_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(PDK_LIBS)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(PDK_LIBS)/sg13g2_sram/lef/$(macro).lef)
TECH_LEF = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
TECH_LEF_FLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Sources in compile order: the design's list if there is one, else the packages first
PACKAGES = rtl/ofdr_tables_pkg.sv rtl/ofdr_pkg.sv
RTL_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))

# Hand-off files
FINAL_DIR = build/flow/final

# Release 2.3's synthesized netlist, from which the layout is rebuilt for
# the metal-only change of release 2.4, and the copy of that layout which
# the change starts from
BASE_NETLIST_FILE = flow/base/ofdr_release_2_3.v.xz
BASE_DIR = build/flow/base
BASE_NETLIST = $(BASE_DIR)/ofdr_release_2_3.v

VIEWS_DIR = build/views

UNIT_BENCHES = buffer results frontend fft lane

.PHONY: units synth base-netlist floorplan place cts route hold-eco metal-fill route-check layout-final layout-gds final eco gds eco-gds eco-fill picture views signoff signoff-timing ci-flow equivalence early cases tables test

include tools/tools.mk
include tools/eco.mk
include tools/views.mk
include tools/units.mk
include tools/bench.mk
include scripts/checks.mk

synth: $(SYNTH_NETLIST)

# The committed base netlist, written from the synthesized netlist of a
# build of the release commit: make base-netlist BASE_BUILD=DIR BASE_COMMIT=REV.
# Its first line names this target and the commit, and is dropped again
# when the flow reads it.
base-netlist:
	@test -n "$(BASE_BUILD)" -a -n "$(BASE_COMMIT)" || { echo "base-netlist: BASE_BUILD and BASE_COMMIT must be given"; exit 1; }
	@test -s $(BASE_BUILD)/synth/ofdr.v || { echo "base-netlist: no $(BASE_BUILD)/synth/ofdr.v"; exit 1; }
	commit=$$(git rev-parse --short=7 --verify $(BASE_COMMIT)^{commit}) && mkdir -p $(dir $(BASE_NETLIST_FILE)) && \
	  (echo "// written by make base-netlist from synth/ofdr.v of a build of commit $$commit"; cat $(BASE_BUILD)/synth/ofdr.v) | \
	  xz -9 -T1 > $(BASE_NETLIST_FILE).new && mv $(BASE_NETLIST_FILE).new $(BASE_NETLIST_FILE)
	xz -dc $(BASE_NETLIST_FILE) | sed -n 1p

$(BASE_NETLIST): $(BASE_NETLIST_FILE)
	mkdir -p $(BASE_DIR)
	xz -dc $< | tail -n +2 > $@.new && mv $@.new $@

# the README's test command: lock, design, testbench, coverage and mutant checks of sign-off
test:
	signoff run signoff/ofdr.toml --only lock,design,bench,coverage,mutants

# Layout picture for the README, without the supply grid
picture: gds
	DEF_IN=$(FINAL_DIR)/ofdr.def IMAGE=doc/layout.png IMAGE_WIDTH=480 LEF_FILES="$(TECH_LEF_FLOW) $(STDCELL_LEF) $(SRAM_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl

# Sign-off of the whole block from a clean checkout, then the project's own
# checks. SIGNOFF_JOBS is the number of cores that sign-off hands to its
# tools, and with it the tiled DRC jobs that run at once; the whole run
# must stay under about 40 GiB on a 47 GB machine. With the frozen check's
# second layout, 4 cores kept release 2.4's whole run at 35.9 GiB (run 042),
# where 6 took release 2.3's, without that check, to 37.7 GiB (run 043).
# SIGNOFF_FLAGS=--release applies the release bars in the same run.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff:
	rm -rf build/flow build/synth $(VIEWS_DIR)
	$(MAKE) gds views
	signoff run signoff/ofdr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

# Slack and electrical checks of the routed layout alone
signoff-timing: gds
	signoff run signoff/ofdr.toml --only slack,electrical --out build/signoff-timing

# Early checks on the placed layout
early: place
	signoff run signoff/ofdr.toml --early $(FLOW_WORK)/def/detail_place.def

# Continuous integration: the flow through detailed routing and its checks,
# slack as sign-off reads it (a miss that signoff/pending lists passes),
# equivalence of the routed netlist, the early checks and the floorplan check
ci-flow:
	$(MAKE) route-check
	$(MAKE) final
	signoff run signoff/ofdr.toml --only slack --out build/signoff-ci
	$(MAKE) equivalence
	signoff run signoff/ofdr.toml --early $(FLOW_WORK)/def/detail_place.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_WORK)/def/grid.def --placed $(FLOW_WORK)/def/detail_place.def \
	  --config flow/config.mk --lanes $(LANES) --lef $(STDCELL_LEF) $(SRAM_LEFS)

# Unit benches, each with its bad-input runs, which pass only when the bench fails
units:
	$(foreach unit,$(UNIT_BENCHES),$(MAKE) -C tests/unit/$(unit) test fail &&) true
	$(MAKE) -C tests/unit/fft spacing-fail
	$(MAKE) -C tests/unit/lane pending-fail
	$(MAKE) -C tests/unit/host all fault-demo

cases:
	python3 model/gen_cases.py

tables:
	python3 model/gen_tables.py
