read_db $::env(DB)
define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(SPEF)
