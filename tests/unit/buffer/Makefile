# Sweep buffer unit bench: make test, or make fail to see it catch a wrong expectation
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/buffer
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEED ?= 1

SOURCES := \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(ROOT)/rtl/ofdr_sram_1p512x64.sv \
  $(ROOT)/rtl/ofdr_buffer.sv \
  buffer_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --top-module buffer_tb -Mdir $(BUILD)/obj

.PHONY: test fail

test: $(BUILD)/obj/Vbuffer_tb
	python3 buffer_reference.py $(BUILD)/cases --seed $(SEED)
	$(BUILD)/obj/Vbuffer_tb +cases=$(BUILD)/cases

# must end in a mismatch: one expected pair is moved by an edge
fail: $(BUILD)/obj/Vbuffer_tb
	python3 buffer_reference.py $(BUILD)/corrupt --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vbuffer_tb +cases=$(BUILD)/corrupt

$(BUILD)/obj/Vbuffer_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) $(SOURCES)
