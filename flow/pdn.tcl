# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# met1 rails under the rows, met4 straps upwards and met5 straps across at the
# SoC top's pitch. met5 carries only power and forms the block's supply pins.
set pitch $::env(STRAP_PITCH)
set width $::env(STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $width -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACROS
# The SRAMs' vccd1 and vssd1 are met4 stripes. The core grid's met5 straps
# cross over them and join them through via4.
define_pdn_grid -name sram -macro -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8} -halo $::env(MACRO_HALO) -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
