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
  $(ROOT)/tb/assert/ofdr_handshake_check.sv \
  $(ROOT)/tb/assert/ofdr_sram_collision_check.sv \
  $(ROOT)/tb/assert/ofdr_assertions_bind.sv \
  $(ROOT)/tb/assert/ofdr_sram_binds.sv \
  lane_tb.sv

INVERSE_SOURCES := \
  $(ROOT)/rtl/ofdr_tables_pkg.sv \
  $(ROOT)/rtl/ofdr_lane_butterfly.sv \
  $(ROOT)/rtl/ofdr_lane_twiddle.sv \
  $(ROOT)/rtl/ofdr_lane_inverse.sv \
  inverse_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

COLLISION_SOURCES := \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(ROOT)/rtl/ofdr_sram_2p512x32.sv \
  $(ROOT)/rtl/ofdr_sram_2p256x32.sv \
  $(ROOT)/tb/assert/ofdr_sram_collision_check.sv \
  $(ROOT)/tb/assert/ofdr_sram_binds.sv \
  collision_tb.sv

# Scratch copies of the lane with one mutant of sign-off's default draw each,
# switched on in the lane that MUTANT_LANE names (the bench's own lane here)
MUTANT_LANE := 2
MUTANT_103 := $(BUILD)/mutant103
MUTANT_104 := $(BUILD)/mutant104

.PHONY: test fail pending-fail collision-fail mutant-fail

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

# must fail: both wrappers see one read of the word being written
collision-fail: $(BUILD)/collision_obj/Vcollision_tb
	! $(BUILD)/collision_obj/Vcollision_tb +verilator+error+limit+2 > $(BUILD)/collision_fail.log 2>&1
	grep "collision_tb: legal accesses done" $(BUILD)/collision_fail.log
	grep "ASSERT sram_collision: collision_tb.u_long.u_collision_check reads and writes word 9" $(BUILD)/collision_fail.log
	grep "ASSERT sram_collision: collision_tb.u_short.u_collision_check reads and writes word 9" $(BUILD)/collision_fail.log

# must fail: mutant 103 (collision hold stuck off) reaches the spectrum memory
# with a colliding read, and mutant 104 (queue pops with ready low) breaks the
# hand-over. Each copy must differ from rtl/ in exactly its own lines.
mutant-fail: $(MUTANT_103)/obj/Vlane_tb $(MUTANT_104)/obj/Vlane_tb
	python3 lane_vectors.py $(BUILD)/cases --seed $(SEED)
	! $(MUTANT_103)/obj/Vlane_tb +cases=$(BUILD)/cases > $(MUTANT_103)/run.log 2>&1
	grep "ASSERT sram_collision: lane_tb.dut.u_spectrum.u_collision_check" $(MUTANT_103)/run.log
	! $(MUTANT_104)/obj/Vlane_tb +cases=$(BUILD)/cases > $(MUTANT_104)/run.log 2>&1
	grep "ASSERT handshake_leave: lane_tb.dut.u_result_handshake" $(MUTANT_104)/run.log

$(MUTANT_103)/ofdr_lane.sv $(MUTANT_103)/ofdr_lane_spectrum.sv: $(ROOT)/rtl/ofdr_lane.sv $(ROOT)/rtl/ofdr_lane_spectrum.sv
	mkdir -p $(MUTANT_103)
	sed -e 's/^module ofdr_lane_spectrum (/module ofdr_lane_spectrum #(parameter bit STUCK = 1'"'"'b0) (/' \
	  -e 's/^  assign collision = read_request/  assign collision = STUCK ? 1'"'"'b0 : read_request/' \
	  $(ROOT)/rtl/ofdr_lane_spectrum.sv > $(MUTANT_103)/ofdr_lane_spectrum.sv
	sed -e 's/^  ofdr_lane_spectrum u_spectrum_port (/  ofdr_lane_spectrum #(.STUCK(LANE == `MUTANT_LANE)) u_spectrum_port (/' \
	  $(ROOT)/rtl/ofdr_lane.sv > $(MUTANT_103)/ofdr_lane.sv
	test "$$(diff $(ROOT)/rtl/ofdr_lane_spectrum.sv $(MUTANT_103)/ofdr_lane_spectrum.sv | grep -c '^>')" = 2
	test "$$(diff $(ROOT)/rtl/ofdr_lane.sv $(MUTANT_103)/ofdr_lane.sv | grep -c '^>')" = 1

$(MUTANT_104)/ofdr_lane.sv: $(ROOT)/rtl/ofdr_lane.sv
	mkdir -p $(MUTANT_104)
	sed -e 's/^  assign result_taken = result_valid && result_ready;/  assign result_taken = result_valid \&\& (LANE == `MUTANT_LANE ? !result_ready : result_ready);/' \
	  $(ROOT)/rtl/ofdr_lane.sv > $(MUTANT_104)/ofdr_lane.sv
	test "$$(diff $(ROOT)/rtl/ofdr_lane.sv $(MUTANT_104)/ofdr_lane.sv | grep -c '^>')" = 1

$(MUTANT_103)/obj/Vlane_tb: $(LANE_SOURCES) $(MUTANT_103)/ofdr_lane.sv $(MUTANT_103)/ofdr_lane_spectrum.sv
	mkdir -p $(MUTANT_103)/obj
	verilator $(VERILATOR_FLAGS) +define+MUTANT_LANE=$(MUTANT_LANE) --top-module lane_tb -Mdir $(MUTANT_103)/obj \
	  $(filter-out $(ROOT)/rtl/ofdr_lane.sv $(ROOT)/rtl/ofdr_lane_spectrum.sv,$(LANE_SOURCES)) \
	  $(MUTANT_103)/ofdr_lane.sv $(MUTANT_103)/ofdr_lane_spectrum.sv

$(MUTANT_104)/obj/Vlane_tb: $(LANE_SOURCES) $(MUTANT_104)/ofdr_lane.sv
	mkdir -p $(MUTANT_104)/obj
	verilator $(VERILATOR_FLAGS) +define+MUTANT_LANE=$(MUTANT_LANE) --top-module lane_tb -Mdir $(MUTANT_104)/obj \
	  $(filter-out $(ROOT)/rtl/ofdr_lane.sv,$(LANE_SOURCES)) $(MUTANT_104)/ofdr_lane.sv

$(BUILD)/collision_obj/Vcollision_tb: $(COLLISION_SOURCES)
	mkdir -p $(BUILD)/collision_obj
	verilator $(VERILATOR_FLAGS) --top-module collision_tb -Mdir $(BUILD)/collision_obj $(COLLISION_SOURCES)
