# Proofs that mutants left by sign-off change no output: make all, make fail
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/proofs/formal

PROOFS := \
  lane_twiddle_first_delay \
  lane_centroid_dividing \
  results_pending_compare \
  host_read_data \
  fft_stage_first_next \
  spectrum_collision \
  fft_stage6_clock_gate \
  lane_pipeline_enable \
  broadcast_valid

# RTL files that each folder's patches change
PATCHED_lane_twiddle_first_delay := ofdr_lane_twiddle.sv
PATCHED_lane_centroid_dividing := ofdr_lane_centroid.sv
PATCHED_results_pending_compare := ofdr_results.sv
PATCHED_host_read_data := ofdr_host.sv ofdr_host_bus.sv
PATCHED_fft_stage_first_next := ofdr_fft_stage.sv
PATCHED_spectrum_collision := ofdr_lane_spectrum.sv
PATCHED_fft_stage6_clock_gate := ofdr_clock_gate.sv
PATCHED_lane_pipeline_enable := ofdr_lane.sv ofdr_lane_spectrum.sv
PATCHED_broadcast_valid := ofdr_broadcast.sv ofdr_lane.sv

# Tasks that must pass, tasks that must end in FAIL because the claim is
# refuted, and fail tasks that show each miter catching a bad input
PASS_lane_twiddle_first_delay := proof lemma
PASS_lane_centroid_dividing := proof lemma
PASS_results_pending_compare := proof
PASS_host_read_data := stale_ack lemma proof
PASS_fft_stage_first_next := proof
REFUTE_fft_stage_first_next := every_edge
REFUTE_spectrum_collision := refute long_wait
PASS_fft_stage6_clock_gate := proof
REFUTE_fft_stage6_clock_gate := every_edge
PASS_lane_pipeline_enable := control proof
REFUTE_lane_pipeline_enable := every_edge
PASS_broadcast_valid := lemma control proof
FAIL_lane_twiddle_first_delay := fail short_reset
FAIL_lane_centroid_dividing := fail
FAIL_results_pending_compare := fail
FAIL_host_read_data := fail
FAIL_fft_stage_first_next := fail
FAIL_fft_stage6_clock_gate := fail
FAIL_lane_pipeline_enable := fail
FAIL_broadcast_valid := lemma_fail fail

# a false claim whose induction must stay undecided
UNDECIDED_results_pending_compare := vacuity

.PHONY: all fail $(PROOFS) $(addsuffix -fail,$(PROOFS))

all: $(PROOFS)

fail: $(addsuffix -fail,$(PROOFS))

# Scratch copies of the RTL: the original without the SVA that the formal
# reader does not take (where assertions.patch exists), the mutant, and the
# neighbouring fault of a fail task (where fail.patch exists)
define patched_sources
	rm -rf $(BUILD)/$(1)/original_source $(BUILD)/$(1)/mutant_source $(BUILD)/$(1)/fail_source
	for copy in original_source mutant_source fail_source; do \
	  mkdir -p $(BUILD)/$(1)/$$copy/rtl && \
	  cp $(addprefix $(ROOT)/rtl/,$(PATCHED_$(1))) $(BUILD)/$(1)/$$copy/rtl/ || exit 1; \
	  if [ -f $(1)/assertions.patch ]; then \
	    patch -s -p1 -d $(BUILD)/$(1)/$$copy < $(1)/assertions.patch || exit 1; \
	  fi; \
	done
	patch -s -p1 -d $(BUILD)/$(1)/mutant_source < $(1)/mutant.patch
	if [ -f $(1)/fail.patch ]; then \
	  patch -s -p1 -d $(BUILD)/$(1)/fail_source < $(1)/fail.patch; \
	fi
endef

# sby returns 0 for PASS and 2 for FAIL. A time-out, an error or an
# unfinished induction ends any target here with an error.
define expect_fail
	sby -f -d $(BUILD)/$(1)/$(2) proof.sby $(2); \
	status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "$(1) $(2): expected FAIL, sby returned $$status"; \
	  exit 1; \
	fi
endef

# Every task of a folder runs, and the target fails at the end if any
# task missed. The proof files of the newer folders name the scratch copies
# through PROOF_SOURCE.
$(PROOFS):
	$(call patched_sources,$@)
	cd $@ && export PROOF_SOURCE=$(BUILD)/$@; missed=""; \
	for task in $(PASS_$@); do \
	  sby -f -d $(BUILD)/$@/$$task proof.sby $$task || missed="$$missed $$task"; \
	done; \
	for task in $(REFUTE_$@); do \
	  sby -f -d $(BUILD)/$@/$$task proof.sby $$task; \
	  [ $$? -eq 2 ] || missed="$$missed $$task"; \
	done; \
	if [ -n "$$missed" ]; then echo "$@: missed$$missed"; exit 1; fi

$(addsuffix -fail,$(PROOFS)):
	$(call patched_sources,$(@:-fail=))
	cd $(@:-fail=) && export PROOF_SOURCE=$(BUILD)/$(@:-fail=); for task in $(FAIL_$(@:-fail=)); do \
	  $(call expect_fail,$(@:-fail=),$$task); \
	done
	cd $(@:-fail=) && export PROOF_SOURCE=$(BUILD)/$(@:-fail=); for task in $(UNDECIDED_$(@:-fail=)); do \
	  sby -f -d $(BUILD)/$(@:-fail=)/$$task proof.sby $$task; \
	  status=$$?; \
	  if [ $$status -ne 4 ]; then \
	    echo "$(@:-fail=) $$task: expected UNKNOWN, sby returned $$status"; \
	    exit 1; \
	  fi; \
	done
