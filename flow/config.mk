# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CELLS_REF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_REF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF = $(CELLS_REF)/techlef/sky130_fd_sc_hd__nom.tlef
# The cells' LEF is the kit's with the diode's gate area dropped, since its
# layout has none (scripts/restrict_kit.py).
CELL_LEF = $(KIT_DIR)/lef/sky130_fd_sc_hd.lef
KIT_DIR = build/kit
THREADS = 8
# Clock tree, routing and the timing ECO. A fixed count, since the router's
# result depends on it.
BACKEND_THREADS = 12

# SYNTHESIS
DESIGN_JSON = design.json

# FLOORPLAN
# The outline is fixed at RTL freeze: 1.6:1, with the frozen design's cells
# and the macros filling 46% of the core (plan, "Floorplan").
CORE_WIDTH = 2950.44
CORE_HEIGHT = 1844.16
CORE_MARGIN = 10
MACRO_GAP = 60
MACRO_CHANNEL = 50
MACRO_HALO = 5
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 1.1
PIN_LAYER = met3

# POWER
STRAP_PITCH = 27.2
STRAP_WIDTH = 1.6

# PLACEMENT
PLACE_DENSITY = 0.62
GPL_TIMING_DRIVEN = 0
SCAN_CORE_CHAINS = 8
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4

export PDK_ROOT FLOW_HOME TECH_LEF CELL_LEF KIT_DIR THREADS DESIGN_JSON
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_GAP MACRO_CHANNEL MACRO_HALO
export SRAM_GRID SRAM_GRID_OFFSET PIN_LAYER STRAP_PITCH STRAP_WIDTH
export PLACE_DENSITY GPL_TIMING_DRIVEN SCAN_CORE_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
