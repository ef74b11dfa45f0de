# RAW encoder top level, revision B1 (metal-only change of revision B): limits of the specification, as released
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling, twice the 17,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # 3% per rail is shared, 2% here and 1% in a lane

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ports by interface
[[timing.port]]
name = ["in_*"]                    # input stream, west, from the fabric read port
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_*"]                   # output stream, east, to the write DMA
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["ring_*"]                  # register ring, south
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                       # scan shift at 100 MHz
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_128x64 = 3.0 }

# throughput and header latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_slice_cycles"
max = 300

[[goal]]
figure = "bench_header_latency_cycles"
max = 450

# outline at RTL freeze: 2:1 die of 457.92 x 228.96 um around the tiles
[[goal]]
figure = "die_area_um2"
max = 104846
