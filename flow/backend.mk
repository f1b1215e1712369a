# CLOCK TREE, ROUTING AND FINAL VIEWS
# Included by the Makefile after its own stages. These stages run on four threads.
BACKEND_THREADS = 4
BACKEND_OPENROAD = openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
FINAL_VIEWS = $(BUILD)/final/ndec.odb $(BUILD)/final/ndec.def $(BUILD)/final/ndec.v $(BUILD)/final/ndec.gds \
  $(BUILD)/final/ndec_ss_100C_1v60.spef $(BUILD)/final/ndec_tt_025C_1v80.spef $(BUILD)/final/ndec_ff_n40C_1v95.spef

.PHONY: cts route final

cts: place
	@$(STAGE) cts --dir $(BUILD)/cts \
	  --inputs $(BUILD)/place/ndec.odb $(SETUP) $(SDC) flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
	    flow/timing_report.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(BUILD)/cts/ndec.odb \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(BUILD)/place/ndec.odb OUT_DB=$(BUILD)/cts/ndec.odb SDC=$(SDC) \
	    REPORTS=$(BUILD)/cts $(BACKEND_OPENROAD) flow/cts.tcl
	@grep "^cts: .* latency\|^cts: hold" $(BUILD)/cts/log.txt

route: cts
	@$(STAGE) route --dir $(BUILD)/route \
	  --inputs $(BUILD)/cts/ndec.odb $(SETUP) $(SDC) flow/route.tcl flow/clock_trunk.tcl flow/timing_report.tcl \
	    $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(BUILD)/route/ndec.odb \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(BUILD)/cts/ndec.odb OUT_DB=$(BUILD)/route/ndec.odb SDC=$(SDC) \
	    REPORTS=$(BUILD)/route $(BACKEND_OPENROAD) flow/route.tcl
	@grep "^route:" $(BUILD)/route/log.txt

final: route
	@$(STAGE) final --dir $(BUILD)/final \
	  --inputs $(BUILD)/route/ndec.odb $(SETUP) flow/final.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(FINAL_VIEWS) \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(BUILD)/route/ndec.odb FINAL_DIR=$(BUILD)/final \
	    $(BACKEND_OPENROAD) flow/final.tcl
	@grep "^final:" $(BUILD)/final/log.txt
