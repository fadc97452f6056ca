# A stage database with the clock pin of one register left open
read_db $::env(SELFTEST_FROM)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
  $pin disconnect
  puts "open_clock_pin: [$inst getName]/CLK disconnected"
  break
}
write_db $::env(SELFTEST_TO)
