# Scan chains stitched by location
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/5_1_spares.odb
read_slow_liberty

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domains
# A register's domain is the clock port at the root of its clock net, traced
# back through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_root {net} {
  global clock_roots
  set start $net
  if {[info exists clock_roots($start)]} { return $clock_roots($start) }
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} break
  }
  set clock_roots($start) $root
  return $root
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock', neither clk nor hclk"
  }
  dict lappend flops $clock $inst
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops hclk]] on hclk"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by location
# The ports are on the east edge, so each chain takes a horizontal band of the
# core. It runs west along the lower half of its band and back east along the
# upper half, and starts and ends next to its pins.
proc band_order {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat [centre $inst] [list $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 [lrange $placed 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -increasing -index 0 [lrange $placed $half end]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc split_bands {insts count} {
  set placed {}
  foreach inst $insts {
    lappend placed [list [lindex [centre $inst] 1] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set bands {}
  set total [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $placed $first $last] {
      lappend members [lindex $entry 1]
    }
    lappend bands [band_order $members]
  }
  return $bands
}

# Chains 0 to 8 on clk, from the south band up, and chain 9 on hclk
set core_chains 9
set chains [split_bands [dict get $flops clk] $core_chains]
lappend chains [band_order [dict get $flops hclk]]
set chain_clocks [concat [lrepeat $core_chains clk] hclk]

# Synchronizers
# A chain must not end on a synchronizer's first stage, which would then drive
# scan_out in functional mode. Each first stage is followed in its chain by
# its own second stage, so that its output reaches no other register.
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]]} continue
  set second [second_stage $inst]
  if {[llength $second] != 1} {
    error "[$inst getName] drives [llength $second] registers, expected its second stage only"
  }
  set second [lindex $second 0]
  set updated {}
  foreach chain $chains {
    set chain [lsearch -all -inline -not -exact $chain $second]
    set position [lsearch -exact $chain $inst]
    if {$position >= 0} {
      set chain [linsert $chain [expr {$position + 1}] $second]
    }
    lappend updated $chain
  }
  set chains $updated
  puts "scan: [$inst getName] is followed by [$second getName]"
}

# Port buffers
# The test ports get a buffer each, like every other port. Each scan_out was
# tied low in the RTL until the chains exist, and the tie goes now.
proc port_buffer {name bterm} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set scan_enable [$block findNet scan_en]
set chain_file [open $::env(RESULT_DIR)/5_2_scan.chains w]
set index 0
foreach chain $chains clock $chain_clocks {
  set last [lindex $chain end]
  if {[string match *first_stage* [$last getName]]} {
    error "chain $index ends on [$last getName]"
  }

  set input_port [$block findBTerm "scan_in\[$index\]"]
  set input_buffer [port_buffer scan_in_buffer_$index $input_port]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set source [odb::dbNet_create $block scan_chain_${index}_in]
  [$input_buffer findITerm Y] connect $source

  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    puts $chain_file "$index\t$clock\t[string map {\\ {}} [$inst getName]]"
  }

  set output_port [$block findBTerm "scan_out\[$index\]"]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set output_buffer [port_buffer scan_out_buffer_$index $output_port]
  [$output_buffer findITerm A] connect $source
  [$output_buffer findITerm Y] connect $output_net

  puts [format "scan: chain %d on %s, %d flops, from %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
  incr index
}
close $chain_file

# Legal placement of the port buffers
global_connect
detailed_placement
check_placement

write_db $::env(RESULT_DIR)/5_2_scan.odb
write_verilog $::env(RESULT_DIR)/5_2_scan.v
