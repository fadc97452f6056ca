# Timing model of the final layout at one corner
# With several corners loaded, a timing model takes the slow corner's clock
# to output at the fast one and hides hold misses at the top, so each corner
# is written in a session of its own.
source $::env(ROOT)/flow/platform.tcl
set_thread_count $::env(VIEW_THREADS)
set corner $::env(VIEW_CORNER)
read_db $::env(RESULT_DIR)/6_final.odb

# Libraries of this corner
# The macros have only a typical view, which every corner reads.
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Parasitics of this corner, before the constraints, so that the port delays
# are taken from the clock arrivals on the extracted wires
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Functional constraints without the input driving cell
# The timing model counts an input's driving cell into every arc, so the
# model is timed from a copy of the constraints without set_driving_cell.
set channel [open $::env(ROOT)/constraints/ric.sdc]
set text [read $channel]
close $channel
set channel [file tempfile sdc ric_undriven.sdc]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
# The scan enable is left free, so that the model has its setup and hold
# arcs to the clocks, and those of the scan inputs and outputs, which the
# functional constraints would remove with it.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_OUT)
report_worst_slack -max
report_worst_slack -min
