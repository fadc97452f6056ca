# Fill and the final database, DEF and netlist
source $::env(ROOT)/flow/platform.tcl
read_db $::env(RESULT_DIR)/6_7_recover.odb

# Fill cells only, because decap beside routed wires can break spacing. Each
# threshold flavour fills beside its own cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Grid
# M8 and M9 carry no resistance in the technology LEF, and the grid check
# stops on such layers (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULT_DIR)/6_final.odb
write_def $::env(RESULT_DIR)/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULT_DIR)/6_final.v
