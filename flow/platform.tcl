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

# The scan enable in the repair sessions
# Functional constraints hold scan_en at 0. The sessions free it, so that
# hold repair covers the shift paths (QN to SI) and the enable's own paths to
# every SE pin and clock gate, which sign-off times in the shift mode. Its
# setup is left out of the sessions: it settles within a shift period of
# 10 ns.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Hold repair with the given margin in ps, and 20 ps more on the scan
# enable's paths. Repair reaches them only through the long nets of the
# enable's buffer tree, and on the extracted layout after the last repair
# round they have read up to 20 ps worse than that round's figure, a loss that
# no other path shows. For the repair only, the enable's minimum input delay
# is moved 20 ps earlier on the reference that the constraints chose
# ($::core), and then set back to the constraints' 0.
proc repair_hold {margin} {
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$::core -min -20 $scan_enable
  repair_timing -hold -hold_margin $margin -verbose
  set_input_delay {*}$::core -min 0 $scan_enable
}

# Cells that repair may not use: the platform's congestion list, scan-less
# flops and the clock gates, which come only from the RTL.
proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}
