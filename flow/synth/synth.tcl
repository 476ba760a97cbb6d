yosys -import
source flow/lib/platform.tcl

set top $::env(TOP)
set out $::env(OUT)
set clock_period $::env(CLOCK_PERIOD)

# cells and macros as black boxes
set libs [cell_libs SS $synth_flavours]
foreach macro $::env(MACROS) {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# a hardened block is read for its ports alone, so that the level above instantiates it without parameters
foreach module $::env(BLACKBOXES) {
  read_slang --top $module --ignore-assertions {*}$::env(BLACKBOX_FILES)
  blackbox $module
}
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# the stock adder map and an early abc both slow the result, so abc maps once, for delay, at the end
# Registers stay where the RTL has them, so that sign-off's comparison with the RTL pairs every one: state
# machines keep their encoding (-nofsm), and no register moves into a memory's read port (-nordff). Merged into
# the code length order table, load_index_q became five registers after it, and recoded, huff_build.state_q and
# four more state registers lost their partners (run lane-signoff-3, and a comparison of the placed -nofsm netlist).
synth -flatten -top $top -noabc -nofsm -nordff
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
# flops of the first flavour
dfflibmap -liberty [lindex [cell_libs SS $synth_flavours] 0] {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $port_driver"
puts $file "set_load 10"
close $file
set liberty_args {}
foreach lib [cell_libs SS $synth_flavours] {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer

tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
