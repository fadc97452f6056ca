# Synthesis of ric at the slow corner, flat, LVT with SLVT allowed
yosys -import
package require json

set root $::env(ROOT)
set out $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out $reports

# Sources
set design_file $root/design.json
if {[file exists $design_file]} {
  set channel [open $design_file]
  set design [json::json2dict [read $channel]]
  close $channel
  set sources [dict get $design files]
  set include_dirs [expr {[dict exists $design inc] ? [dict get $design inc] : {}}]
  set defines [expr {[dict exists $design defines] && [dict get $design defines] ne "null" ? [dict get $design defines] : {}}]
} else {
  set channel [open $root/flow/rtl.list]
  set sources [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $channel] {}]]
  close $channel
  set include_dirs {}
  set defines {}
}
set slang_args [list --top ric -G TAPS=$::env(TAPS) --ignore-assertions]
foreach dir $include_dirs { lappend slang_args -I [file join $root $dir] }
foreach define $defines { lappend slang_args -D $define }
foreach source $sources { lappend slang_args [file join $root $source] }

# Libraries
# The first flavour in SYNTH_VT gives the flops, ties and buffers.
set flavours $::env(SYNTH_VT)
set main [lindex $flavours 0]
set logic_libs {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_${main}VT_SS_nldm_*.lib]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# Cells the mapper must not pick: the platform's congestion list, and every
# sequential cell but the three flops that have an SDFH twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Elaboration
read_slang {*}$slang_args
hierarchy -check -top ric

# Coarse and fine synthesis, flat
# No stock adder map: the full-adder cells make slow carry chains on ASAP7.
synth -top ric -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flops and logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$main"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
abc -D $::env(CLOCK_PERIOD) -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$main H -locell TIELOx1_ASAP7_75t_$main L
insbuf -buf BUFx2_ASAP7_75t_$main A Y
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] { lappend stat_args -liberty $lib }
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
tee -q -o $reports/synth_stat.json stat -json {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Cell count and SLVT share
# stat logs the liberty reads into the same file, ahead of the JSON.
set channel [open $reports/synth_stat.json]
set text [read $channel]
close $channel
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set by_type [dict get $stat modules \\ric num_cells_by_type]
set cells 0
set slvt 0
dict for {type count} $by_type {
  incr cells $count
  if {[string match *_ASAP7_75t_SL $type]} { incr slvt $count }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "ric: %d cells, %.1f um2, SLVT %d (%.1f%%)" $cells [dict get $stat modules \\ric area] $slvt $share]
set channel [open $reports/synth_cells.txt w]
puts $channel [format "cells %d\nslvt_cells %d\nslvt_pct %.2f" $cells $slvt $share]
close $channel
if {$share > 25.0} {
  error "SLVT share [format %.1f $share]% is above 25%"
}
