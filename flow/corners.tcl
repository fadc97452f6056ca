# Slow and fast corners for the stages from the clock tree on
# The macros have only a typical view, which both corners read.
proc read_corner_liberty {} {
  global lib_dir macro_masters
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach flavour {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}
