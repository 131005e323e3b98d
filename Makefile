# ofdr block: synthesis and layout

LANES ?= 1

PDK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STDCELL_SLOW_LIB = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(PDK_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(PDK_LIBS)/sg13g2_sram/lef/$(macro).lef)
TECH_LEF = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
TECH_LEF_FLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Sources in compile order: the design's list if there is one, else the packages first
PACKAGES = rtl/ofdr_tables_pkg.sv rtl/ofdr_pkg.sv
RTL_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))

.PHONY: synth floorplan place cts route gds cases tables test

include tools/tools.mk

synth: $(SYNTH_NETLIST)

cts route gds:
	@echo "$@: not part of the flow yet"
	@false

# the README's test command: lock, design and testbench checks of sign-off
test:
	signoff run signoff/ofdr.toml --only lock,design,bench

cases:
	python3 model/gen_cases.py

tables:
	python3 model/gen_tables.py
include scripts/checks.mk
