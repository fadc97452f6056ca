# ASAP7 views shared by the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# Results repeat exactly only at one thread count, so a trial that runs
# beside another sets FLOW_THREADS and compares only with runs at that count.
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 8
}
suppress_message STA 1212

proc read_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Slow corner for LVT and SLVT. The macros have only a typical view.
proc read_slow_liberty {} {
  global lib_dir macro_masters
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Reads the constraints and stops on any warning from the timer, above all a
# name that matches nothing.
# The port delays count from the register nearest the mean clock arrival,
# which the constraints find as they are read (at_mean_arrival). Read before
# a session's parasitics, they judge the arrivals without wires: on the
# designed tree's layout (commit 73f4c6f) the register taken came 18 ps after
# the mean at FF, and the flow saw a scan input's hold met by 16.7 ps that
# sign-off, which takes the register at the mean, missed. Every session that
# times ports after the tree therefore reads the constraints again once its
# parasitics are in place, and makes or reads them again after that, since a
# load set by the constraints after a SPEF is timed wrongly until the SPEF is
# read again.
proc read_constraints {} {
  global constraints_log
  set sdc $::env(ROOT)/constraints/ric.sdc
  tee -variable constraints_log -quiet [list read_sdc $sdc]
  set log $constraints_log
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading [file tail $sdc]:\n[join $warnings \n]"
  }
}

# Cells that repair may not use: the platform's congestion list, scan-less
# flops and the clock gates, which come only from the RTL.
proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}
