yosys -import
source flow/lib/platform.tcl

set out $::env(OUT)

set libs [cell_libs SS]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# the lane as synth.tcl builds it, but with every module kept apart
read_slang --top scan_lane --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top scan_lane
synth -top scan_lane -noabc
opt -purge

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS] 0] {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $port_driver"
puts $file "set_load 10"
close $file
set liberty_args {}
foreach lib [cell_libs SS] {
  lappend liberty_args -liberty $lib
}
abc -D 1176 -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer

check -assert -mapped
tee -q -o $out/stat.rpt stat {*}$liberty_args
