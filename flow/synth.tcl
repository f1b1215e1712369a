yosys -import
package require json

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set kit $::env(KIT_DIR)
set out $::env(SYNTH_DIR)
set liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set srams [lsort [glob $kit/sram/*_ss.lib]]

set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set dont_use {}
set handle [open $kit/dont_use.txt]
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} { lappend dont_use -dont_use [lindex $line 0] }
}
close $handle

# CELLS AND MACROS
# Kit cells that the RTL instantiates and the SRAM macros stay black boxes.
read_liberty -overwrite -setattr liberty_cell -lib $liberty {*}$srams

# RTL
set blackboxes {}
foreach lib $srams {
  lappend blackboxes --blackboxed-module [regsub {_ss\.lib$} [file tail $lib] ""]
}
read_slang -j $::env(THREADS) -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes \
  {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Module boundaries are kept: equal registers of the LDPC lanes would merge
# across a flat design, and every flop keeps its module in its name.
# Memories are kept as words. synth would otherwise widen an array of
# registers into one wide register and name its flops after that, so that
# sign-off could no longer pair them with the RTL's elements.
yosys proc

# Flops are kept apart. opt_dff and opt_merge would otherwise join flops that
# are equal only in the states reached from reset (read_low[1] and [2] and
# window_end[1] and [2] of the traceback, tag_valid with read_enable), and the
# register-by-register comparison with the RTL starts from any state. Unread
# flops are removed first, so that the netlist gains only those nine.
opt_clean
setattr -set keep 1 {t:$*dff*}
opt
memory -nowiden
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Flops are named after the register they hold before mapping, so that the
# equivalence proofs and the scan script find them by the RTL's names.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_SDFF*
yosys rename -wire t:\$_DFFE*

# MAPPING
# Flops are limited to the kinds that the scan stage swaps for sdfxtp, sdfrtp
# and sdfstp, so enables become muxes ahead of a plain flop.
set flop_dont_use {}
foreach pattern {edf* sedf* sdf* dfxbp* dfrbp* dfsbp* dfbb* dfrtn*} {
  lappend flop_dont_use -dont_use sky130_fd_sc_hd__$pattern
}

# No adder map: the kit's fa and ha cells make slow ripple chains at ss. ABC's
# area script then maps the Kogge-Stone adders and the rest, with no delay
# target, and placement repair sizes the critical paths.
dfflibmap -liberty $liberty {*}$dont_use {*}$flop_dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 5"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use \
  -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# REPORTS
tee -o $out/check.txt check
check -assert -mapped
set stat_libs [list -liberty $liberty]
foreach lib $srams { lappend stat_libs -liberty $lib }
tee -o $out/cells.txt stat -top $top {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
