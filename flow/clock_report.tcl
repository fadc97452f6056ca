# Clock arrivals, clock tree, hold buffers and clock-pin slew of a stage database
source $::env(ROOT)/flow/platform.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc database {stage} {
  set path $::result_dir/$stage.odb
  if {![file exists $path]} { fail "no database $path" }
  return $path
}

# Key and table lines, written once the session has measured everything
set keys {}
set table {}
proc key {name value} {
  lappend ::keys "$name $value"
}
proc row {args} {
  lappend ::table [format {*}$args]
}

proc write_parts {name} {
  foreach {suffix lines} [list keys $::keys table $::table] {
    set channel [open $::report_dir/$name.$suffix w]
    puts $channel [join $lines \n]
    close $channel
  }
  puts [join $::table \n]
}

# Hold buffers by stage and by the endpoints they serve
#
# The resizer's hold repair names its buffers hold<number>, and the name
# stays with the cell through later stages, so a buffer is charged to the
# first stage database on the list that has it.
set endpoint_kinds {sram d si se enable output other}
array set kind_label {
  sram "SRAM input" d "register D" si "register SI" se "register SE"
  enable "gate enable" output "output port" other "other"
}

# The endpoints that a buffer serves: the register, SRAM and port pins
# nearest to it in its fanout cone, counted in cells other than buffers and
# inverters on the way. Returns the first of their kinds in the list, the
# number of kinds, and the number of such cells passed. SRAM inputs come
# first because they need about 50 ps of hold, against 10 ps at a register.
proc endpoint_kind {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set visited {}
  for {set logic 0} {[llength $nets]} {incr logic} {
    set kinds {}
    set beyond {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      if {[llength [$net getBTerms]]} { dict set kinds output 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
          dict set kinds sram 1
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
          dict set kinds [expr {$pin in {D SI SE} ? [string tolower $pin] : "other"}] 1
        } elseif {[string match ICG* $master]} {
          dict set kinds [expr {$pin in {ENA SE} ? "enable" : "other"}] 1
        } else {
          foreach output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[regexp {^(BUF|HB|INV)} $master]} {
              lappend nets [$output getNet]
            } else {
              lappend beyond [$output getNet]
            }
          }
        }
      }
    }
    foreach kind $::endpoint_kinds {
      if {[dict exists $kinds $kind]} { return [list $kind [dict size $kinds] $logic] }
    }
    set nets $beyond
  }
  return [list other 0 0]
}

if {[info exists ::env(HOLD_STAGES)]} {
  set stages $::env(HOLD_STAGES)
  if {[llength $stages] < 2} { fail "HOLD_STAGES needs at least two stage databases" }
  foreach stage $stages { database $stage }
  set header [format "%-11s %6s %6s %7s" stage new gone present]
  foreach kind $endpoint_kinds { append header [format " %11s" $kind_label($kind)] }
  row "Hold buffers (hold<number>) new in each stage database, by the endpoints they serve"
  row "$header %5s %6s" mixed logic
  set previous {}
  set totals {new 0 gone 0 mixed 0 logic 0}
  foreach kind $endpoint_kinds { dict set totals $kind 0 }
  foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db [database $stage]
    set block [[$db getChip] getBlock]
    set present {}
    foreach inst [$block getInsts] {
      if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        fail "$stage: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
      }
      dict set present [$inst getName] $inst
    }
    set counts {}
    foreach kind $endpoint_kinds { dict set counts $kind 0 }
    set new 0
    set gone 0
    set mixed 0
    set logic 0
    if {$stage ne [lindex $stages 0]} {
      dict for {name inst} $present {
        if {[dict exists $previous $name]} continue
        lassign [endpoint_kind $inst] kind served cells
        dict incr counts $kind
        if {$served > 1} { incr mixed }
        if {$cells} { incr logic }
        incr new
      }
      foreach name [dict keys $previous] {
        if {![dict exists $present $name]} { incr gone }
      }
      foreach {name count} [concat [list new $new gone $gone mixed $mixed logic $logic] $counts] {
        dict incr totals $name $count
      }
      key "hold.$stage.new" $new
      key "hold.$stage.removed" $gone
      foreach kind $endpoint_kinds { key "hold.$stage.$kind" [dict get $counts $kind] }
      key "hold.$stage.mixed" $mixed
      key "hold.$stage.through_logic" $logic
      set line [format "%-11s %6d %6d %7d" $stage $new $gone [dict size $present]]
      foreach kind $endpoint_kinds { append line [format " %11d" [dict get $counts $kind]] }
      row "$line %5d %6d" $mixed $logic
    } else {
      row "%-11s %6s %6s %7d" $stage - - [dict size $present]
    }
    key "hold.$stage.present" [dict size $present]
    set previous [dict map {name inst} $present { set inst 1 }]
    odb::dbDatabase_destroy $db
  }
  set line [format "%-11s %6d %6d %7d" total [dict get $totals new] [dict get $totals gone] [dict size $present]]
  foreach kind $endpoint_kinds {
    append line [format " %11d" [dict get $totals $kind]]
    key "hold.total.$kind" [dict get $totals $kind]
  }
  row "$line %5d %6d" [dict get $totals mixed] [dict get $totals logic]
  key "hold.total.new" [dict get $totals new]
  key "hold.total.removed" [dict get $totals gone]
  row "Each buffer counts under the leftmost kind among its nearest endpoints. Mixed: those endpoints are of"
  row "several kinds. Logic: they lie beyond a cell other than a buffer or an inverter."
  write_parts hold_buffers
  exit 0
}

