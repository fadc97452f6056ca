# The threshold swap stage with one cell changed to a larger size ahead of
# its swaps; flow/eco_vt.tcl must stop on it
rename find_timing_paths real_find_timing_paths
proc find_timing_paths {args} {
  if {![info exists ::resized]} {
    set ::resized 1
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_L"} {
        replace_cell [$inst getName] [lindex [get_lib_cells */NAND2x2_ASAP7_75t_L] 0]
        break
      }
    }
  }
  return [real_find_timing_paths {*}$args]
}
source $::env(ROOT)/flow/eco_vt.tcl
