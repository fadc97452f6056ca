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
# The sources are read by paths relative to the root, since the paths go into
# the netlist's attributes, and abc's result follows their order: the same
# RTL read from two checkouts gave 54,028 and 54,051 cells.
cd $root
set slang_args [list --top ric -G TAPS=$::env(TAPS) --ignore-assertions]
foreach dir $include_dirs { lappend slang_args -I $dir }
foreach define $defines { lappend slang_args -D $define }
foreach source $sources { lappend slang_args $source }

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

# Declared memory words
# read_slang makes each register array a memory with one word per element of
# its first unpacked dimension, and the RTL names its bits mem[word][bit].
set declared {}
foreach line [split [tee -q -s result.string dump m:*] "\n"] {
  if {[regexp {^\s*memory\s+(.*\S)\s+\\(\S+)$} $line -> fields memory]} {
    set width 1
    set offset 0
    regexp {width (\d+)} $fields -> width
    regexp {offset (-?\d+)} $fields -> offset
    dict set declared $memory [list $width $offset]
  }
}

# Coarse synthesis, flat
# No stock adder map: the full-adder cells make slow carry chains on ASAP7.
set synth_args [list -top ric -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run begin:fine

# Merged memory words
# memory_share and opt_mem_widen join neighbouring words of an array that is
# written whole (even_stage, sign_line), and memory_map then names the flops
# after the joined word, so even_stage[1][0] would come out as
# even_stage[0][8]. We note each memory's word width here and rename below.
set merged {}
foreach cell [split [tee -q -s result.string select -list t:\$mem_v2] "\n"] {
  if {$cell eq ""} {
    continue
  }
  set cell [string range $cell [string first / $cell]+1 end]
  set memory [string range [rtlil::get_param -string ric $cell MEMID] 1 end]
  if {![dict exists $declared $memory]} {
    error "memory $memory has no declared word width"
  }
  lassign [dict get $declared $memory] width offset
  set merged_width [rtlil::get_param -int ric $cell WIDTH]
  set merged_offset [rtlil::get_param -int ric $cell OFFSET]
  if {$merged_width == $width} {
    continue
  }
  set factor [expr {$merged_width / $width}]
  if {$merged_width % $width != 0 || $offset != $merged_offset * $factor} {
    error "memory $memory: words of $merged_width bits at $merged_offset do not split into $width bits at $offset"
  }
  dict set merged $memory [list $width $factor]
}

# Sample bus copies
# read_slang drops (* keep *) on the correlator's bus stages, and opt_merge
# then leaves one register per stage to drive all 32 lanes along the
# detection zone. We map those arrays here and mark their flops keep, so that
# each slice pair and slice keeps its own copy, as the RTL places them. Kept
# flops are skipped by opt_dff, so their reset stays a gate ahead of D.
select -set bus_memories t:\$mem_v2 r:MEMID=*u_correlator.middle_* r:MEMID=*u_correlator.slice_* %u %i
select -assert-count 7 @bus_memories
memory_map @bus_memories
select -set bus_flops w:u_correlator.middle_* w:u_correlator.slice_* %u %ci1 t:\$dff %i
select -assert-min 1 @bus_flops
setattr -set keep 1 @bus_flops

# Fine synthesis
synth {*}$synth_args -run fine:
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets

# Flops of merged words take their declared word and bit. The renames go
# through temporary names because the merged and the declared names overlap.
set renames {}
dict for {memory geometry} $merged {
  lassign $geometry width factor
  set prefix "ric/$memory\["
  foreach wire [split [tee -q -s result.string select -list w:$memory*] "\n"] {
    if {![string equal -length [string length $prefix] $prefix $wire]} {
      continue
    }
    set suffix [string range $wire [string length $prefix]-1 end]
    if {![regexp {^\[(\d+)\]\[(\d+)\]$} $suffix -> word bit]} {
      error "unexpected flop net $wire of memory $memory"
    }
    set address [expr {$word * $factor + $bit / $width}]
    if {$width == 1} {
      set name "$memory\[$address\]"
    } else {
      set name "$memory\[$address\]\[[expr {$bit % $width}]\]"
    }
    lappend renames [string range $wire 4 end] $name
  }
}
yosys cd ric
foreach {wire name} $renames {
  yosys rename $wire "$wire\$merged"
}
foreach {wire name} $renames {
  yosys rename "$wire\$merged" $name
}

# Read-port registers that memory_dff builds have private names. They take
# the memory's name and port (u_tracker.hits$rdreg[0][2]).
# The names are split by line, because a list would drop the backslash.
foreach wire [split [tee -q -s result.string select -list w:\$*\$rdreg*] "\n"] {
  set wire [string range $wire 4 end]
  if {[regexp {^\$\\(.+\$rdreg\[\d+\])\$q(\[\d+\])?$} $wire -> register bit]} {
    yosys rename $wire "$register$bit"
  }
}
yosys cd ..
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