# Stage and corner
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
if {$corner ni {SS FF TT}} { fail "unknown corner $corner" }
set odb [database $stage]

# Parasitics source
# Stages from the detailed route on carry their own extraction. Fill adds no
# wires and the swap stage keeps every wire, so a final layout without a SPEF
# of its own takes the second ECO round's.
if {[info exists ::env(REPORT_SPEF)]} {
  set parasitics $::env(REPORT_SPEF)
} elseif {$stage eq "6_1_cts"} {
  set parasitics placement
} elseif {$stage eq "6_2_grt"} {
  set parasitics global_routing
} elseif {$stage eq "6_final" && ![file exists $result_dir/6_final.spef]} {
  set parasitics $result_dir/6_5_eco.spef
} else {
  set parasitics $result_dir/$stage.spef
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  fail "no SPEF $parasitics for $stage"
}

read_db $odb
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
# The macros have only a typical view, which every corner reads.
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set parasitics_text "estimated from placement, clock wires on M5"
} elseif {$parasitics eq "global_routing"} {
  # The stage writes its global route guides into the database.
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { incr guided }
  }
  if {!$guided} { fail "$stage has no global route guides" }
  estimate_parasitics -global_routing
  set parasitics_text "estimated from the stage's global route guides ($guided nets)"
} else {
  read_spef $parasitics
  set parasitics_text "extracted, $parasitics"
}
# Constraints again on these wires (read_constraints in flow/platform.tcl),
# and the wires again after them
read_constraints
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
key "parasitics.$corner" $parasitics

# Drivers that the SPEF leaves out. Spare cells and unread ports are among
# them, and a clock net must never be.
set unannotated {}
if {$parasitics ni {placement global_routing}} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated [plain $pin] 1 }
  }
  key "parasitics.$corner.unannotated_drivers" [dict size $unannotated]
  append parasitics_text ", [dict size $unannotated] drivers without parasitics"
}

proc check_annotated {net} {
  if {![dict size $::unannotated]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $::unannotated $pin]} { fail "clock net [plain [$net getName]] has no parasitics in the SPEF" }
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $::unannotated [plain [$bterm getName]]]} { fail "clock net [plain [$net getName]] has no parasitics in the SPEF" }
  }
}
row "Stage %s, %s corner, parasitics %s" $stage $corner $parasitics_text

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
key "slack.$corner.setup_ps" [format %.1f $setup]
key "slack.$corner.hold_ps" [format %.1f $hold]
row "Worst slack at %s, functional mode: setup %.1f ps, hold %.1f ps" $corner $setup $hold

# Register clock arrivals
# Latest arrival of the rising edge at each clock pin, for each clock that
# reaches it, in ps
proc clock_arrivals {pin} {
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \S+ \(clock prop\)} [$path tag] -> clock]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
      dict set latest $clock $arrival
    }
  }
  $paths finish
  return $latest
}

