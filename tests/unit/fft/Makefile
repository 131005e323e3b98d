# Forward transform unit bench: make test, or make fail to see it catch a wrong expectation
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/fft
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEED ?= 1

SOURCES := \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
  $(ROOT)/rtl/ofdr_tables_pkg.sv \
  $(ROOT)/rtl/ofdr_clock_gate.sv \
  $(ROOT)/rtl/ofdr_sram_2p512x32.sv \
  $(ROOT)/rtl/ofdr_sram_2p256x32.sv \
  $(wildcard $(ROOT)/rtl/ofdr_fft*.sv) \
  $(ROOT)/tb/assert/ofdr_fft_spacing_check.sv \
  $(ROOT)/tb/assert/ofdr_lane_commit_check.sv \
  $(ROOT)/tb/assert/ofdr_assertions_bind.sv \
  $(ROOT)/tb/assert/ofdr_sram_collision_check.sv \
  $(ROOT)/tb/assert/ofdr_sram_binds.sv \
  fft_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 +define+FUNCTIONAL \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module fft_tb -Mdir $(BUILD)/obj

LINT_SOURCES := $(filter-out fft_tb.sv $(ROOT)/tb/assert/%,$(SOURCES))

# The memory collision checkers are bound in every build
COLLISION_SOURCES := $(SOURCES)

.PHONY: test fail spacing-fail lint collision

test: $(BUILD)/obj/Vfft_tb
	python3 fft_reference.py $(BUILD)/cases --seed $(SEED)
	$(BUILD)/obj/Vfft_tb +cases=$(BUILD)/cases +verilator+rand+reset+2 +verilator+seed+$(SEED)

# must end in a mismatch: one expected bin has a bit flipped
fail: $(BUILD)/obj/Vfft_tb
	python3 fft_reference.py $(BUILD)/corrupt --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vfft_tb +cases=$(BUILD)/corrupt +verilator+rand+reset+2 +verilator+seed+$(SEED)

spacing-fail: $(BUILD)/obj/Vfft_tb
	python3 fft_reference.py $(BUILD)/cases --seed $(SEED)
	! $(BUILD)/obj/Vfft_tb +cases=$(BUILD)/cases +restart_at=1022 +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  > $(BUILD)/spacing_fail.log 2>&1
	grep "ASSERT record_spacing" $(BUILD)/spacing_fail.log

# Known to fail: after each reset both pointers of a memory delay start at
# word 0, so the first enabled edge reads and writes word 0 of all three
# memories. The read is discarded, but the macro leaves it undefined. Errors
# below Verilator's limit leave its exit status at 0, so the log is read too.
collision: $(BUILD)/collision_obj/Vfft_tb
	python3 fft_reference.py $(BUILD)/cases --seed $(SEED)
	$(BUILD)/collision_obj/Vfft_tb +cases=$(BUILD)/cases +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  +verilator+error+limit+100 > $(BUILD)/collision.log 2>&1; status=$$?; \
	  grep -m 20 "ASSERT" $(BUILD)/collision.log; \
	  test $$status = 0 && grep -q "^PASS" $(BUILD)/collision.log && ! grep -q "ASSERT" $(BUILD)/collision.log

# warnings in the kit's models are not ours, so only the transform's files count
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module ofdr_fft $(LINT_SOURCES) \
	  > $(BUILD)/lint.log 2>&1 || true
	! grep -A 3 'rtl/ofdr_fft' $(BUILD)/lint.log

$(BUILD)/obj/Vfft_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) $(SOURCES)

$(BUILD)/collision_obj/Vfft_tb: $(COLLISION_SOURCES)
	mkdir -p $(BUILD)/collision_obj
	verilator $(filter-out -Mdir $(BUILD)/obj,$(VERILATOR_FLAGS)) -Mdir $(BUILD)/collision_obj $(COLLISION_SOURCES)
