# Result stream unit bench: make test, or make fail to see it catch a wrong trailer edge and a late result
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/results
SEED ?= 1

SOURCES := \
  $(ROOT)/rtl/ofdr_pkg.sv \
  $(ROOT)/rtl/ofdr_results.sv \
  results_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 3 \
  -Wno-fatal -Wno-lint -Wno-style --top-module results_tb -Mdir $(BUILD)/obj

.PHONY: test fail

test: $(BUILD)/obj/Vresults_tb
	python3 results_reference.py $(BUILD)/cases --seed $(SEED)
	$(BUILD)/obj/Vresults_tb +cases=$(BUILD)/cases

# both runs must fail: a trailer expected one edge late, then a result sent after its trailer
fail: $(BUILD)/obj/Vresults_tb
	python3 results_reference.py $(BUILD)/corrupt --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vresults_tb +cases=$(BUILD)/corrupt
	python3 results_reference.py $(BUILD)/late --seed $(SEED) --late-result
	! $(BUILD)/obj/Vresults_tb +cases=$(BUILD)/late

$(BUILD)/obj/Vresults_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) $(SOURCES)
