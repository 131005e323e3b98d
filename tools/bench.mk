# Top-level testbench in the four-state simulator, one run per plusargs entry of design.json,
# with the bound checkers (transform spacing, lane commits and hand-overs, result
# hand-over, two-port memory collisions), which the sign-off bench may not hold.
# A run passes on BENCH PASS with the simulator's exit status 0, since a failed
# bound assertion sets the status and lets the bench run on to its verdict.
BENCH_DIR = build/bench-four-state

# Sign-off takes at most 12 runs, so directed runs beyond them are listed here
EXTRA_RUNS = +test=spectrum_reads
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Without --threads the simulator starts a thread for every core
BENCH_THREADS = 4
BENCH_SIM = poppy sim --top ofdr_tb --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --seed 1

.PHONY: bench-four-state bench-file-list bench-faults

bench-file-list:
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(["+define+FUNCTIONAL", "--timescale 1ns/1ps"] + ["$(SRAM_MODELS)/" + name for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v")] + ["tb/cells/sg13g2_slgcp_1.v", "tb/cells/sg13g2_tiehi.v", "tb/cells/sg13g2_tielo.v"] + d["files"] + ["tb/assert/ofdr_fft_spacing_check.sv", "tb/assert/ofdr_lane_commit_check.sv", "tb/assert/ofdr_handover_check.sv", "tb/assert/ofdr_handshake_check.sv", "tb/assert/ofdr_sram_collision_check.sv", "tb/assert/ofdr_assertions_bind.sv", "tb/assert/ofdr_sram_binds.sv"] + d["bench"]["files"]))' > $(BENCH_DIR)/bench.f

bench-four-state: bench-file-list
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"] + "$(EXTRA_RUNS)".split(",")))' > $(BENCH_DIR)/runs.txt
	failed=0; \
	while read -r run; do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  $(BENCH_SIM) -f $(BENCH_DIR)/bench.f $$run +period_ns=7.692 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (exit status $$status)"; failed=1; grep -m5 'ASSERT\|Error\|error' $$log; tail -3 $$log; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Listed faults of STATUS[27:24]. Each is a scratch copy of rtl/ with exactly
# one line changed, and passes only when the records run fails on it at a
# STATUS read.
FAULT_DIR = build/bench-faults
FAULTS = rdrop_enable rdrop_bit0 rdrop_reset status_bit24

rdrop_enable_FILE = ofdr_buffer.sv
rdrop_enable_EDIT = /status_rdrop <= 4.d0;/,/status_rdrop <= rdrop_total;/s/if (accepted)/if (1)/
rdrop_bit0_FILE = ofdr_buffer.sv
rdrop_bit0_EDIT = s/status_rdrop <= rdrop_total;/status_rdrop <= {rdrop_total[3:1], 1'b0};/
rdrop_reset_FILE = ofdr_buffer.sv
rdrop_reset_EDIT = s/status_rdrop <= 4.d0;/status_rdrop <= status_rdrop;/
status_bit24_FILE = ofdr_host_registers.sv
status_bit24_EDIT = s/{4.d0, status_rdrop, last_sweep,/{4'd0, status_rdrop[3:1], 1'b0, last_sweep,/

bench-faults: $(foreach fault,$(FAULTS),$(FAULT_DIR)/$(fault)/caught)

$(FAULT_DIR)/%/caught: bench-file-list
	rm -rf $(FAULT_DIR)/$*
	mkdir -p $(FAULT_DIR)/$*
	cp -r rtl $(FAULT_DIR)/$*/rtl
	sed -e "$($*_EDIT)" rtl/$($*_FILE) > $(FAULT_DIR)/$*/rtl/$($*_FILE)
	test "$$(diff rtl/$($*_FILE) $(FAULT_DIR)/$*/rtl/$($*_FILE) | grep -c '^>')" = 1
	sed 's|^rtl/|$(FAULT_DIR)/$*/rtl/|' $(BENCH_DIR)/bench.f > $(FAULT_DIR)/$*/bench.f
	-$(BENCH_SIM) -f $(FAULT_DIR)/$*/bench.f +test=records +period_ns=7.692 > $(FAULT_DIR)/$*/run.log 2>&1
	grep -q '^BENCH FAIL' $(FAULT_DIR)/$*/run.log
	grep -m1 '^FAIL.*0x0008' $(FAULT_DIR)/$*/run.log | tee $@
