# FUNCTIONAL ECO 1
# Included by the Makefile after the back end. The frozen design's database
# stays as the stages above build it. The patches in eco/ go to a copy of the
# sources, whose synthesized netlist the ECO carries into the final routed
# database. The stage named eco above is the frozen flow's own timing closure.
ECO_BUILD = build/ndec_eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = design.json doc/plan.rst doc/interface.rst $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py tests/*.py \
  tests/cases/*)
ECO_REGISTERS = u_has/used_mask* u_has/free_held*

.PHONY: eco1-src eco1-synth functional-eco functional-eco-route eco1-final eco1-views eco1-checks eco1-signoff

eco1-src:
	@$(STAGE) eco1_src --dir $(ECO_BUILD)/src_stage --inputs $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source \
	  --outputs $(ECO_SRC)/design.json \
	  -- python3 scripts/eco_source --out $(ECO_SRC) $(ECO_PATCHES)

eco1-synth: eco1-src kit
	@$(STAGE) eco1_synth --dir $(ECO_BUILD)/synth \
	  --inputs $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCHES) scripts/eco_source flow/synth.tcl $(KIT_VIEWS) \
	  --settings "FLOW_HOME=$(FLOW_HOME)" --outputs $(ECO_BUILD)/synth/ndec.v \
	  -- env DESIGN_JSON=$(ECO_SRC)/design.json SYNTH_DIR=$(ECO_BUILD)/synth yosys -c flow/synth.tcl
	@python3 scripts/check_cells $(ECO_BUILD)/synth/ndec.v

# NETLIST CHANGE AND PLACEMENT
# The changed registers' cones come from the new netlist; every cell of the
# release keeps its place.
functional-eco: final eco1-synth
	@$(STAGE) functional_eco --dir $(ECO_BUILD)/functional_eco \
	  --inputs $(BUILD)/final/ndec.odb $(ECO_BUILD)/synth/ndec.v $(SETUP) $(SDC) flow/functional_eco.tcl \
	    scripts/eco_cones.py $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) "$(ECO_REGISTERS)" --outputs $(ECO_BUILD)/functional_eco/ndec.odb \
	  -- env IN_DB=$(BUILD)/final/ndec.odb NETLIST=$(ECO_BUILD)/synth/ndec.v SDC=$(SDC) \
	    OUT_DB=$(ECO_BUILD)/functional_eco/ndec.odb REPORTS=$(ECO_BUILD)/functional_eco \
	    ECO_REGISTERS="$(ECO_REGISTERS)" $(BACKEND_OPENROAD) flow/functional_eco.tcl
	@python3 scripts/check_cells $(ECO_BUILD)/functional_eco/eco_netlist.v
	@grep "^functional_eco:" $(ECO_BUILD)/functional_eco/log.txt

# ROUTING OF THE CHANGED NETS
# Only the nets that lost their wires are routed; every other wire is held.
functional-eco-route: functional-eco
	@$(STAGE) functional_eco_route --dir $(ECO_BUILD)/functional_eco_route \
	  --inputs $(ECO_BUILD)/functional_eco/ndec.odb $(SETUP) flow/route_changed_nets.tcl scripts/copy_wires.py \
	    $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(ECO_BUILD)/functional_eco_route/ndec.odb \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(ECO_BUILD)/functional_eco/ndec.odb \
	    OUT_DB=$(ECO_BUILD)/functional_eco_route/ndec.odb WORK=$(ECO_BUILD)/functional_eco_route \
	    $(BACKEND_OPENROAD) flow/route_changed_nets.tcl
	@grep "^functional_eco:" $(ECO_BUILD)/functional_eco_route/log.txt

# FINAL VIEWS
# The frozen flow's final script: fill, DEF, netlist, SPEF and GDS.
eco1-final: functional-eco-route
	@$(STAGE) eco1_final --dir $(ECO_BUILD)/final \
	  --inputs $(ECO_BUILD)/functional_eco_route/ndec.odb $(SETUP) flow/final.tcl $(KIT_VIEWS) \
	  --settings $(COMMON_SETTINGS) --outputs $(subst $(BUILD)/,$(ECO_BUILD)/,$(FINAL_VIEWS)) \
	  -- env THREADS=$(BACKEND_THREADS) IN_DB=$(ECO_BUILD)/functional_eco_route/ndec.odb \
	    FINAL_DIR=$(ECO_BUILD)/final $(BACKEND_OPENROAD) flow/final.tcl
	@grep "^final:" $(ECO_BUILD)/final/log.txt

# HAND-OFF VIEWS AND OWN CHECKS
# The frozen design's targets, run on the ECO's build folder once its final
# views exist. The four-state check simulates the patched RTL.
ECO_RTL = python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) VIEW_DEPS= CHECK_DEPS= XPROP_RTL="$$($(ECO_RTL))"
ECO_OWN_CHECKS = own-cells own-targets own-xprop own-scan own-clock own-hold own-models

eco1-views: eco1-final
	$(ECO_MAKE) -j 3 views

eco1-checks: eco1-views
	$(ECO_MAKE) -k $(ECO_OWN_CHECKS)

eco1-signoff: eco1-final
	mkdir -p $(ECO_BUILD)/checks
	status=0; \
	$(MAKE) eco1-views || status=1; \
	$(MAKE) -k eco1-checks > $(ECO_BUILD)/checks/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/ndec_eco1.toml -j $(THREADS) --record || status=1; \
	wait $$checks || status=1; \
	cat $(ECO_BUILD)/checks/own_checks.log; \
	exit $$status
