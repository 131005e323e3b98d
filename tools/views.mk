# Hand-off views of the routed block

# each corner in a layout session of its own
VIEW_ENV = ODB_IN=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/ofdr.sdc \
  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
views: gds
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/ofdr.gds $(VIEWS_DIR)/ofdr.gds
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_DIR)/ofdr.sdc
	$(VIEW_ENV) VIEW_CORNER=slow VIEW_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	  $(LAYPNR) -exit -threads $(THREADS) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/slow.log
	$(VIEW_ENV) VIEW_CORNER=fast VIEW_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)" \
	  $(LAYPNR) -exit -threads $(THREADS) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/fast.log
