# Corbina-PME scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
# Test mode forces every clock gate open, the configuration gate included, so the whole design
# shifts on clk and needs no generated clock.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# Hold test_mode and scan_en high, which selects the scan inputs of every flip-flop, opens the
# clock gates and takes both resets straight from their pins.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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
set_load 5 [all_outputs]

# every port but clock and resets
set shift_edge [at_mean_arrival clk]
set shift_inputs [get_ports * -filter "direction == input && name != clk && name != rst_n && name != s_axil_aresetn"]
set_input_delay {*}$shift_edge -max 2000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 2000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]

# resets
# The tester holds both resets steady while it shifts, and in test mode they pass the bypassed
# synchronizers into the design and on to the gated ready and valid outputs. Bound them to the
# 3000 ps that other inputs have inside the cycle, which leaves 1000 ps on a path to an output.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]

# No clock launches the resets, so drop hold.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
