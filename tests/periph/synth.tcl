# Generic synthesis of the peripheral modules: no latch or logic loop, and a flop count each
yosys -import
package require json

set root $::env(ROOT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report $::env(PERIPH_BUILD)/synth_flops.txt
set stat_file $::env(PERIPH_BUILD)/synth_stat.json
set check_file $::env(PERIPH_BUILD)/synth_check.txt

set sources {
  rtl/ric_synchronizer.sv
  rtl/ric_clock_gate.sv
  rtl/ric_sram_256x128.sv
  rtl/ric_sram_256x64.sv
  rtl/ric_sram_256x32.sv
  rtl/ric_time_base.sv
  rtl/ric_ahb_bridge.sv
  rtl/ric_registers.sv
}
set modules {
  ric_synchronizer
  ric_clock_gate
  ric_sram_256x128
  ric_sram_256x64
  ric_sram_256x32
  ric_time_base
  ric_ahb_bridge
  ric_registers
}

set files {}
foreach source $sources {
  lappend files [file join $root $source]
}

set channel [open $report w]
set failures 0
foreach module $modules {
  design -reset
  read_liberty -lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty -lib $lib_dir/$macro.lib
  }
  read_slang --top $module {*}$files
  synth -top $module -flatten -noabc
  opt_clean -purge

  # read_slang turns an incomplete always_comb into a logic loop, not a latch
  tee -q -o $check_file check
  set check_channel [open $check_file]
  set problems [regexp -inline {Found and reported (\d+) problems} [read $check_channel]]
  close $check_channel
  if {$problems eq ""} {
    error "no result from check on $module"
  }
  set problems [lindex $problems 1]

  # stat logs into the same file ahead of its JSON
  tee -q -o $stat_file stat -json
  set stat_channel [open $stat_file]
  set text [read $stat_channel]
  close $stat_channel
  set stat [json::json2dict [string range $text [string first "\{" $text] end]]
  set latches 0
  set flops 0
  set gates 0
  set rams 0
  dict for {type count} [dict get $stat design num_cells_by_type] {
    if {[string match -nocase *latch* $type]} { incr latches $count }
    if {[string match -nocase {$*dff*} $type]} { incr flops $count }
    if {[string match ICG* $type]} { incr gates $count }
    if {[string match fakeram* $type]} { incr rams $count }
  }
  puts $channel [format "%-18s flops %4d  clock_gates %2d  macros %d  latches %d  problems %d" \
    $module $flops $gates $rams $latches $problems]
  if {$latches > 0 || $problems > 0} {
    incr failures
  }
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {$failures} {
  error "$failures modules have latches or other problems"
}
