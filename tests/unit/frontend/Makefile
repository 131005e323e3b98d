# Front-end unit bench: make test, or make fail to see it catch a wrong expectation
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/frontend
VECTORS := $(ROOT)/tests/cases/frontend_unit
SEED ?= 1

# FRONTEND_QUEUE and FRONTEND_OUTPUT default to the package's values
DELAYS ?=

SOURCES := \
  $(ROOT)/rtl/ofdr_pkg.sv \
  $(ROOT)/rtl/ofdr_tables_pkg.sv \
  $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
  $(ROOT)/rtl/ofdr_clock_gate.sv \
  $(wildcard $(ROOT)/rtl/ofdr_frontend*.sv) \
  frontend_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 \
  -Wno-fatal -Wno-lint -Wno-style --top-module frontend_tb -Mdir $(BUILD)/obj

.PHONY: test fail vectors

test: $(BUILD)/obj/Vfrontend_tb vectors
	$(BUILD)/obj/Vfrontend_tb +vectors=$(VECTORS)

# the committed vectors must be what the reference gives now, byte for byte
vectors:
	rm -rf $(BUILD)/vectors
	python3 -B $(VECTORS)/frontend_cases.py $(BUILD)/vectors --seed $(SEED) $(DELAYS)
	diff -r -q -x '*.py' -x '*.rst' $(VECTORS) $(BUILD)/vectors

# must end in a mismatch: one expected point is changed by one LSB
fail: $(BUILD)/obj/Vfrontend_tb
	python3 -B $(VECTORS)/frontend_cases.py $(BUILD)/corrupt --seed $(SEED) $(DELAYS) --corrupt ripple
	! $(BUILD)/obj/Vfrontend_tb +vectors=$(BUILD)/corrupt

$(BUILD)/obj/Vfrontend_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) $(SOURCES)
