# Scan flops: every DFFHQN is replaced by its SDFH twin
source $::env(ROOT)/flow/platform.tcl
read_views
read_slow_liberty
read_verilog $::env(RESULT_DIR)/1_synth.v
link_design ric

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

# The enable goes to scan_en now. SI takes the flop's own QN until the chains
# are stitched, so the flop holds a legal value in shift and D rules in
# functional mode.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$twin findITerm CLK] connect $clock
  [$twin findITerm D] connect $data
  [$twin findITerm QN] connect $output
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $output
  incr swapped
}

# Every flop must be a scan flop now
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "not a scan flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan: $swapped flops swapped to SDFH"
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db $::env(RESULT_DIR)/1_scan.odb
write_verilog $::env(RESULT_DIR)/1_scan.v
