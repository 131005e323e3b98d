# Host bridge unit bench, built in build/host

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/host
THREADS ?= 3
SEEDS ?= 1 2 3
LANES ?= 3

SOURCES := \
	$(ROOT)/rtl/ofdr_sync.sv \
	$(ROOT)/rtl/ofdr_reset_sync.sv \
	$(ROOT)/rtl/ofdr_host_bus.sv \
	$(ROOT)/rtl/ofdr_host_registers.sv \
	$(ROOT)/rtl/ofdr_host.sv \
	tb_host_lane.sv \
	tb_host.sv

.PHONY: all run clean

all: run

$(BUILD)/lanes$(LANES)/Vtb_host: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
		--x-assign unique --x-initial unique \
		-Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-IMPLICITSTATIC \
		-GLANES=$(LANES) -Mdir $(BUILD)/lanes$(LANES) --top-module tb_host $(SOURCES) > $(BUILD)/build_$(LANES).log 2>&1

# Every seed starts from its own random register state
run: $(BUILD)/lanes$(LANES)/Vtb_host
	for seed in $(SEEDS); do \
		$(BUILD)/lanes$(LANES)/Vtb_host +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/run_$(LANES)_$$seed.log 2>&1; \
		status=$$?; \
		grep -E "^(FAIL|host:|[A-Za-z_0-9 ,-]+: [0-9]+ hclk|rst_n sweep|hresetn sweep)" $(BUILD)/run_$(LANES)_$$seed.log | sed "s/^/lanes $(LANES) seed $$seed: /"; \
		test $$status -eq 0 || exit 1; \
	done

clean:
	rm -rf $(BUILD)
