# Host bridge unit benches, built in build/units/host

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/host
THREADS ?= 3
SEEDS ?= 1 2 3
LANE_COUNTS ?= 1 3
LANES ?= 3

SOURCES := \
	$(ROOT)/tb/cells/sg13g2_tiehi.v \
	$(ROOT)/tb/cells/sg13g2_tielo.v \
	$(ROOT)/rtl/ofdr_pkg.sv \
	$(ROOT)/rtl/ofdr_sync.sv \
	$(ROOT)/rtl/ofdr_reset_sync.sv \
	$(ROOT)/rtl/ofdr_revision_bit.sv \
	$(ROOT)/rtl/ofdr_host_bus.sv \
	$(ROOT)/rtl/ofdr_host_registers.sv \
	$(ROOT)/rtl/ofdr_host.sv \
	$(ROOT)/tb/ofdr_tb_pkg.sv \
	tb_host_lane.sv \
	tb_host.sv

BUS_SOURCES := \
	$(ROOT)/rtl/ofdr_host_bus.sv \
	tb_host_bus.sv

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
	--x-assign unique --x-initial unique \
	-Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-IMPLICITSTATIC

# The bus side with its acknowledge made to ignore a compute reset seen on the same edge
FAULT_MATCH := if (acknowledge_synced) begin
FAULT_REPLACE := if (acknowledge_synced \&\& !compute_reset_synced) begin

.PHONY: all run bus fault-demo clean

all: run bus

$(BUILD)/lanes%/Vtb_host: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GLANES=$* -Mdir $(BUILD)/lanes$* --top-module tb_host $(SOURCES) \
		> $(BUILD)/build_$*.log 2>&1

$(BUILD)/bus/Vtb_host_bus: $(BUS_SOURCES)
	mkdir -p $(BUILD)/bus
	verilator $(VERILATOR_FLAGS) -GLANES=$(LANES) -Mdir $(BUILD)/bus --top-module tb_host_bus $(BUS_SOURCES) \
		> $(BUILD)/bus/build.log 2>&1

# Every seed starts from its own random register state
run: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/lanes$(lanes)/Vtb_host)
	for lanes in $(LANE_COUNTS); do \
		for seed in $(SEEDS); do \
			$(BUILD)/lanes$$lanes/Vtb_host +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/run_$${lanes}_$$seed.log 2>&1; \
			status=$$?; \
			grep -E "^(FAIL|host:|[A-Za-z_0-9 ,-]+: [0-9]+ hclk|rst_n sweep|hresetn sweep)" $(BUILD)/run_$${lanes}_$$seed.log | sed "s/^/lanes $$lanes seed $$seed: /"; \
			test $$status -eq 0 || exit 1; \
		done; \
	done

bus: $(BUILD)/bus/Vtb_host_bus
	for seed in $(SEEDS); do \
		$(BUILD)/bus/Vtb_host_bus +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/bus/run_$$seed.log 2>&1; \
		status=$$?; \
		grep -E "^(FAIL|host bus:)" $(BUILD)/bus/run_$$seed.log | sed "s/^/seed $$seed: /"; \
		test $$status -eq 0 || exit 1; \
	done

fault-demo:
	mkdir -p $(BUILD)/fault
	sed 's/$(FAULT_MATCH)/$(FAULT_REPLACE)/' $(ROOT)/rtl/ofdr_host_bus.sv > $(BUILD)/fault/ofdr_host_bus.sv
	test "$$(diff $(ROOT)/rtl/ofdr_host_bus.sv $(BUILD)/fault/ofdr_host_bus.sv | grep -c '^>')" -eq 1
	verilator $(VERILATOR_FLAGS) -GLANES=$(LANES) -Mdir $(BUILD)/fault/obj --top-module tb_host_bus \
		$(BUILD)/fault/ofdr_host_bus.sv tb_host_bus.sv > $(BUILD)/fault/build.log 2>&1
	! $(BUILD)/fault/obj/Vtb_host_bus > $(BUILD)/fault/run.log 2>&1
	grep "^FAIL" $(BUILD)/fault/run.log
	grep -q "^FAIL .*acknowledge and compute reset on the same edge, [a-z]*: ERROR, expected OKAY" $(BUILD)/fault/run.log

clean:
	rm -rf $(BUILD)
