# CLOCK TREE, ROUTING AND FINAL VIEWS
# Included by the Makefile after its own stages.
BACKEND_OPENROAD = openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
FINAL_VIEWS = $(BUILD)/final/ndec.odb $(BUILD)/final/ndec.def $(BUILD)/final/ndec.v $(BUILD)/final/ndec.gds \
  $(BUILD)/final/ndec_ss_100C_1v60.spef $(BUILD)/final/ndec_tt_025C_1v80.spef $(BUILD)/final/ndec_ff_n40C_1v95.spef

.PHONY: cts route eco final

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

# Timing repair on extracted parasitics, with the changed nets routed again.
eco: route
	@$(STAGE) eco --dir $(BUILD)/eco \
	  --inputs $(BUILD)/route/ndec.odb $(SETUP) $(SDC) flow/eco.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
	    flow/sram_wires.tcl flow/sram_wires_kept.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(BUILD)/eco/ndec.odb \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(BUILD)/route/ndec.odb OUT_DB=$(BUILD)/eco/ndec.odb SDC=$(SDC) \
	    ECO_DIR=$(BUILD)/eco REPORTS=$(BUILD)/eco $(BACKEND_OPENROAD) flow/eco.tcl
	@grep "^eco:" $(BUILD)/eco/log.txt

final: eco
	@$(STAGE) final --dir $(BUILD)/final \
	  --inputs $(BUILD)/eco/ndec.odb $(SETUP) flow/final.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(FINAL_VIEWS) \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(BUILD)/eco/ndec.odb FINAL_DIR=$(BUILD)/final \
	    $(BACKEND_OPENROAD) flow/final.tcl
	@grep "^final:" $(BUILD)/final/log.txt

# SIGN-OFF
# The hand-off views first, then the project's own checks on the final views
# and their planted faults beside the sign-off command, whose figures go to
# runs/signoff.csv. Every check runs even when an earlier one fails, and the
# target fails if any did.
OWN_CHECKS = own-cells own-floorplan own-targets own-xprop own-scan own-clock own-hold own-models own-antennas
FINAL_SPEF = $(BUILD)/final/ndec_{corner}.spef
CHECK_DEPS ?= final
XPROP_RTL ?=
.PHONY: signoff $(OWN_CHECKS)

own-cells: $(CHECK_DEPS)
	python3 scripts/check_cells $(BUILD)/synth/ndec.v $(BUILD)/final/ndec.v

own-floorplan: $(CHECK_DEPS)
	env DB=$(BUILD)/floorplan/ndec.odb $(OPENROAD) scripts/check_floorplan.tcl

own-targets: $(CHECK_DEPS)
	env DB=$(BUILD)/final/ndec.odb LEGALIZED=1 $(OPENROAD) scripts/check_targets.tcl

own-xprop: $(CHECK_DEPS)
	python3 scripts/xprop_check --work $(BUILD)/xprop/rtl $(XPROP_RTL)
	python3 scripts/xprop_check --work $(BUILD)/xprop/synth $(BUILD)/synth/ndec.v
	python3 scripts/xprop_check --work $(BUILD)/xprop/final $(BUILD)/final/ndec.v

own-scan: $(CHECK_DEPS)
	python3 scripts/scan_shift --threads $(THREADS) --work $(BUILD)/scan_shift_final $(BUILD)/final/ndec.odb

own-clock: $(CHECK_DEPS)
	python3 scripts/check_clock --threads $(THREADS) --spef "$(FINAL_SPEF)" --table $(CHECKS)/clock.txt \
	  $(BUILD)/final/ndec.odb

own-hold: $(CHECK_DEPS)
	env DB=$(BUILD)/final/ndec.odb $(OPENROAD) scripts/check_hold_share.tcl

# The delivered models against flat timing of the routed block, in both modes
# at every corner (scripts/check_models). It reads the views that make views
# wrote, so it runs after them.
own-models: $(CHECK_DEPS)
	python3 scripts/check_models --views $(VIEWS) --final $(BUILD)/final --kit $(KIT_DIR) \
	  --work $(CHECKS)/models --jobs 4 --threads 2

# Antenna ratios measured on the GDS, with the metal and gates inside the
# cells and SRAMs, which check_antennas reads only from the LEF.
own-antennas: $(CHECK_DEPS)
	python3 scripts/check_gds_antennas --gds $(BUILD)/final/ndec.gds --def $(BUILD)/final/ndec.def \
	  --report $(CHECKS)/gds_antennas.rpt --threads 2

signoff: final
	mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) -j 3 views || status=1; \
	$(MAKE) -k $(OWN_CHECKS) check-faults check-own-faults > $(CHECKS)/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/ndec.toml -j $(THREADS) --record || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS)/own_checks.log; \
	exit $$status
