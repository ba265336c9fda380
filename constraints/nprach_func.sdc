source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# MODE
# The flow reads this file with nprach_test_free set, so that the test inputs
# stay free and shift paths get hold repair too.
if {![info exists ::nprach_test_free]} {
  # Functional mode: the reset bypass is off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: the scan muxes and the clock gates' test enables are off
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The block's timing views are written without the drivers, since the chip's
# own cells drive the ports and would be counted twice.
if {![info exists ::nprach_timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated by 10% in both corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SAMPLE AND REPORT STREAMS
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 4.4 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 6.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AHB-LITE TARGET
# hresetn is released synchronously to hclk and resets the AHB target directly,
# so it carries the AHB input budget and its release is timed as recovery and removal.
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$outside -max 9.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# CORE RESET
# rst_n is asynchronous to clk and reaches the logic only through the reset
# synchronizer, so it is bounded like a crossing and has no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS BETWEEN CLK AND HCLK
# The clocks are asynchronous. Every crossing is a synchronized handshake, so
# its wires are bounded to one clk period and their hold checks are removed.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# SCAN PORTS
# The chains shift only in shift mode. Here the scan ports get the stream
# budgets on clk so that no port is left without a delay.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.4 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
