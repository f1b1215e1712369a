# PROJECT CHECKS
# Four-state reset, scan shift, clock latency and skew, and hold-buffer area.
# Each database check takes the latest stage that exists, from the first one
# where it has meaning.
SHIFT_DB = $(lastword $(BUILD)/global_place/ndec.odb $(wildcard $(BUILD)/place/ndec.odb $(BUILD)/cts/ndec.odb \
  $(BUILD)/route/ndec.odb $(BUILD)/final/ndec.odb))
CLOCK_DB = $(lastword $(BUILD)/cts/ndec.odb $(wildcard $(BUILD)/route/ndec.odb $(BUILD)/final/ndec.odb))
CLOCK_SPEF ?=

.PHONY: xprop scan-shift check-clock check-hold-share check-own-faults check-clock-faults check-model-faults

xprop: synth
	python3 scripts/xprop_check --work $(BUILD)/xprop/rtl
	python3 scripts/xprop_check --work $(BUILD)/xprop/synth $(BUILD)/synth/ndec.v

scan-shift: global_place
	python3 scripts/scan_shift --threads $(THREADS) --work $(BUILD)/scan_shift $(SHIFT_DB)

check-clock:
	python3 scripts/check_clock --threads $(THREADS) --spef "$(CLOCK_SPEF)" --table $(CHECKS)/clock.txt $(CLOCK_DB)

check-hold-share:
	env DB=$(CLOCK_DB) $(OPENROAD) scripts/check_hold_share.tcl

# PLANTED FAULTS
# Each check must fail on its planted input, for the planted reason.
check-own-faults: synth global_place check-clock-faults check-model-faults
	@mkdir -p $(FAULTS)
	sed "/ctl_bvalid  <= 1'b0;/d" rtl/ndec_regs.sv > $(FAULTS)/ndec_regs.sv
	! cmp -s rtl/ndec_regs.sv $(FAULTS)/ndec_regs.sv
	$(EXPECT_FAIL) "XPROP FAIL ctl_bvalid" -- python3 scripts/xprop_check --work $(FAULTS)/xprop_rtl \
	  $(patsubst rtl/ndec_regs.sv,$(FAULTS)/ndec_regs.sv,$(RTL_FILES))
	perl -0pe 's/(\.Q\(ctl_bvalid\),\s*\.RESET_B\()\w+\)/$${1}1\x27b1)/' $(BUILD)/synth/ndec.v > $(FAULTS)/unreset.v
	! cmp -s $(BUILD)/synth/ndec.v $(FAULTS)/unreset.v
	$(EXPECT_FAIL) "XPROP FAIL ctl_bvalid" -- python3 scripts/xprop_check --work $(FAULTS)/xprop_synth \
	  $(FAULTS)/unreset.v
	env IN_DB=$(BUILD)/global_place/ndec.odb OUT_DB=$(FAULTS)/broken_chain.odb \
	  $(OPENROAD) tests/faults/broken_chain.tcl > $(FAULTS)/broken_chain.log
	$(EXPECT_FAIL) "FAIL chain 3 fans out" -- python3 scripts/scan_shift --threads $(THREADS) \
	  --work $(FAULTS)/scan_shift $(FAULTS)/broken_chain.odb
	env IN_DB=$(BUILD)/global_place/ndec.odb OUT_DB=$(FAULTS)/hold_buffers.odb \
	  $(OPENROAD) tests/faults/hold_buffers.tcl > $(FAULTS)/hold_buffers.log
	$(EXPECT_FAIL) "FAIL .* hold buffers, .*over 8" -- env DB=$(FAULTS)/hold_buffers.odb \
	  $(OPENROAD) scripts/check_hold_share.tcl

# The late sink is on sym_clk, whose tree is short, so that it is the only
# sink over the limit on that clock whatever the state of core_clk's tree.
check-clock-faults:
	@mkdir -p $(FAULTS)
	env IN_DB=$(CLOCK_DB) OUT_DB=$(FAULTS)/clock_detour.odb CLOCK_PIN=u_vit/u_surv/u_macro/clk1 \
	  $(OPENROAD) tests/faults/clock_detour.tcl > $(FAULTS)/clock_detour.log
	$(EXPECT_FAIL) "core_clk latency .* at u_vit/u_surv/u_macro/clk1" -- python3 scripts/check_clock --threads $(THREADS) \
	  --corner ss_100C_1v60 --table $(FAULTS)/clock_detour.txt $(FAULTS)/clock_detour.odb
	$(EXPECT_FAIL) "core_clk slew .* over 0.020 ns" -- python3 scripts/check_clock --threads $(THREADS) \
	  --mode func=tests/faults/clock_slew.sdc --corner ss_100C_1v60 --table $(FAULTS)/clock_slew.txt $(CLOCK_DB)
	env IN_DB=$(CLOCK_DB) OUT_DB=$(FAULTS)/clock_late.odb CLOCK_PIN='u_sym_in/sym_tready$$_DFF_PN0_/CLK' \
	  $(OPENROAD) tests/faults/clock_late.tcl > $(FAULTS)/clock_late.log
	grep "^clock_late:" $(FAULTS)/clock_late.log
	$(EXPECT_FAIL) "sym_clk latency 3\.5[0-9]* ns at u_sym_in/sym_tready" -- python3 scripts/check_clock \
	  --threads $(THREADS) --mode func=$(SDC) --corner ss_100C_1v60 --table $(FAULTS)/clock_late.txt \
	  $(FAULTS)/clock_late.odb
	grep -E "sym_clk +3\.5[0-9]+ +u_sym_in/sym_tready" $(FAULTS)/clock_late.txt

# A functional model at ss whose input checks are written without the block's
# derates, as write_timing_model gives them, beside the delivered abstract.
check-model-faults: views-abstract
	@mkdir -p $(FAULTS)/plain_models
	cp $(VIEWS)/ndec.lef $(FAULTS)/plain_models/
	env FINAL_DIR=$(BUILD)/final VIEWS_DIR=$(FAULTS)/plain_models WORK_DIR=$(FAULTS)/plain_models_work \
	  VIEW=model CORNER=ss_100C_1v60 SDC=$(SDC) MODEL_CHECKS=plain \
	  $(OPENROAD) flow/views.tcl > $(FAULTS)/plain_models.log
	$(EXPECT_FAIL) "func ss_100C_1v60 in ctl_araddr\[3\] setup with derates \+0\.5[0-9]+ ns optimistic" -- \
	  python3 scripts/check_models --views $(FAULTS)/plain_models --final $(BUILD)/final --kit $(KIT_DIR) \
	  --work $(FAULTS)/models --modes func --corners ss_100C_1v60 --jobs 3 --threads 2
