include flow/config.mk

SHELL = /bin/bash
BUILD = build/ndec
STAGE = python3 scripts/stage
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC = constraints/ndec_func.sdc
SHIFT_SDC = constraints/ndec_shift.sdc

# The kit stage's files, named in full, so that a stage's inputs are the same
# whether or not the kit was built when make started.
KIT_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS = $(KIT_DIR)/excluded.txt $(KIT_DIR)/dont_use.txt \
  $(foreach corner,ff_n40C_1v95 ss_100C_1v60 tt_025C_1v80,$(KIT_DIR)/lib/sky130_fd_sc_hd__$(corner).lib) \
  $(foreach sram,$(KIT_SRAMS),$(foreach view,.lef _ff.lib _ss.lib,$(KIT_DIR)/sram/$(sram)$(view))) \
  $(CELL_LEF)
SETUP = flow/setup.tcl
COMMON_SETTINGS = "$(TECH_LEF) $(CELL_LEF) $(FLOW_HOME) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)"

.PHONY: all kit synth floorplan scan global_place place ci-flow check-cells check-floorplan \
  check-targets check-placed check-faults early clean

all: place

# RESTRICTED SET-UP
kit:
	@$(STAGE) kit --dir $(KIT_DIR) --inputs scripts/restrict_kit.py \
	  --settings "PDK_ROOT=$(PDK_ROOT)" --outputs $(KIT_VIEWS) \
	  -- python3 scripts/restrict_kit.py --out $(KIT_DIR)

# SYNTHESIS
synth: kit
	@$(STAGE) synth --dir $(BUILD)/synth \
	  --inputs $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(KIT_VIEWS) \
	  --settings "FLOW_HOME=$(FLOW_HOME)" --outputs $(BUILD)/synth/ndec.v \
	  -- env SYNTH_DIR=$(BUILD)/synth yosys -c flow/synth.tcl
	@python3 scripts/check_cells $(BUILD)/synth/ndec.v
	@awk '/design hierarchy/ {found = 1} found && $$3 == "ndec" {print "synth: " $$1 " cells with the ten macros, area " $$2 " um2"; exit}' \
	  $(BUILD)/synth/cells.txt

# FLOORPLAN, PIN DRIVERS, PINS AND POWER GRID
floorplan: synth
	@$(STAGE) floorplan --dir $(BUILD)/floorplan \
	  --inputs $(BUILD)/synth/ndec.v $(SETUP) flow/floorplan.tcl flow/pin_drivers.tcl flow/pins.tcl \
	    flow/pdn.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_GAP)" \
	    "$(MACRO_CHANNEL) $(MACRO_HALO) $(SRAM_GRID) $(SRAM_GRID_OFFSET) $(PIN_LAYER) $(STRAP_PITCH)" \
	    "$(STRAP_WIDTH)" \
	  --outputs $(BUILD)/floorplan/ndec.odb \
	  -- env NETLIST=$(BUILD)/synth/ndec.v OUT_DB=$(BUILD)/floorplan/ndec.odb $(OPENROAD) flow/floorplan.tcl
	@grep "^floorplan:" $(BUILD)/floorplan/log.txt

# SCAN FLOPS
scan: floorplan
	@$(STAGE) scan --dir $(BUILD)/scan \
	  --inputs $(BUILD)/floorplan/ndec.odb $(SETUP) flow/scan.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(BUILD)/scan/ndec.odb \
	  -- env IN_DB=$(BUILD)/floorplan/ndec.odb OUT_DB=$(BUILD)/scan/ndec.odb $(OPENROAD) flow/scan.tcl

# GLOBAL PLACEMENT AND CHAIN STITCHING
global_place: scan
	@$(STAGE) global_place --dir $(BUILD)/global_place \
	  --inputs $(BUILD)/scan/ndec.odb $(SETUP) $(SDC) flow/global_place.tcl flow/stitch.tcl \
	    flow/scan_trace.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) "$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(SCAN_CORE_CHAINS)" \
	  --outputs $(BUILD)/global_place/ndec.odb \
	  -- env IN_DB=$(BUILD)/scan/ndec.odb OUT_DB=$(BUILD)/global_place/ndec.odb SDC=$(SDC) \
	    $(OPENROAD) flow/global_place.tcl

# REPAIR AND DETAILED PLACEMENT
place: global_place
	@$(STAGE) place --dir $(BUILD)/place \
	  --inputs $(BUILD)/global_place/ndec.odb $(SETUP) $(SDC) flow/place.tcl flow/fanout.tcl \
	    flow/timing_report.tcl \
	    $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(BUILD)/place/ndec.odb \
	  -- env IN_DB=$(BUILD)/global_place/ndec.odb OUT_DB=$(BUILD)/place/ndec.odb SDC=$(SDC) \
	    REPORTS=$(BUILD)/place $(OPENROAD) flow/place.tcl

# OWN CHECKS
CHECKS = $(BUILD)/checks
FAULTS = build/faults
EXPECT_FAIL = python3 scripts/expect_fail