# What drives a clock net, past buffers and inverters: a gate, a port or
# another cell
proc clock_source {net} {
  set start [$net getName]
  if {[info exists ::source_of($start)]} { return $::source_of($start) }
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source [list port [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { set source [list none ""]; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [list gate [plain [$inst getName]]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source [list cell [plain [$inst getName]] $master]
    }
  }
  set ::source_of($start) $source
  return $source
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc summary {prefix label values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  set figures [list [lindex $sorted 0] [percentile $sorted 0.05] $mean [percentile $sorted 0.95] [lindex $sorted end]]
  foreach name {min p5 mean p95 max} value $figures {
    key "$prefix.${name}_ps" [format %.1f $value]
  }
  key "$prefix.count" [llength $sorted]
  row "%-50s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $label [llength $sorted] {*}$figures \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

if {$corner in {SS FF}} {
  set groups {}
  set registers {}
  set spares 0
  set spare_sinks 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    dict set registers [plain [get_full_name $inst]] 1
    if {[string match spare_* [get_full_name $inst]]} { incr spare_sinks }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set arrivals [clock_arrivals $pin]
    if {![dict size $arrivals]} {
      # Spare flops wait with their clock pin tied low.
      if {$net ne "NULL" && [lindex [clock_source $net] 0] eq "cell" && [string match TIE* [lindex [clock_source $net] 2]]} {
        incr spares
        continue
      }
      fail "[get_full_name $pin] ($master) has no clock arrival"
    }
    check_annotated $net
    if {[string match fakeram* $master]} {
      set group sram
    } else {
      lassign [clock_source $net] kind name
      set group [expr {$kind eq "gate" ? "gate.$name" : "ungated"}]
    }
    dict for {clock arrival} $arrivals {
      dict lappend groups $clock $group $arrival
    }
  }
  if {![dict exists $groups clk]} { fail "no register is clocked by clk" }
  if {![dict exists $groups hclk]} { fail "no register is clocked by hclk" }
  key "arrival.$corner.unclocked_spares" $spares
  key "arrival.$corner.spare_flops" [expr {$spare_sinks - $spares}]

  row ""
  row "Register clock arrivals at %s, rising edge, latest, propagated clock, ps (%d spare flops among the ungated registers, %d with no clock left out)" \
    $corner [expr {$spare_sinks - $spares}] $spares
  row "%-50s %6s %7s %7s %7s %7s %7s %7s" "clock and sinks" count min p5 mean p95 max spread
  foreach clock {clk hclk} {
    set by_group {}
    foreach {group arrival} [dict get $groups $clock] { dict lappend by_group $group $arrival }
    set flops {}
    set prefix "arrival.$corner.$clock"
    if {[dict exists $by_group ungated]} {
      summary $prefix.ungated "$clock ungated registers" [dict get $by_group ungated]
      lappend flops {*}[dict get $by_group ungated]
    }
    foreach group [lsort [dict keys $by_group gate.*]] {
      summary $prefix.$group "$clock [string range $group 5 end]" [dict get $by_group $group]
      lappend flops {*}[dict get $by_group $group]
    }
    if {[dict exists $by_group sram]} {
      summary $prefix.sram "$clock SRAM clock pins" [dict get $by_group sram]
    }
    if {![llength $flops]} { fail "no register of $clock outside the SRAMs" }
    summary $prefix.registers "$clock all registers" $flops
    set skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
    key "skew.$corner.$clock.registers_ps" [format %.1f $skew]
    row "%-50s %.1f ps" "$clock register skew (max - min)" $skew
  }

  # SRAM inputs against their clock leads
  # The SRAMs' inputs need 50 ps of hold, which their leads are sized for at
  # FF, and the same leads take setup from them at SS. Each SRAM's worst
  # input slack is listed: hold at FF, setup at SS.
  set check [expr {$corner eq "FF" ? "hold" : "setup"}]
  set property [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
  set worst_all ""
  row ""
  row "SRAM inputs at %s, functional mode: worst %s slack of each SRAM's inputs and its clock pin arrival, ps" $corner $check
  row "%-50s %7s %9s %9s" "SRAM" inputs slack arrival
  set sram_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_pins [get_full_name $pin]
    }
  }
  foreach pin [lsort $sram_pins] {
    set inst [get_cells -of_objects [get_pins $pin]]
    set worst ""
    set count 0
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_full_name $input] eq $pin} continue
      set iterm [sta::sta_to_db_pin $input]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set slack [get_property $input $property]
      if {$slack eq "INF" || $slack eq ""} continue
      incr count
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { fail "[get_full_name $inst] has no timed input" }
    set arrival [dict get [clock_arrivals [get_pins $pin]] clk]
    row "%-50s %7d %+9.1f %9.1f" [plain [get_full_name $inst]] $count $worst $arrival
    key "sram.$corner.[plain [get_full_name $inst]].${check}_ps" [format %.1f $worst]
    if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
  }
  if {$worst_all eq ""} { fail "no SRAM clock pin" }
  key "sram.$corner.worst_${check}_ps" [format %.1f $worst_all]
  row "%-50s %17.1f ps" "worst SRAM input $check slack at $corner" $worst_all
}

