# Proofs that mutants left by sign-off change no output: make all, make fail
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/proofs/formal

PROOFS := \
  lane_twiddle_first_delay \
  lane_centroid_dividing \
  fft_stage_first_next

# RTL files that each mutant patch changes
PATCHED_lane_twiddle_first_delay := ofdr_lane_twiddle.sv
PATCHED_lane_centroid_dividing := ofdr_lane_centroid.sv
PATCHED_fft_stage_first_next := ofdr_fft_stage.sv

# tasks that must pass, and tasks that must fail
PASS_lane_twiddle_first_delay := proof lemma
PASS_lane_centroid_dividing := proof lemma
PASS_fft_stage_first_next := proof
FAIL_lane_twiddle_first_delay := fail short_reset
FAIL_lane_centroid_dividing := fail
FAIL_fft_stage_first_next := fail every_edge

.PHONY: all fail $(PROOFS) $(addsuffix -fail,$(PROOFS))

all: $(PROOFS)

fail: $(addsuffix -fail,$(PROOFS))

# Scratch copies of the RTL with the mutant, and with the neighbouring
# fault of a fail task where there is one
define patched_sources
	rm -rf $(BUILD)/$(1)/mutant_source $(BUILD)/$(1)/fail_source
	mkdir -p $(BUILD)/$(1)/mutant_source/rtl
	cp $(addprefix $(ROOT)/rtl/,$(PATCHED_$(1))) $(BUILD)/$(1)/mutant_source/rtl/
	patch -s -p1 -d $(BUILD)/$(1)/mutant_source < $(1)/mutant.patch
	if [ -f $(1)/fail.patch ]; then \
	  mkdir -p $(BUILD)/$(1)/fail_source/rtl && \
	  cp $(addprefix $(ROOT)/rtl/,$(PATCHED_$(1))) $(BUILD)/$(1)/fail_source/rtl/ && \
	  patch -s -p1 -d $(BUILD)/$(1)/fail_source < $(1)/fail.patch; \
	fi
endef

$(PROOFS):
	$(call patched_sources,$@)
	cd $@ && for task in $(PASS_$@); do \
	  sby -f -d $(BUILD)/$@/$$task proof.sby $$task || exit 1; \
	done

# Every task here must end in FAIL with a trace. A time-out, an error or a
# pass fails the target.
$(addsuffix -fail,$(PROOFS)):
	$(call patched_sources,$(@:-fail=))
	cd $(@:-fail=) && for task in $(FAIL_$(@:-fail=)); do \
	  sby -f -d $(BUILD)/$(@:-fail=)/$$task proof.sby $$task; \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then \
	    echo "$(@:-fail=) $$task: expected FAIL, sby returned $$status"; \
	    exit 1; \
	  fi; \
	done
