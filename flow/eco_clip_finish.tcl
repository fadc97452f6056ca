# Checks, the DEF and the netlist of the clip ECO layout; sourced by the
# route session after a clean route, ahead of its database write. The base's
# fill stays as it is.
check_placement

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set out $::env(RESULT_DIR)
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v
