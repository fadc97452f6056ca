# Metal-only ECO detailed route: nets without wires are routed, the rest keep theirs
source $::env(ROOT)/flow/platform.tcl
set threads 4
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}
set_thread_count $threads
read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Changed nets
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend routed [$net getName] }
}
puts "eco_route_metal: [llength $routed] nets without wires"
if {![llength $routed]} {
  puts "eco_route_metal: nothing to route"
  exit 1
}

# Route in a scratch session of its own, in at most five attempts
# A stop with DRT-1231 at a pin of a held net releases that net alone: the
# next attempt removes its wire and routes it with the changed nets. A rule
# broken against a held net, which only the scratch session's check after the
# route sees, becomes a keepout of the layer's spacing around the marker, and
# the router's own last violations are handled by router_left below.
if {[info exists ::env(ROUTE_SCRATCH)]} {
  set scratch $::env(ROUTE_SCRATCH)
} else {
  set scratch [file rootname $::env(ROUTE_OUT)]_scratch
}
file mkdir $scratch
set scratch_db $scratch/routed.odb
set attempts 5
set released {}
set keepouts {}
set ::env(SCRATCH_IN) $::env(ROUTE_IN)
set ::env(SCRATCH_NETS) $scratch/nets.txt
set ::env(SCRATCH_OUT) $scratch_db
set ::env(SCRATCH_DRC) $::env(ROUTE_DRC)
set ::env(SCRATCH_KEEPOUTS) $scratch/keepouts.txt
set ::env(SCRATCH_CHECK) $scratch/check_drc.rpt
set ::env(SCRATCH_MARKERS) $scratch/markers.txt
set ::env(SCRATCH_THREADS) $threads

proc session {script log} {
  if {[catch {exec openroad -no_init -no_splash -exit $::env(ROOT)/flow/$script > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      puts "eco_route_metal: $script did not run: $message"
      exit 1
    }
    set status [lindex $code 2]
  } else {
    set status 0
  }
  set handle [open $log]
  set output [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^eco_route_metal:.*$} $output] {
    puts $line
  }
  return [list $status $output]
}

