# Top-level testbench in the four-state simulator, one run per plusargs entry of design.json,
# with the transform's and lanes' checkers bound in, which the sign-off bench may not do
BENCH_DIR = build/bench-four-state
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: bench-four-state

bench-four-state:
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(["+define+FUNCTIONAL", "--timescale 1ns/1ps"] + ["$(SRAM_MODELS)/" + name for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v")] + ["tb/cells/sg13g2_slgcp_1.v"] + d["files"] + ["tb/assert/ofdr_fft_spacing_check.sv", "tb/assert/ofdr_lane_commit_check.sv", "tb/assert/ofdr_handover_check.sv", "tb/assert/ofdr_handshake_check.sv", "tb/assert/ofdr_sram_collision_check.sv", "tb/assert/ofdr_assertions_bind.sv", "tb/assert/ofdr_sram_binds.sv"] + d["bench"]["files"]))' > $(BENCH_DIR)/bench.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	failed=0; \
	while read -r run; do \
	  poppy sim -f $(BENCH_DIR)/bench.f --top ofdr_tb --seed 1 $$run +period_ns=7.692 > $(BENCH_DIR)/last.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/last.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/last.log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run"; failed=1; cat $(BENCH_DIR)/last.log | tail -5; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
