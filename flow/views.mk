# HAND-OFF VIEWS
# Included by the Makefile after the back end. make views writes every view to
# $(BUILD)/views; make views-commit then copies the LEF and Liberty into views/.
VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEW_DEPS ?= final
VIEWS_ENV = env FINAL_DIR=$(BUILD)/final VIEWS_DIR=$(VIEWS)
COMMITTED_VIEWS = ndec.lef $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),ndec_$(mode)_$(corner).lib)) \
  ndec_func.sdc ndec_shift.sdc

.PHONY: views views-abstract views-netlists views-models views-sdc views-commit

views-abstract: $(VIEW_DEPS)
	@$(STAGE) views_abstract --dir $(VIEWS_WORK)/abstract \
	  --inputs $(BUILD)/final/ndec.odb flow/views.tcl $(KIT_VIEWS) \
	  --settings "$(CELL_LEF)" --outputs $(VIEWS)/ndec.lef \
	  -- $(VIEWS_ENV) WORK_DIR=$(VIEWS_WORK)/abstract VIEW=abstract $(VIEWS_OPENROAD) flow/views.tcl
	@grep "^views:" $(VIEWS_WORK)/abstract/log.txt

views-netlists: $(VIEW_DEPS)
	@$(STAGE) views_netlists --dir $(VIEWS_WORK)/netlists \
	  --inputs $(BUILD)/final/ndec.odb flow/views.tcl \
	  --outputs $(VIEWS)/ndec.v $(VIEWS)/ndec_physical.v \
	  -- $(VIEWS_ENV) WORK_DIR=$(VIEWS_WORK)/netlists VIEW=netlists $(VIEWS_OPENROAD) flow/views.tcl
	python3 scripts/check_cells $(VIEWS)/ndec.v $(VIEWS)/ndec_physical.v

# One session for each mode and corner, since a model written with several
# corners loaded takes the slow delays at every corner.
define model_stage
.PHONY: views-model-$(1)-$(2)
views-model-$(1)-$(2): $(VIEW_DEPS)
	@$$(STAGE) views_model_$(1)_$(2) --dir $$(VIEWS_WORK)/model_$(1)_$(2) \
	  --inputs $$(BUILD)/final/ndec.odb $$(BUILD)/final/ndec_$(2).spef $(3) flow/views.tcl $$(KIT_VIEWS) \
	  --outputs $$(VIEWS)/ndec_$(1)_$(2).lib \
	  -- $$(VIEWS_ENV) WORK_DIR=$$(VIEWS_WORK)/model_$(1)_$(2) VIEW=model CORNER=$(2) SDC=$(3) \
	    $$(VIEWS_OPENROAD) flow/views.tcl
	@grep "^views:" $$(VIEWS_WORK)/model_$(1)_$(2)/log.txt
views-models: views-model-$(1)-$(2)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_stage,func,$(corner),$(SDC))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_stage,shift,$(corner),$(SHIFT_SDC))))

# The delivered SDC of each mode has its budget references written out.
define sdc_stage
.PHONY: views-sdc-$(1)
views-sdc-$(1): $(VIEW_DEPS)
	@$$(STAGE) views_sdc_$(1) --dir $$(VIEWS_WORK)/sdc_$(1) \
	  --inputs $$(BUILD)/final/ndec.odb $(foreach corner,$(VIEW_CORNERS),$$(BUILD)/final/ndec_$(corner).spef) \
	    $(2) flow/views.tcl $$(KIT_VIEWS) \
	  --outputs $$(VIEWS)/$(notdir $(2)) \
	  -- $$(VIEWS_ENV) WORK_DIR=$$(VIEWS_WORK)/sdc_$(1) VIEW=sdc SDC=$(2) $$(VIEWS_OPENROAD) flow/views.tcl
	@grep "^views:" $$(VIEWS_WORK)/sdc_$(1)/log.txt
views-sdc: views-sdc-$(1)
endef
$(eval $(call sdc_stage,func,$(SDC)))
$(eval $(call sdc_stage,shift,$(SHIFT_SDC)))

# GDS and parasitics go out as the flow wrote them.
views: views-abstract views-netlists views-models views-sdc
	cp -p -u $(BUILD)/final/ndec.gds $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/ndec_$(corner).spef) $(VIEWS)/
	ls -l $(VIEWS)

views-commit: views
	mkdir -p views
	cp $(foreach view,$(COMMITTED_VIEWS),$(VIEWS)/$(view)) views/