# Tree structure of clk
# Levels count the buffers, inverters and gates from the clk port, so a
# sink at depth 3 is clocked through three of them.
if {$corner eq "SS"} {
  set port clk
  set levels {}
  set depths {}
  set leaves {}
  set tree_nets {}
  set sram_buffers 0
  set others 0
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    lappend tree_nets $net
    check_annotated $net
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set level [expr {$depth + 1}]
      if {[[$inst getMaster] isBlock] || [dict exists $registers [plain [$inst getName]]]} {
        dict incr depths $depth
        incr sinks
      } elseif {[regexp {^(BUF|INV|CKINV)} $master -> type]} {
        dict incr levels "$level [expr {$type eq "BUF" ? "buffers" : "inverters"}]"
        if {[string match clkbuf_macro_* [$inst getName]]} { incr sram_buffers }
        lappend nets [list [[$inst findITerm Y] getNet] $level]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr levels "$level gates"
        lappend nets [list [[$inst findITerm GCLK] getNet] $level]
      } else {
        incr others
      }
    }
    if {$sinks} { lappend leaves $sinks }
  }

  row ""
  row "Clock tree of %s: cells by level from the port" $port
  row "%5s %8s %9s %6s %7s" level buffers inverters gates sinks
  set top [tcl::mathfunc::max {*}[concat [dict keys $depths] [lmap entry [dict keys $levels] { lindex $entry 0 }]]]
  set totals {buffers 0 inverters 0 gates 0}
  for {set level 0} {$level <= $top} {incr level} {
    set line [format %5d $level]
    foreach type {buffers inverters gates} width {8 9 6} {
      set count [expr {[dict exists $levels "$level $type"] ? [dict get $levels "$level $type"] : 0}]
      dict incr totals $type $count
      append line [format " %${width}d" $count]
      if {$count} { key "tree.$port.level.$level.$type" $count }
    }
    set count [expr {[dict exists $depths $level] ? [dict get $depths $level] : 0}]
    if {$count} { key "tree.$port.depth.$level.sinks" $count }
    row "%s %7d" $line $count
  }
  set sink_count [tcl::mathop::+ {*}[dict values $depths]]
  row "%5s %8d %9d %6d %7d" total [dict get $totals buffers] [dict get $totals inverters] [dict get $totals gates] $sink_count
  key "tree.$port.buffers" [dict get $totals buffers]
  key "tree.$port.inverters" [dict get $totals inverters]
  key "tree.$port.clock_buffers" [expr {[dict get $totals buffers] + [dict get $totals inverters]}]
  key "tree.$port.sram_clock_buffers" $sram_buffers
  key "tree.$port.gates" [dict get $totals gates]
  key "tree.$port.sinks" $sink_count
  key "tree.$port.other_loads" $others
  set mean [expr {$sink_count / double([llength $leaves])}]
  key "tree.$port.leaf_nets" [llength $leaves]
  key "tree.$port.sinks_per_leaf.min" [tcl::mathfunc::min {*}$leaves]
  key "tree.$port.sinks_per_leaf.mean" [format %.1f $mean]
  key "tree.$port.sinks_per_leaf.max" [tcl::mathfunc::max {*}$leaves]
  row "%d clock buffers and inverters (%d of them SRAM clock buffers), %d gates, %d other loads on tree nets" \
    [expr {[dict get $totals buffers] + [dict get $totals inverters]}] $sram_buffers [dict get $totals gates] $others
  row "%d leaf nets, sinks per leaf net min %d, mean %.1f, max %d" [llength $leaves] \
    [tcl::mathfunc::min {*}$leaves] $mean [tcl::mathfunc::max {*}$leaves]

  # Wire length of the tree nets that have detailed wires, from the centre
  # lines of their segments
  set length 0
  set routed 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $tree_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} continue
        incr length [expr {abs([$box getDX] - [$box getDY])}]
      }
    }
  }
  if {$routed} {
    key "tree.$port.wire_length_um" [format %.1f [expr {$length / double($dbu)}]]
    key "tree.$port.routed_nets" "$routed/[llength $tree_nets]"
    row "clock wire length %.1f um on %d of %d tree nets" [expr {$length / double($dbu)}] $routed [llength $tree_nets]
  } else {
    key "tree.$port.wire_length_um" none
    row "clock wire length left out: none of the %d tree nets has detailed wires" [llength $tree_nets]
  }
}

# Clock-pin slew at TT
# Sign-off limits the slew at the register and SRAM clock pins to 60 ps at
# TT. The power split is sign-off's own (make signoff-power), since its
# activity comes from a simulation of the workload.
if {$corner eq "TT"} {
  report_worst_slack -max
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} { fail "no slew at [get_full_name $pin]" }
    lappend slews [list $slew [get_full_name $pin]]
  }
  if {![llength $slews]} { fail "no register clock pins" }
  set slews [lsort -real -index 0 $slews]
  set over 0
  foreach entry $slews { if {[lindex $entry 0] > 60.0} { incr over } }
  lassign [lindex $slews end] worst worst_pin
  key "slew.TT.clock_pin_max_ps" [format %.1f $worst]
  key "slew.TT.clock_pins_over_60ps" $over
  row "Clock-pin slew at TT: worst %.1f ps at %s, %d of %d pins over 60 ps" $worst [plain $worst_pin] $over [llength $slews]
}

row ""
write_parts ${stage}_clock_$corner
