# Lane unit benches: make test, or make fail to see both catch a wrong expectation
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/lane
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEED ?= 1

LANE_SOURCES := \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
  $(ROOT)/rtl/ofdr_tables_pkg.sv \
  $(ROOT)/rtl/ofdr_clock_gate.sv \
  $(ROOT)/rtl/ofdr_sram_2p512x32.sv \
  $(wildcard $(ROOT)/rtl/ofdr_lane*.sv) \
  $(ROOT)/tb/assert/ofdr_fft_spacing_check.sv \
  $(ROOT)/tb/assert/ofdr_lane_commit_check.sv \
  $(ROOT)/tb/assert/ofdr_assertions_bind.sv \
  lane_tb.sv

INVERSE_SOURCES := \
  $(ROOT)/rtl/ofdr_tables_pkg.sv \
  $(ROOT)/rtl/ofdr_lane_butterfly.sv \
  $(ROOT)/rtl/ofdr_lane_twiddle.sv \
  $(ROOT)/rtl/ofdr_lane_inverse.sv \
  inverse_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

.PHONY: test fail pending-fail

test: $(BUILD)/obj/Vlane_tb $(BUILD)/inverse_obj/Vinverse_tb
	python3 inverse_vectors.py $(BUILD)/inverse --seed $(SEED)
	$(BUILD)/inverse_obj/Vinverse_tb +cases=$(BUILD)/inverse
	python3 lane_vectors.py $(BUILD)/cases --seed $(SEED)
	$(BUILD)/obj/Vlane_tb +cases=$(BUILD)/cases

# must end in mismatches: one bit of one expected word is flipped in each
fail: $(BUILD)/obj/Vlane_tb $(BUILD)/inverse_obj/Vinverse_tb
	python3 inverse_vectors.py $(BUILD)/inverse_corrupt --seed $(SEED) --corrupt
	! $(BUILD)/inverse_obj/Vinverse_tb +cases=$(BUILD)/inverse_corrupt
	python3 lane_vectors.py $(BUILD)/corrupt --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vlane_tb +cases=$(BUILD)/corrupt

pending-fail: $(BUILD)/obj/Vlane_tb
	python3 lane_vectors.py $(BUILD)/cases --seed $(SEED)
	! $(BUILD)/obj/Vlane_tb +cases=$(BUILD)/cases +while_pending=write > $(BUILD)/pending_write.log 2>&1
	grep "ASSERT lane_commit_open: .* table write while its commit was pending" $(BUILD)/pending_write.log
	! $(BUILD)/obj/Vlane_tb +cases=$(BUILD)/cases +while_pending=commit > $(BUILD)/pending_commit.log 2>&1
	grep "ASSERT lane_commit_open: .* commit while its commit was pending" $(BUILD)/pending_commit.log
	! $(BUILD)/obj/Vlane_tb +cases=$(BUILD)/cases +while_pending=write_in_check > $(BUILD)/check_write.log 2>&1
	grep "ASSERT lane_commit_open: .* table write while its commit was being checked" $(BUILD)/check_write.log
	! $(BUILD)/obj/Vlane_tb +cases=$(BUILD)/cases +while_pending=commit_in_check > $(BUILD)/check_commit.log 2>&1
	grep "ASSERT lane_commit_open: .* commit while its commit was being checked" $(BUILD)/check_commit.log

$(BUILD)/obj/Vlane_tb: $(LANE_SOURCES)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --top-module lane_tb -Mdir $(BUILD)/obj $(LANE_SOURCES)

$(BUILD)/inverse_obj/Vinverse_tb: $(INVERSE_SOURCES)
	mkdir -p $(BUILD)/inverse_obj
	verilator $(VERILATOR_FLAGS) --top-module inverse_tb -Mdir $(BUILD)/inverse_obj $(INVERSE_SOURCES)