# Violations that the router's last pass leaves beside a routed net
# The scratch session holds the other nets as special boxes, so the router
# can keep a violation against a held wire that the check of the whole wires
# does not flag, such as an end-of-line spacing at two pins of one cell,
# and no reroute of the changed net alone clears it. A held net that such a
# violation names is released, if it has no rule and is not a supply, and
# routed with the changed nets in the next attempt; a violation that names
# no such net becomes a keepout of the layer's spacing around it. Violations
# among held nets only are left to the count after the loop.
proc router_left {report_file routing} {
  global block tech
  set release {}
  set keep {}
  if {![file exists $report_file]} { return [list {} {}] }
  set handle [open $report_file]
  set report [read $handle]
  close $handle
  set micron [$block getDbUnitsPerMicron]
  set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $report]
  if {[llength $markers] != [regexp -all -line {^\s*violation type:} $report]} {
    puts "eco_route_metal: [file tail $report_file] holds violations that were not read"
    exit 1
  }
  foreach marker $markers {
    if {![regexp {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $marker -> sources x0 y0 x1 y1 layer]} {
      puts "eco_route_metal: unread violation in [file tail $report_file]: $marker"
      exit 1
    }
    set nets [lmap source [split [string trim $sources]] {
      if {![string match net:* $source]} continue
      string range $source 4 end
    }]
    set ours 0
    set held {}
    foreach name $nets {
      if {$name in $routing} {
        set ours 1
      } else {
        lappend held $name
      }
    }
    if {!$ours} continue
    set freed 0
    foreach name $held {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
      if {$name ni $release} { lappend release $name }
      set freed 1
    }
    if {!$freed} {
      set spacing [[$tech findLayer $layer] getSpacing]
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}] x0 y0 x1 y1
      lappend keep [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  return [list $release $keep]
}

for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set channel [open $scratch/nets.txt w]
  puts $channel [join [concat $routed $released] \n]
  close $channel
  set channel [open $scratch/keepouts.txt w]
  puts $channel [join $keepouts \n]
  close $channel
  file delete -force $scratch_db $::env(ROUTE_DRC) $scratch/check_drc.rpt $scratch/markers.txt

  set start [clock seconds]
  set log $scratch/attempt$attempt
  lassign [session eco_route_metal_scratch.tcl $log.out] status output
  if {$status == 0} {
    lassign [session eco_route_metal_check.tcl $log.check.out] status
  }
  if {$status == 0} {
    lassign [router_left $::env(ROUTE_DRC) [concat $routed $released]] release keep
    if {[llength $release] || [llength $keep]} {
      set status 6
      foreach name $release {
        lappend released $name
        puts "eco_route_metal: $name released, named with a routed net in the router's last pass"
      }
      lappend keepouts {*}$keep
    }
  }
  puts "eco_route_metal: attempt $attempt, [llength $released] nets released, [llength $keepouts] keepouts,\
    status $status, [expr {[clock seconds] - $start}] s"
  if {$status == 0} break
  if {$status == 6} continue
  if {$status == 5} {
    set channel [open $scratch/markers.txt]
    while {[gets $channel line] >= 0} {
      lassign $line layer x0 y0 x1 y1
      set spacing [[$tech findLayer $layer] getSpacing]
      lappend keepouts [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
    close $channel
    continue
  }
  if {$status != 3} {
    puts "eco_route_metal: attempt $attempt failed, see $log.out and $log.check.out"
    exit 1
  }

  if {![regexp -line {^eco_route_metal: stopped with DRT-1231 at (\S+)$} $output -> pin]} {
    puts "eco_route_metal: attempt $attempt stopped without naming a pin, see $log.out"
    exit 1
  }
  if {[string match PIN/* $pin]} {
    set term [$block findBTerm [string range $pin 4 end]]
  } else {
    set term [$block findITerm $pin]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "eco_route_metal: no net at pin $pin"
    exit 1
  }
  set net_name [[$term getNet] getName]
  if {$net_name in $routed || $net_name in $released} {
    puts "eco_route_metal: DRT-1231 at $pin of $net_name, a net that this route already routes"
    exit 3
  }
  lappend released $net_name
  puts "eco_route_metal: $net_name released"
}
if {$attempt > $attempts} {
  puts "eco_route_metal: no clean route in $attempts attempts"
  exit 3
}

# The report lists each violation that the last pass left.
# A report that is not empty but names no violation is not read as clean.
set handle [open $::env(ROUTE_DRC)]
set report [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations == 0 && [string trim $report] ne ""} {
  puts "eco_route_metal: the violation report is not empty but names no violation"
  exit 1
}
puts "eco_route_metal: $violations violations left"
if {$violations > 0} { exit 4 }

# Splice the routed wires into the input database
# Each wire is decoded from the scratch database and encoded again here. The
# decoder cannot hand out a patch from Tcl, so patches come from the raw
# entries (a RECT opcode and three operands) in the decoder's order. The copy
# must then match its source entry by entry.
proc copy_wire {source net} {
  global block tech
  set offsets {}
  set length [$source length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$source getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$source getData $index] [$source getData [expr {$index + 1}]] \
        [$source getData [expr {$index + 2}]] [$source getData [expr {$index + 3}]]]
      incr index 3
    }
  }

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set junctions [dict create]
  set patch 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] \
          [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "eco_route_metal: no via [[$decoder getVia] getName] for [$net getName]" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}[lindex $offsets $patch]
        incr patch
      } \
      default {
        error "eco_route_metal: [$net getName] has wire opcode $opcode, which the copy does not handle"
      }
  }
  $encoder end

  if {$patch != [llength $offsets] || [$wire length] != $length} {
    error "eco_route_metal: the copy of [$net getName] differs from its source"
  }
  for {set index 0} {$index < $length} {incr index} {
    if {[$wire getOpcode $index] != [$source getOpcode $index] || [$wire getData $index] != [$source getData $index]} {
      error "eco_route_metal: the copy of [$net getName] differs from its source at entry $index"
    }
  }
}

set scratch_database [odb::dbDatabase_create]
odb::read_db $scratch_database $scratch_db
set scratch_block [[$scratch_database getChip] getBlock]
set spliced 0
foreach name [concat $routed $released] {
  set source [[$scratch_block findNet $name] getWire]
  if {$source eq "NULL"} {
    puts "eco_route_metal: $name has no wire after the route"
    exit 1
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  copy_wire $source $net
  incr spliced
}
odb::dbDatabase_destroy $scratch_database
puts "eco_route_metal: $spliced wires spliced, [llength $released] of them released nets"
foreach name $released {
  puts "eco_route_metal: released $name"
}

if {[info exists ::env(ROUTE_FINISH)] && $::env(ROUTE_FINISH) ne ""} {
  source $::env(ROUTE_FINISH)
}
write_db $::env(ROUTE_OUT)

# Extraction drops the router's patches, so it follows the database write.
if {[info exists ::env(ROUTE_SPEF)] && $::env(ROUTE_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ROUTE_SPEF)
}
