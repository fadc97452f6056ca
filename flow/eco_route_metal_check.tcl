# Rule check of an ECO route around the routed nets (flow/eco_route_metal.tcl, flow/eco_route.sh)
source $::env(ROOT)/flow/platform.tcl
set_thread_count $::env(SCRATCH_THREADS)
read_db $::env(SCRATCH_OUT)
set block [ord::get_db_block]

set routed [dict create]
set channel [open $::env(SCRATCH_NETS)]
while {[gets $channel name] >= 0} {
  if {$name ne ""} { dict set routed $name 1 }
}
close $channel

# Area of the routed wires
# The router does not judge corner spacing against special shapes, and the
# held nets were special during its route, so the check reads the database
# afresh with every wire in place. It must run in a session of its own,
# since check_drc after detailed_route reuses the router's design.
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set x0 [[$block getDieArea] xMax]
set y0 [[$block getDieArea] yMax]
set x1 0
set y1 0
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "eco_route_metal: $name has no wire after the route" }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
drt::check_drc -output_file $::env(SCRATCH_CHECK) \
  -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# A marker that names a routed net is new, and the rest come from the input.
# With SCRATCH_RULED_ONLY=1 (the timing ECO route, flow/eco_route.sh) a new
# marker counts only where it also names a net with a non-default rule,
# since only the ruled wires were held from the router there. The other new
# markers are listed and left to sign-off's routing check, as the router's
# own check passed them.
set ruled_only [expr {[info exists ::env(SCRATCH_RULED_ONLY)] && $::env(SCRATCH_RULED_ONLY) eq "1"}]
set left 0
set handle [open $::env(SCRATCH_CHECK)]
set report [read $handle]
close $handle
set micron [$block getDbUnitsPerMicron]
set old 0
set new {}
foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $report] {
  if {![regexp {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $marker -> type sources x0 y0 x1 y1 layer]} {
    error "eco_route_metal: unread marker in [file tail $::env(SCRATCH_CHECK)]: $marker"
  }
  set ours 0
  foreach source [split $sources] {
    if {[string match net:* $source] && [dict exists $routed [string range $source 4 end]]} { set ours 1 }
  }
  if {!$ours} {
    incr old
    continue
  }
  if {$ruled_only} {
    set beside_rule 0
    foreach source [split $sources] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { set beside_rule 1 }
    }
    if {!$beside_rule} {
      incr left
      puts "eco_route_metal: check: left, $type on $layer at ($x0, $y0) - ($x1, $y1), $sources"
      continue
    }
  }
  lappend new [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]]
  puts "eco_route_metal: check: $type on $layer at ($x0, $y0) - ($x1, $y1), $sources"
}
if {[regexp -all {violation type:} $report] != $old + $left + [llength $new]} {
  error "eco_route_metal: [file tail $::env(SCRATCH_CHECK)] holds markers that were not read"
}
if {$ruled_only} {
  puts "eco_route_metal: check: [llength $new] markers between routed and ruled nets, $left more at routed nets left, $old among held nets only"
} else {
  puts "eco_route_metal: check: [llength $new] markers at routed nets, $old among held nets only"
}
if {[llength $new]} {
  set channel [open $::env(SCRATCH_MARKERS) w]
  puts $channel [join $new \n]
  close $channel
  exit 5
}