check-cells: kit
	python3 scripts/check_cells $(wildcard $(BUILD)/synth/ndec.v $(BUILD)/*/ndec.odb)

check-floorplan:
	env DB=$(BUILD)/floorplan/ndec.odb $(OPENROAD) scripts/check_floorplan.tcl

check-targets:
	env DB=$(BUILD)/place/ndec.odb LEGALIZED=1 $(OPENROAD) scripts/check_targets.tcl

check-placed:
	env DB=$(BUILD)/global_place/ndec.odb SDC=$(SDC) REPORT=$(CHECKS)/placed_func.txt \
	  $(OPENROAD) scripts/check_placed.tcl
	env DB=$(BUILD)/global_place/ndec.odb SDC=$(SHIFT_SDC) REPORT=$(CHECKS)/placed_shift.txt \
	  $(OPENROAD) scripts/check_placed.tcl

# Each own check must fail on a planted fault, for the planted reason.
DAMAGE = $(OPENROAD) tests/faults/damage_layout.tcl
check-faults: global_place
	@mkdir -p $(FAULTS)
	$(EXPECT_FAIL) "lpflow_inputisolatch_1" -- python3 scripts/check_cells tests/faults/excluded_cells.v
	env NETLIST=$(BUILD)/synth/ndec.v OUT_DB=$(FAULTS)/floorplan.odb CORE_WIDTH=2760.00 \
	  $(OPENROAD) flow/floorplan.tcl > $(FAULTS)/floorplan.log
	$(EXPECT_FAIL) "FAIL utilization" -- env DB=$(FAULTS)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	for fault in macro_orientation pin_side chain_domain met5_signal halo_gap unconnected_supply; do \
	  env FAULT=$$fault IN_DB=$(BUILD)/global_place/ndec.odb OUT_DB=$(FAULTS)/$$fault.odb \
	    $(DAMAGE) > $(FAULTS)/$$fault.log || exit 1; \
	done
	$(EXPECT_FAIL) "u_vit/u_surv/u_macro is R0" -- env DB=$(FAULTS)/macro_orientation.odb \
	  $(OPENROAD) scripts/check_targets.tcl
	$(EXPECT_FAIL) "msg_tvalid is on the west side" -- env DB=$(FAULTS)/pin_side.odb \
	  $(OPENROAD) scripts/check_targets.tcl
	$(EXPECT_FAIL) "chain 0 \(core_clk\) holds" -- env DB=$(FAULTS)/chain_domain.odb \
	  $(OPENROAD) scripts/check_targets.tcl
	$(EXPECT_FAIL) "signal net msg_tvalid on met5" -- env DB=$(FAULTS)/met5_signal.odb \
	  $(OPENROAD) scripts/check_targets.tcl
	$(EXPECT_FAIL) "u_vit/u_surv/u_macro has no 5 um halo on its top edge" -- env DB=$(FAULTS)/halo_gap.odb \
	  $(OPENROAD) scripts/check_targets.tcl
	$(EXPECT_FAIL) "is not on a POWER net" -- env DB=$(FAULTS)/unconnected_supply.odb SDC=$(SDC) \
	  REPORT=$(FAULTS)/unconnected_supply.txt $(OPENROAD) scripts/check_placed.tcl
	$(EXPECT_FAIL) "sym_tstrb matches nothing" -- env DB=$(BUILD)/global_place/ndec.odb \
	  SDC=tests/faults/unmatched.sdc REPORT=$(FAULTS)/unmatched.txt $(OPENROAD) scripts/check_placed.tcl

# CONTINUOUS INTEGRATION
ci-flow: global_place
	$(MAKE) check-floorplan check-placed
	env DB=$(BUILD)/global_place/ndec.odb $(OPENROAD) scripts/check_targets.tcl
	signoff run signoff/ndec.toml --early $(BUILD)/global_place/ndec.odb --out build/signoff-early

early:
	signoff run signoff/ndec.toml --early $(BUILD)/place/ndec.odb --out build/signoff-early

clean:
	rm -rf $(BUILD) $(KIT_DIR)

# OWN CHECKS AND BACK END
include scripts/checks.mk
-include flow/backend.mk
include flow/views.mk

# TEST COMMAND
# The parts run side by side; see scripts/ci_test.sh.
.PHONY: test
test:
	bash scripts/ci_test.sh

# LAYOUT PICTURES
# The README's picture and the clock tree and congestion maps in runs/.
.PHONY: pictures
pictures: final
	python3 scripts/layout_pictures.py overview $(BUILD)/final/ndec.odb runs/layout.png --work $(BUILD)/pictures
	python3 scripts/layout_pictures.py clock $(BUILD)/final/ndec.odb runs/clock.png --work $(BUILD)/pictures
	python3 scripts/layout_pictures.py pins $(BUILD)/final/ndec.gds runs/sram_pins.png --work $(BUILD)/pictures --window 980 56 1000 70
	python3 scripts/layout_pictures.py congestion $(BUILD)/route/ndec.odb.global runs/congestion.png \
	  --work $(BUILD)/pictures
