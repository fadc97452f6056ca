rtl/ric_synchronizer.sv
rtl/ric_clock_gate.sv
rtl/ric_sram_256x128.sv
rtl/ric_sram_256x64.sv
rtl/ric_sram_256x32.sv
rtl/ric_time_base.sv
rtl/ric_ahb_bridge.sv
rtl/ric_registers.sv
rtl/ric_capture.sv
rtl/ric_correlator_lane.sv
rtl/ric_correlator.sv
rtl/ric_peak_tracker.sv
rtl/ric_replica_store.sv
rtl/ric_nlms.sv
rtl/ric.sv
