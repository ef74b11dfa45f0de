# RAW encoder top at the 1.2 GHz grade, functional mode (ps, fF)

# clocks
create_clock -name clk -period 833 [get_ports clk]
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

# Scan is off in this mode: the scan muxes pass functional data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Ring to core. The request passes a two-flop synchronizer, and the ring
# registers it guards stay still until the core has copied them, so these
# paths need only arrive within a core period, whatever the clocks' phase.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core, no hold check: the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring. The acknowledge and the status copy cross the same way,
# under the status handshake, with the same bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring, no hold check: the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# rst_n is asynchronous and enters only through the reset synchronizer,
# whose first stage must see it within a core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n, no hold check: it can change at any time.
set_false_path -hold -from [get_ports rst_n]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set ring_mean [at_mean_arrival ring_clk]

# The last scan chain is the ring's, on ring_clk; the others are on clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]

# rst_n gets an arrival at the clock edge so that the timer follows its
# path. Its bound above, not this delay, sets its requirement.
set_input_delay {*}$clk_mean 0 [get_ports rst_n]

# input stream, west edge
set stream_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$clk_mean -max 355 $stream_inputs
set_input_delay {*}$clk_mean -min 0 $stream_inputs
set_output_delay {*}$clk_mean -max 355 [get_ports in_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports in_ready]

# output stream, east edge
set stream_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$clk_mean -max 310 [get_ports out_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports out_ready]
set_output_delay {*}$clk_mean -max 310 $stream_outputs
set_output_delay {*}$clk_mean -min 0 $stream_outputs

# register ring and its scan chain, south edge
set ring_inputs [get_ports [list ring_rst_n ring_shift ring_update ring_capture ring_si "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_so "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_mean -max 5000 $ring_inputs
set_input_delay {*}$ring_mean -min 0 $ring_inputs
set_output_delay {*}$ring_mean -max 5000 $ring_outputs
set_output_delay {*}$ring_mean -min 0 $ring_outputs

# The core's scan ports take half the period each way, as the tile ports
# do, so that their hold checks stay.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_mean -max 417 [get_ports $core_scan_inputs]
set_input_delay {*}$clk_mean -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$clk_mean -max 417 [get_ports $core_scan_outputs]
set_output_delay {*}$clk_mean -min 0 [get_ports $core_scan_outputs]

# Scan ports, no setup check in this mode: scan_en holds every scan mux on
# its functional input and nothing reads scan_out. Shift times their setup.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Scan outputs, no setup check, for the same reason.
set_false_path -setup -to [get_ports {scan_out[*]}]
