# Lane tile, revision B, functional mode (ps, fF)

# clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode. Both controls are held at 0 so that the scan
# muxes and the clock gates' test enables are timed as in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Every tile signal is registered at both ends, so each side of the
# boundary gets half the period, 444 ps. These budgets were meant to take the
# model-to-flat gap of run triage-1g2 off the tile's side but ease its paths
# by 12 ps in and 5 ps out instead. Revision B keeps them so that it rebuilds
# as released, and revision B2's constraints give the tile its budget.
set input_budget 432
set output_budget 439
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set tile_inputs [get_ports -filter "direction == input" {rst_n scan_in[*] row_* scale_* word_*}]
set_input_delay {*}$clk_mean -max $input_budget $tile_inputs
set_input_delay {*}$clk_mean -min 0 $tile_inputs
set_output_delay {*}$clk_mean -max $output_budget [all_outputs]
set_output_delay {*}$clk_mean -min 0 [all_outputs]
