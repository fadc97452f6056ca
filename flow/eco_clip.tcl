# Clip ECO on the routed base layout, in metal only: the netlist patch on
# spare and reused cells, and the wires of the nets it changes
source $::env(ROOT)/flow/platform.tcl
set base $::env(ECO_BASE)
set out $::env(RESULT_DIR)
file mkdir $::env(REPORT_DIR)
read_db $base/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Netlist patch
# Each line of the patch names one edit. Nets on both sides of every
# reconnection lose their wires further down.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { error "eco_clip: no [string tolower $kind] $name" }
  return $object
}

# A metal-only change adds, removes and moves no cell, so the patch holds
# only new nets and connections.
set channel [open $out/eco_patch.txt]
set counts [dict create net 0 connect 0]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line " "]
  set kind [lindex $fields 0]
  switch -- $kind {
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      touch $net
    }
    connect {
      lassign $fields -> inst_name pin net_name
      set inst [find Inst $inst_name]
      # Spare gates carry dont_touch, which odb enforces on reconnection.
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco_clip: no pin $inst_name/$pin" }
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      set net [find Net $net_name]
      $iterm connect $net
      touch $net
    }
    default {
      error "eco_clip: $kind is not a metal-only edit: $line"
    }
  }
  dict incr counts $kind
}
close $channel
puts "eco_clip: patch of [dict get $counts net] new nets and [dict get $counts connect] connections"
global_connect

# Wires of the touched nets
set cleared 0
set changed_nets [open $out/eco_nets.txt w]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $changed_nets $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $changed_nets
puts "eco_clip: [dict size $touched] nets touched, $cleared wires removed"

# The detailed route of the touched nets, with every other wire held, and
# the final database follow in sessions of their own (flow/eco_route.sh in
# metal-only mode with flow/eco_clip_finish.tcl).
write_db $out/6_edit.odb
