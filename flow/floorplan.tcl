# Floorplan: outline, macros, rows, taps and pins
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core size is fixed at RTL freeze, from the frozen netlist at the 52%
# starting utilization and four times as long as wide (see the specification,
# Floorplan and clocking). The netlist's utilization is measured against it,
# so a netlist that has grown or shrunk stops here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
  error [format "starting utilization %.2f%% is more than 1 point from %s%%" $utilization $::env(CORE_UTILIZATION)]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro lookup
# Macros are found by master and by the instance path of their wrapper, so a
# renamed or missing wrapper stops the floorplan here.
# Each entry holds the pattern's captures followed by the instance.
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set captures [regexp -inline $pattern [string map {\\ {}} [$inst getName]]]
    if {[llength $captures]} {
      lappend found [concat [lrange $captures 1 end] [list $inst]]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary -index 0 $found]
}

# x snaps to 0.432 um on the die, a multiple of the site width (0.054) and of
# the M5 pitch (0.048), so an M5 track crosses the edge pins in R0 and in MY.
proc place {inst x y orientation} {
  global margin
  set snapped [expr {0.432 * round(($margin + $x) / 0.432)}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list $snapped [expr {$margin + $y}]]
}

# Zones along x, scaled from the plan's 440 um
set scale [expr {$core_width / 440.0}]
set engine_end [expr {130.0 * $scale}]
set detection_end [expr {400.0 * $scale}]
set ram_width 16.72
set channel 10.0
set pair_width [expr {2 * $ram_width + $channel}]

# Detection holds five mirrored pairs (windows and slices) and the history
# macro. What the zone has to spare goes evenly into the six gaps between
# their backs, at least 2 um each.
set street [expr {max(2.0, ($detection_end - $engine_end - 5 * $pair_width - 8.36) / 6.0)}]
set south 0.0
set north [expr {$core_height - 42.0}]

# Ping-pong halves at the east end of the engine zone
# Two columns of two, mirrored about one pin channel: half 0 to the west in
# MY, half 1 to the east in R0, even words on the north edge.
set x [expr {$engine_end - $pair_width}]
set engine_logic_end $x
foreach entry [find_macros fakeram_256x64 {^u_store\.g_half\[(\d)\]\.u_(even|odd)\.u_ram$} 4] {
  lassign $entry half parity inst
  set column_x [expr {$half == 0 ? $x : $x + $ram_width + $channel}]
  set orientation [expr {$half == 0 ? "MY" : "R0"}]
  place $inst $column_x [expr {$parity eq "even" ? $north : $south}] $orientation
}
set x [expr {$engine_end + $street}]

# Window macros, centred on the core's height and facing one channel
# 2.16 um is the common pitch of the rows (0.27) and the M4 tracks (0.048).
set grid 2.16
set window_y [expr {$grid * round(($core_height - 84.0) / 2.0 / $grid)}]
foreach entry [find_macros fakeram_256x128 {^u_capture\.u_window_(\d)\.u_ram$} 2] {
  lassign $entry window inst
  set orientation [expr {$window == 0 ? "MY" : "R0"}]
  place $inst [expr {$x + $window * ($ram_width + $channel)}] $window_y $orientation
}
set x [expr {$x + $pair_width + $street}]

# Candidate slices
# One macro on each long edge and the four lanes between them. Slices pair
# up, even slice in MY and odd slice in R0, so each pair shares one channel.
foreach entry [find_macros fakeram_256x64 {^u_store\.g_slice\[(\d)\]\.u_(even|odd)\.u_ram$} 16] {
  lassign $entry slice parity inst
  set pair_x [expr {$x + ($slice / 2) * ($pair_width + $street)}]
  set column_x [expr {$slice % 2 == 0 ? $pair_x : $pair_x + $ram_width + $channel}]
  set orientation [expr {$slice % 2 == 0 ? "MY" : "R0"}]
  place $inst $column_x [expr {$parity eq "even" ? $north : $south}] $orientation
}
set x [expr {$x + 4 * ($pair_width + $street)}]

# Sweep history at the east end of detection, pins towards the control zone
set history [lindex [find_macros fakeram7_256x32 {^u_tracker\.u_history\.u_ram$} 1] 0 0]
place $history $x $north MY
if {$x + 8.36 > $core_width - 20.0} {
  error [format "macros reach x = %.1f um, leaving under 20 um of %.1f for control" [expr {$x + 8.36}] $core_width]
}

# Keep-outs
# Each MY macro faces an R0 macro across a pin channel. The channels get soft
# blockages, so global placement leaves them to the repair and hold buffers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach west $macros {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    if {[$east getOrient] ne "R0" || $gap <= 0 || $gap > 2 * $channel * $dbu || $top <= $bottom} continue
    set blockage [odb::dbBlockage_create $block [$west_box xMax] $bottom [$east_box xMin] $top]
    $blockage setSoft
  }
}

# Rows and taps
# tapcell cuts the rows 1 um short of every macro, which is the macros' halo,
# and ends every row segment with a tap, also the short ones in the channels.
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# Input bus on the south edge and output bus on the north edge, both over the
# engine logic, I and Q bits interleaved. AHB above the clock entry at
# mid-height of the east edge, resets and test below it.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged {*}[concat $a $b]
  }
  return $merged
}

# Spreads pins evenly from start to end along one edge, in the given order.
proc place_edge {names edge start end} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($end - $start) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $step}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

suppress_message PPL 70
set bus_start [expr {$margin + 5.0}]
set bus_end [expr {$margin + $engine_logic_end - 5.0}]
place_edge [concat [ports_like {in_valid in_ant* in_clip}] [interleave [ports_like in_i*] [ports_like in_q*]]] \
  south $bus_start $bus_end
place_edge [concat [ports_like {out_valid out_ant* out_clip}] [interleave [ports_like out_i*] [ports_like out_q*]]] \
  north $bus_start $bus_end

set middle [expr {$die_height / 2.0}]
set fabric [ports_like {hresetn hclk hsel htrans* hwrite hsize* hready haddr* hwdata* hreadyout hresp hrdata*}]
set test [ports_like {rst_n test_mode scan_en scan_in* scan_out*}]
place_edge [lreverse $fabric] east [expr {$middle + 2.0}] [expr {$die_height - $margin - 2.0}]
place_edge clk east $middle $middle
place_edge $test east [expr {$margin + 2.0}] [expr {$middle - 2.0}]

set placed [llength [concat [ports_like {in_* out_* clk}] $fabric $test]]
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no place on the outline"
}

write_db $::env(RESULT_DIR)/2_floorplan.odb
