# Hand-off views of the final layout, one corner per run
# With several corners loaded, a timing model takes the slow corner's clock
# to output at the fast one and hides hold misses at the top, so each corner
# is written in a session of its own.
source $::env(ROOT)/flow/platform.tcl
set corner $::env(VIEW_CORNER)
set views $::env(RESULT_DIR)/views
file mkdir $views
read_db $::env(RESULT_DIR)/6_final.odb

# Liberty of this corner
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Constraints
# The timing model counts an input's driving cell into every arc, so the
# views are timed from the constraints without set_driving_cell.
set channel [open $::env(ROOT)/constraints/ric.sdc]
set text [read $channel]
close $channel
set sdc $views/ric_undriven.sdc
set channel [open $sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc

# Parasitics, extracted once and read by the other corners
set spef $views/ric.spef
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Physical and logical views, written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ric.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/ric.v
  write_sdc -no_timestamp $views/ric.sdc
}

write_timing_model -library_name ric_$corner $views/ric_$corner.lib
report_worst_slack -max
report_worst_slack -min
