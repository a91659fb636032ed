# Corbina-PME functional mode, 1.2 GHz grade

# Every figure that follows the core period is computed from it here. Port
# budgets outside the block stay as in 1.0, in ps.
set period 833
set stream_outside 360
set match_outside 450
set cfg_outside 820
set side_outside 450

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
# Define cfg_clk on the gate's output pin. The gate passes every second core pulse, so cfg_clk
# rises on core edges 1 and 5 and falls on edge 2, synchronous to clk at half its rate (600 MHz).
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_cfg_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode
# Hold test_mode and scan_en low, which closes the reset bypass and the clock gates' test
# enables. The shift mode times those paths.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports s_axis_tready]
set_load 10 [get_ports m_axis_t* -filter "direction == output"]
set_load 5 [get_ports s_axil_* -filter "direction == output"]
set_load 5 [get_ports {mbist_done mbist_fail scan_out*}]

# stream input
set core_edge [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_edge -max $stream_outside $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_outside [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# match output
set_input_delay {*}$core_edge -max $match_outside [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set match_outputs [get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$core_edge -max $match_outside $match_outputs
set_output_delay {*}$core_edge -min 0 $match_outputs

# configuration
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports s_axil_* -filter "direction == input && name != s_axil_aresetn"]
set_input_delay {*}$cfg_edge -max $cfg_outside $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set cfg_outputs [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$cfg_edge -max $cfg_outside $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# phase, test and BIST
set side_inputs [get_ports {cfg_phase test_mode scan_en scan_in* mbist_start}]
set_input_delay {*}$core_edge -max $side_outside $side_inputs
set_input_delay {*}$core_edge -min 0 $side_inputs
set side_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_output_delay {*}$core_edge -max $side_outside $side_outputs
set_output_delay {*}$core_edge -min 0 $side_outputs

# resets
# Both resets are asynchronous and clear only their synchronizers. Bound the wire from the pin
# to the clear pins to one core period so that a reset lands within a cycle everywhere.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]

# The core reset also forces the stream ready and valid outputs low through the clear pins, with
# no clock. Allow one core period on top of the stream output budget (m_axis_tvalid, whose budget
# outside is larger, keeps the rest inside).
set_max_delay [expr {$period + $stream_outside}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]

# The configuration reset forces the AXI4-Lite ready and valid outputs low in the same way.
# Allow one core period on top of the AXI4-Lite port budget.
set_max_delay [expr {$period + $cfg_outside}] -ignore_clock_latency -from [get_ports s_axil_aresetn] -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# No clock launches the resets, and the synchronizers retime their release, so drop hold.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
