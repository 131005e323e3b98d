# Unit benches in the four-state simulator, on the cases that their own runs wrote
UNITS_LOG = build/units/four-state
UNITS_CASES = $(CURDIR)/build/units

unit_sources = $(shell $(MAKE) -s --no-print-directory -C tests/unit/$(1) --eval 'print-%: ; @echo $$($$*)' print-$(2))
unit_sim = (cd tests/unit/$(1) && poppy sim --threads 3 --build-threads 3 --seed 1 $(3)) > $(UNITS_LOG)/$(2).log 2>&1

.PHONY: units-four-state

units-four-state:
	mkdir -p $(UNITS_LOG)
	$(MAKE) -C tests/unit/buffer test
	$(MAKE) -C tests/unit/results test
	$(MAKE) -C tests/unit/fft test
	$(MAKE) -C tests/unit/lane test
	$(MAKE) -C tests/unit/host fault-demo
	$(call unit_sim,buffer,buffer,+define+FUNCTIONAL --top buffer_tb $(call unit_sources,buffer,SOURCES) +cases=$(UNITS_CASES)/buffer/cases)
	$(call unit_sim,results,results,--top results_tb $(call unit_sources,results,SOURCES) +cases=$(UNITS_CASES)/results/cases)
	$(call unit_sim,frontend,frontend,--top frontend_tb $(call unit_sources,frontend,SOURCES) +vectors=$(CURDIR)/tests/cases/frontend_unit)
	$(call unit_sim,fft,fft,+define+FUNCTIONAL --timescale 1ps/1ps --top fft_tb $(call unit_sources,fft,SOURCES) +cases=$(UNITS_CASES)/fft/cases)
	! $(call unit_sim,fft,fft_spacing_fail,+define+FUNCTIONAL --timescale 1ps/1ps --top fft_tb $(call unit_sources,fft,SOURCES) +cases=$(UNITS_CASES)/fft/cases +restart_at=1022)
	grep -q "ASSERT record_spacing" $(UNITS_LOG)/fft_spacing_fail.log
	$(call unit_sim,lane,inverse,--timescale 1ns/1ps --top inverse_tb $(call unit_sources,lane,INVERSE_SOURCES) +cases=$(UNITS_CASES)/lane/inverse)
	$(call unit_sim,lane,lane,+define+FUNCTIONAL --timescale 1ns/1ps --top lane_tb $(call unit_sources,lane,LANE_SOURCES) +cases=$(UNITS_CASES)/lane/cases)
	for bad in write commit write_in_check commit_in_check; do \
	  ! $(call unit_sim,lane,lane_$$bad,+define+FUNCTIONAL --timescale 1ns/1ps --top lane_tb $(call unit_sources,lane,LANE_SOURCES) +cases=$(UNITS_CASES)/lane/cases +while_pending=$$bad) || exit 1; \
	  grep -q "ASSERT lane_commit_open" $(UNITS_LOG)/lane_$$bad.log || exit 1; \
	done
	for lanes in 1 3; do for seed in 1 2 3; do \
	  (cd tests/unit/host && poppy sim --threads 3 --build-threads 3 --seed $$seed -GLANES=$$lanes --top tb_host $(call unit_sources,host,SOURCES)) > $(UNITS_LOG)/host_$${lanes}_$$seed.log 2>&1 || exit 1; \
	done; done
	$(call unit_sim,host,host_bus,-GLANES=3 --top tb_host_bus $(call unit_sources,host,BUS_SOURCES))
	! $(call unit_sim,host,host_bus_fault,-GLANES=3 --top tb_host_bus $(UNITS_CASES)/host/fault/ofdr_host_bus.sv tb_host_bus.sv)
	grep -q "same edge, [a-z]*: ERROR, expected OKAY" $(UNITS_LOG)/host_bus_fault.log
