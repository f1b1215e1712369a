include = ["signoff/ndec.limits.toml", "signoff/ndec_settings.toml"]
design = "design.json"

[files]
synth = "build/ndec/synth/ndec.v"
odb = "build/ndec/final/ndec.odb"
gds = "build/ndec/final/ndec.gds"

# HAND-OFF VIEWS
# The committed abstract, timing models and delivered SDC must equal the ones the flow builds.

[[rebuilt]]
committed = "views/ndec.lef"
built = "build/ndec/views/ndec.lef"

[[rebuilt]]
committed = "views/ndec_func_*.lib"
built = "build/ndec/views/ndec_func_*.lib"

[[rebuilt]]
committed = "views/ndec_shift_*.lib"
built = "build/ndec/views/ndec_shift_*.lib"

[[rebuilt]]
committed = "views/ndec_*.sdc"
built = "build/ndec/views/ndec_*.sdc"
