# RAW encoder top at the 1.2 GHz grade, scan shift at 100 MHz (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they take 10% both ways.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Shift holds test_mode and scan_en at 1: every flop loads its scan input,
# every clock gate is open, and the core reset comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Shift also holds rst_n high, as the tester does. In test mode rst_n
# reaches the core reset and the stream outputs directly, and a reset has
# no part in shifting.
set_case_analysis 1 [get_ports rst_n]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Ring to core. Each chain holds one clock, and the functional crossings
# keep the bound that they have in operation, whatever the clocks' phase.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core, no hold check: the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring, as above.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring, no hold check: the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Every port has half the shift period each way against its own clock.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set ring_mean [at_mean_arrival ring_clk]

# The last scan chain is the ring's, on ring_clk; the others are on clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]

set ring_inputs [get_ports [list ring_rst_n ring_shift ring_update ring_capture ring_si "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_so "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_mean -max 5000 $ring_inputs
set_input_delay {*}$ring_mean -min 0 $ring_inputs
set_output_delay {*}$ring_mean -max 5000 $ring_outputs
set_output_delay {*}$ring_mean -min 0 $ring_outputs

set core_inputs {in_valid in_data[*] in_last out_ready}
set core_outputs {in_ready out_valid out_data[*] out_last}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_mean -max 5000 [get_ports $core_inputs]
set_input_delay {*}$clk_mean -min 0 [get_ports $core_inputs]
set_output_delay {*}$clk_mean -max 5000 [get_ports $core_outputs]
set_output_delay {*}$clk_mean -min 0 [get_ports $core_outputs]
