# ric timing constraints, in ps and fF
# SIGNOFF_MODE selects func (default) or shift, as a Tcl or environment variable.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "ric.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 1017.25
  set fabric_period 2500.0
} else {
  set core_period 10000.0
  set fabric_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
if {$mode eq "func"} {
  # Functional mode holds the scan enable and test mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Scan shift holds test mode high and leaves the scan enable free, so that
  # its paths to every scan flop's SE and every clock gate are timed with its
  # port budget, and both the shift paths (SI) and the capture paths (D) are
  # timed at the shift clock.
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
# The fakeram views are typical only, so they take twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set rams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Budgets
# Functional mode has the interface budgets. Every other port, and every port
# in shift, gets 30% of its clock's period.
set core_other [expr {0.3 * $core_period}]
set fabric_other [expr {0.3 * $fabric_period}]
if {$mode eq "func"} {
  set front_end_input 410
  set uplink_output 460
  set ahb_input 1250
  set ahb_output 1125
} else {
  set front_end_input $core_other
  set uplink_output $core_other
  set ahb_input $fabric_other
  set ahb_output $fabric_other
}

# Front-end input bus
set front_end [get_ports {in_valid in_i* in_q* in_ant* in_clip}]
set_input_delay {*}$core -max $front_end_input $front_end
set_input_delay {*}$core -min 0 $front_end

# Uplink output bus
set uplink [get_ports {out_valid out_i* out_q* out_ant* out_clip}]
set_output_delay {*}$core -max $uplink_output $uplink
set_output_delay {*}$core -min 0 $uplink

# AHB-Lite slave
# hresetn is deasserted on an hclk edge by the fabric and is timed like the
# other AHB inputs.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max $ahb_input $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_output $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset
set_input_delay {*}$core -max $core_other [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test ports
# Chains 0 to 8 shift on clk and chain 9 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max $core_other $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$fabric -max $fabric_other [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$core -max $core_other [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric -max $fabric_other [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]

# Crossings between clk and hclk
# The AHB bridge hands requests to the core and acknowledges back through
# two-flop synchronizers, with address, data and read data held stable while
# the request or acknowledge is up. The held buses must settle within one core
# period of the launch, whatever the clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# The held buses and the synchronizers need no hold check across clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound applies from hclk into the core: request, address and write data.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# Request, address and write data are held while they cross, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous core reset
# rst_n is asserted at any time and enters through a two-flop synchronizer,
# so it is bounded like a crossing, to one core period from the port.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizer resolves rst_n, so its first stage has no hold check.
set_false_path -hold -from [get_ports rst_n]
