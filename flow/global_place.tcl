source flow/setup.tcl
read_db $::env(IN_DB)
apply_design_settings
read_flow_constraints $::env(SDC)

# GLOBAL PLACEMENT
# The cells fill a small share of the room between the macros, so the target
# density packs them for wire length. Routability mode inflates cells over
# the whole die here, so it stays off.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
global_placement {*}$options

source flow/stitch.tcl

write_db $::env(OUT_DB)
