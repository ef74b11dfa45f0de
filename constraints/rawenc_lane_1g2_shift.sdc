# Lane tile at the 1.2 GHz grade, scan shift at 100 MHz (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds test_mode and scan_en at 1: every flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ports, half the shift period each way
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set tile_inputs [get_ports -filter "direction == input" {rst_n scan_in[*] row_* scale_* word_*}]
set_input_delay {*}$clk_mean -max 5000 $tile_inputs
set_input_delay {*}$clk_mean -min 0 $tile_inputs
set_output_delay {*}$clk_mean -max 5000 [all_outputs]
set_output_delay {*}$clk_mean -min 0 [all_outputs]
