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

# Setup margin of the L3 update error inputs in the repair sessions
# The clip ECO puts its gate ahead of these registers in metal only, so the
# base must keep 72 ps of setup there at SS, the change's 60 ps and the 12 ps
# that its gate costs (make check-l3). Left to chance, builds ended between
# 61.8 and 106.3 ps. The repair sessions therefore time these registers with
# 72 ps of clock uncertainty on top of the constraints' 30 ps, and with the
# constraints' 8 ps for hold, since a pin's own uncertainty replaces the
# clock's. Reports and sign-off time them plainly. Constraints read again
# later in a session keep it.
proc keep_l3_margin {} {
  set clock_pins [get_pins u_nlms.l3_update_error_*/CLK]
  if {[llength $clock_pins] != 32} { error "[llength $clock_pins] L3 update error registers, expected 32" }
  set_clock_uncertainty -setup [expr {30 + 72}] $clock_pins
  set_clock_uncertainty -hold 8 $clock_pins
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

# Slew on the extracted wires
# repair_design judges a net on its own estimate of the wires, which the
# routed sessions do not make, so it can find a net over the limit on the
# extracted wires and change nothing. On the build of a0c4e75 both ECO rounds
# left net6805, a BUFx6f driving 30 loads, at up to 373.8 ps on its far loads
# against sign-off's 320 ps, and repair_design on that layout reported one
# slew violation and resized nothing. Here every input pin is read on the
# extracted wires, and the driver of each net over the limit less the
# margin takes the smallest cell of its kind and threshold flavour that
# brings the net under it, or the strongest if none does; where the wire
# still keeps the net over, the loads over the target take a buffer of their
# own. Flops, clock gates and clock nets are left alone. Returns the number
# of cells resized or added; added buffers are named after the prefix.
proc net_max_slew {net} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc repair_extracted_slew {limit_ps margin_ps prefix} {
  set target [expr {$limit_ps - $margin_ps}]
  set nets [dict create]
  foreach pin [get_pins -quiet */* -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    if {[get_property $pin is_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  set changed 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "slew: net $name at [format %.1f [net_max_slew $net]] ps has no single cell driver, left"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {![regexp {^([A-Z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|SL|R)$} $ref -> kind size flavour]
        || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $kind]} {
      puts "slew: net $name at [format %.1f [net_max_slew $net]] ps, driver $ref left"
      continue
    }
    set before [net_max_slew $net]
    set area [get_property [lindex [get_lib_cells */$ref] 0] area]
    set candidates {}
    foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
      set other [get_name $lib_cell]
      if {![regexp "^${kind}x\\d+f?_ASAP7_75t_$flavour\$" $other]} continue
      set other_area [get_property $lib_cell area]
      if {$other_area > $area} { lappend candidates [list $other_area $other] }
    }
    set candidates [lsort -unique $candidates]
    set chosen $ref
    foreach candidate [lsort -real -index 0 $candidates] {
      set chosen [lindex $candidate 1]
      replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
      if {[net_max_slew $net] <= $target} break
    }
    if {$chosen ne $ref} {
      incr changed
      puts [format "slew: net %s from %.1f to %.1f ps, %s %s to %s" $name $before [net_max_slew $net] \
        [get_full_name $cell] $ref $chosen]
    }
    if {[net_max_slew $net] <= $target} continue
    # The wire still sets the slew: the loads over the target take a buffer
    # of their own, placed at their centre.
    set far {}
    set x 0.0
    set y 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $load slew_max] <= $target} continue
      lappend far $load
      set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$x / [llength $far] / $micron}]
    set y [expr {$y / [llength $far] / $micron}]
    incr ::slew_buffer_count
    set buffer ${prefix}_slew_buffer_$::slew_buffer_count
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$flavour] 0] -net $name \
      -load_pins $far -location [list $x $y] -buffer_name $buffer -net_name ${prefix}_slew_net
    incr changed
    puts [format "slew: net %s, %d loads over %.0f ps to a new buffer on %s at (%.1f, %.1f) um; now %.1f and %.1f ps" \
      $name [llength $far] $target [get_full_name [get_nets -of_objects [lindex $far 0]]] $x $y [net_max_slew $net] \
      [net_max_slew [get_nets -of_objects [lindex $far 0]]]]
  }
  return $changed
}
set ::slew_buffer_count 0

# Cells that repair may not use: the platform's congestion list, scan-less
# flops and the clock gates, which come only from the RTL.
proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}
