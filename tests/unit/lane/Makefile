# Lane unit bench: make test, or make fail to see it catch a wrong expectation
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEED ?= 1

SOURCES := \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
  $(ROOT)/rtl/ofdr_tables_pkg.sv \
  $(ROOT)/rtl/ofdr_clock_gate.sv \
  $(ROOT)/rtl/ofdr_sram_2p512x32.sv \
  $(wildcard $(ROOT)/rtl/ofdr_lane*.sv) \
  lane_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb -Mdir $(BUILD)/obj

.PHONY: test fail

test: $(BUILD)/obj/Vlane_tb
	python3 lane_vectors.py $(BUILD)/cases --seed $(SEED)
	$(BUILD)/obj/Vlane_tb +cases=$(BUILD)/cases

# must end in a mismatch: one bit of one expected result word is flipped
fail: $(BUILD)/obj/Vlane_tb
	python3 lane_vectors.py $(BUILD)/corrupt --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vlane_tb +cases=$(BUILD)/corrupt

$(BUILD)/obj/Vlane_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) $(SOURCES)
