include = ["signoff/ndec.limits.toml", "signoff/ndec_settings.toml"]
design = "build/ndec_eco1/src/design.json"

# PATCHED SOURCES AND ECO LAYOUT
# make eco1-src writes the patched copy of the sources, and make eco1-final
# the layout that the ECO makes from the frozen design's final database.
[files]
synth = "build/ndec_eco1/synth/ndec.v"
odb = "build/ndec_eco1/final/ndec.odb"
gds = "build/ndec_eco1/final/ndec.gds"

# FROZEN LAYOUT
[frozen]
start = "build/ndec/final/ndec.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the old fan-in cones of u_has/used_mask and u_has/free_held drive nothing after the ECO and are removed, and so are the fill cells in the sites that the new cone takes"

# ECO TARGETS
# Set from the ECO's plan: the new cones have 174 cells, at most 26 buffers may
# be added for the leaf nets, and each new cell takes the place of at most two
# fill cells and leaves at most two gaps that are filled again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 500

# HAND-OFF VIEWS
# Pins and outline are frozen, so the abstract equals the release's.
[[rebuilt]]
committed = "views/ndec.lef"
built = "build/ndec_eco1/views/ndec.lef"

[[rebuilt]]
committed = "views/eco1/ndec_func_*.lib"
built = "build/ndec_eco1/views/ndec_func_*.lib"

[[rebuilt]]
committed = "views/eco1/ndec_shift_*.lib"
built = "build/ndec_eco1/views/ndec_shift_*.lib"

[[rebuilt]]
committed = "views/ndec_*.sdc"
built = "build/ndec_eco1/views/ndec_*.sdc"
