# Synthesis to ASAP7 cells with leaf clock gates, for yosys -c

yosys -import
package require json

set block_dir $::env(BLOCK_DIR)
set out $::env(OUT)
source flow/asap7.tcl
source $block_dir/setup.tcl

set primary [lindex $vt_flavours 0]
set libs [asap7_libs slow [list $primary]]
set seq_lib [lsearch -inline $libs *SEQ*]
set macro_libs {}
dict for {name view} [fakeram_views $macro_masters] {
  lappend macro_libs [dict get $view lib]
}

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# RTL. Kit cells that it instantiates (the root clock gates) and the
# macros stay black boxes.
set design [json::json2dict [read [open $design_json]]]
set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}
set blackbox_args {}
foreach name [split [string trim [tee -q -s result.string select -list-mod =A:liberty_cell]] "\n"] {
  lappend blackbox_args --blackboxed-module $name
}
read_slang --top $top --ignore-assertions {*}$include_args {*}$blackbox_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

synth -flatten -top $top -booth -run :fine
synth -flatten -top $top -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Leaf clock gates. Synchronous resets move under the enable first (the
# enable becomes enable or reset), so that flops written with the reset
# outside the enable are gated too.
set async_cells {-cell $_DFF_PN?_ 01 -cell $_DFF_NN?_ 01 -cell $_DFFE_PN?P_ 01 -cell $_DFFSR_PNN_ 01 -cell $_DFFSRE_PNNP_ 01}
set plain_cells {-cell $_DFF_P_ 01 -cell $_DFF_N_ 01 -cell $_DFFE_PP_ 01 -cell $_DFFE_NP_ 01 -cell $_DLATCH_?_ x}
dfflegalize -cell {$_SDFFCE_PP?P_} 01 {*}$plain_cells {*}$async_cells
dfflegalize {*}$plain_cells {*}$async_cells
opt_merge
opt_clean
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size $clock_gate_min_flops
yosys cd $top
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  connect -port [lindex [split $gate /] end] SE $test_enable_port
}
yosys cd
opt -purge

# Flops keep their register names, which helps equivalence
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Delay-driven mapping at the core clock period
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$vt_tag($primary)"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag($primary) H -locell TIELOx1_ASAP7_75t_$vt_tag($primary) L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag($primary) A Y

check -assert -mapped
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
