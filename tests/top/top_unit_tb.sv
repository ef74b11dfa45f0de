// Unit test of the top level: plays a case's input beats, checks every row
// transfer against the model's dump, and every output word against the
// case's expected stream.
module top_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.2173;
  localparam int LANES = 8;
  localparam int CHAIN_BITS = 486;
  localparam int STATUS_BITS = 32;
  localparam int TRANSFERS = 192;
  localparam longint CYCLE_LIMIT = 2000000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  rawenc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // run settings
  string case_dir;
  string dump_dir;
  int gaps_percent = 100;
  int ready_percent = 100;
  int seed = 1;
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // case files
  typedef struct {
    logic [1:0] plane;
    logic [103:0] data;
    int lane;
    int slice;
  } transfer_t;

  logic [64:0] beats[$];
  logic [64:0] expected[$];
  logic [453:0] images[$];
  transfer_t bus_order[$];
  transfer_t lane_order[LANES][$];
  int last_fullness = 0;
  int last_index = 0;

  function automatic void read_hex(input string path, input int digits, ref logic [455:0] values[$]);
    int handle;
    string line;
    logic [455:0] value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, handle)) begin
      if (line.len() < digits || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", value));
      values.push_back(value);
    end
    $fclose(handle);
  endfunction

  task automatic read_case();
    logic [455:0] values[$];
    read_hex({case_dir, "/beats.hex"}, 17, values);
    foreach (values[n]) beats.push_back(values[n][64:0]);
    values.delete();
    read_hex({case_dir, "/expect.hex"}, 17, values);
    foreach (values[n]) expected.push_back(values[n][64:0]);
    values.delete();
    read_hex({case_dir, "/ring.hex"}, 114, values);
    foreach (values[n]) images.push_back(values[n][453:0]);
  endtask

  task automatic read_dump();
    int handle;
    string line;
    int slice, position, lane, plane;
    int sample[8];
    int epoch, mode, index, value, size, net, fullness, budget, next_index;
    string text[4];
    transfer_t transfer;

    handle = $fopen({dump_dir, "/top_rows.txt"}, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s/top_rows.txt", dump_dir);
      $finish;
    end
    while ($fgets(line, handle)) begin
      if (line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %h %h %h %h %h %h %h %h", slice, position, lane, plane,
                  sample[0], sample[1], sample[2], sample[3], sample[4], sample[5], sample[6],
                  sample[7]) != 12)
        continue;
      transfer.plane = plane[1:0];
      transfer.lane = lane;
      transfer.slice = slice;
      for (int s = 0; s < 8; s++)
        transfer.data[13 * s +: 13] = sample[s][12:0];
      bus_order.push_back(transfer);
      lane_order[lane].push_back(transfer);
    end
    $fclose(handle);

    handle = $fopen({dump_dir, "/top_decisions.txt"}, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s/top_decisions.txt", dump_dir);
      $finish;
    end
    while ($fgets(line, handle)) begin
      if (line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d %s %s | %d %s %d %d %d %d", slice, epoch, mode, index,
                  value, text[0], text[1], size, text[2], net, fullness, budget,
                  next_index) == 13) begin
        last_fullness = fullness;
        last_index = next_index;
      end
    end
    $fclose(handle);
  endtask

  // cycle count and figures
  longint cycle = 0;
  longint last_beat_cycle[$];
  longint first_row_latency_max = 0;
  longint first_row_latency_min = 1 << 30;
  longint header_latency_max = 0;
  longint trip_max = 0;
  longint trip_min = 1 << 30;
  longint count_header_min = 1 << 30;
  int slices_in = 0;
  int slices_rows = 0;
  int slices_out = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // input stream
  task automatic send_beats();
    int position = 0;
    while (position < beats.size()) begin
      @(posedge clk);
      if (in_valid && in_ready) begin
        if (in_last) begin
          last_beat_cycle.push_back(cycle);
          slices_in++;
        end
        position++;
      end
      #0.1;
      if (position < beats.size() && ($urandom_range(99) < gaps_percent)) begin
        in_valid <= 1'b1;
        in_last <= beats[position][64];
        in_data <= beats[position][63:0];
      end else begin
        in_valid <= 1'b0;
      end
    end
    @(posedge clk);
    if (in_valid && in_ready) begin
      last_beat_cycle.push_back(cycle);
      slices_in++;
    end
    in_valid <= 1'b0;
  endtask

  // output stream
  int words_out = 0;
  int slice_word = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      checks++;
      if (words_out >= expected.size())
        fail($sformatf("output word %0d beyond the %0d expected", words_out, expected.size()));
      else if ({out_last, out_data} !== expected[words_out])
        fail($sformatf("output word %0d is %0h_%016h, expected %0h_%016h", words_out, out_last,
                       out_data, expected[words_out][64], expected[words_out][63:0]));
      if (slice_word == 0 && slices_out < last_beat_cycle.size()) begin
        if (cycle - last_beat_cycle[slices_out] > header_latency_max)
          header_latency_max = cycle - last_beat_cycle[slices_out];
      end
      if (slice_word == 0 && slices_out < count_cycles.size()) begin
        if (cycle - count_cycles[slices_out] < count_header_min)
          count_header_min = cycle - count_cycles[slices_out];
      end
      slice_word++;
      if (out_last) begin
        slice_word = 0;
        slices_out++;
      end
      words_out++;
    end
  end

  always @(negedge clk)
    out_ready <= ($urandom_range(99) < ready_percent);

  // row bus head, in bus order and without a stall inside a slice
  int head_position = 0;
  int head_in_slice = 0;
  longint head_previous = 0;

  always @(posedge clk) begin
    if (rst_n && dut.head_valid != 8'd0) begin
      transfer_t want;
      int lane;
      checks++;
      lane = $clog2(dut.head_valid);
      if ((dut.head_valid & (dut.head_valid - 8'd1)) != 8'd0)
        fail($sformatf("row bus head valid %b has more than one lane", dut.head_valid));
      if (head_position >= bus_order.size()) begin
        fail("row transfer beyond the model's");
      end else begin
        want = bus_order[head_position];
        if (lane != want.lane || dut.head_plane != want.plane || dut.head_data != want.data)
          fail($sformatf("transfer %0d of slice %0d: lane %0d plane %0d data %h, expected lane %0d plane %0d data %h",
                         head_in_slice, want.slice, lane, dut.head_plane, dut.head_data, want.lane,
                         want.plane, want.data));
      end
      if (head_in_slice == 0) begin
        if (slices_rows < last_beat_cycle.size()) begin
          longint latency;
          latency = cycle - 1 - last_beat_cycle[slices_rows];
          if (latency > first_row_latency_max) first_row_latency_max = latency;
          if (latency < first_row_latency_min) first_row_latency_min = latency;
        end
      end else if (cycle != head_previous + 1) begin
        fail($sformatf("row transfer %0d of slice %0d after a stall", head_in_slice, slices_rows));
      end
      head_previous = cycle;
      head_position++;
      head_in_slice++;
      if (head_in_slice == TRANSFERS) begin
        head_in_slice = 0;
        slices_rows++;
      end
    end
  end

  // rows as each lane receives them
  for (genvar k = 0; k < LANES; k++) begin : lane_watch
    always @(posedge clk) begin
      if (rst_n && dut.row_valid[k]) begin
        checks++;
        if (lane_order[k].size() == 0)
          fail($sformatf("lane %0d got a row the model does not have", k));
        else begin
          transfer_t want;
          want = lane_order[k].pop_front();
          if (dut.row_plane[2 * k +: 2] != want.plane || dut.row_data[104 * k +: 104] != want.data)
            fail($sformatf("lane %0d row of slice %0d differs at its port", k, want.slice));
        end
      end
    end
  end

  // scale round trip: last lane count to the scale at every lane's input
  longint last_count_cycle = -1;
  int reported = 0;

  longint count_cycles[$];

  always @(posedge clk) begin
    if (rst_n && dut.count_valid != 8'd0) begin
      reported += $countones(dut.count_valid);
      if (reported == LANES) begin
        last_count_cycle = cycle;
        count_cycles.push_back(cycle);
        reported = 0;
      end
    end
    if (rst_n && dut.scale_valid && last_count_cycle >= 0) begin
      // the lane registers the scale at this edge, and its count was in its
      // output register one cycle before the edge that sampled it
      longint trip;
      trip = cycle - (last_count_cycle - 1);
      if (trip > trip_max) trip_max = trip;
      if (trip < trip_min) trip_min = trip;
      last_count_cycle = -1;
    end
  end

  // status: a decision's fullness and index reach the ring's status register
  realtime status_changed = -1;
  logic [28:0] status_value;
  real status_ring_max = 0;

  always @(posedge clk) begin
    if (rst_n && {dut.u_rate.status_index, dut.u_rate.status_fullness} !== status_value) begin
      status_value = {dut.u_rate.status_index, dut.u_rate.status_fullness};
      status_changed = $realtime;
    end
  end

  always @(posedge ring_clk) begin
    if (status_changed >= 0 && dut.u_config_ring.status[28:0] === status_value) begin
      if (($realtime - status_changed) / (2.0 * RING_HALF_NS) > status_ring_max)
        status_ring_max = ($realtime - status_changed) / (2.0 * RING_HALF_NS);
      status_changed = -1;
    end
  end

  // ring access
  task automatic ring_cycle();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic ring_load(input logic [453:0] image);
    for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++) begin
      ring_shift <= 1'b1;
      ring_si <= bit_index < STATUS_BITS ? 1'b0 : image[bit_index - STATUS_BITS];
      ring_cycle();
    end
    ring_shift <= 1'b0;
    ring_update <= 1'b1;
    ring_cycle();
    ring_update <= 1'b0;
  endtask

  task automatic ring_status(output logic [31:0] status);
    ring_capture <= 1'b1;
    ring_cycle();
    ring_capture <= 1'b0;
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      status[bit_index] = ring_so;
      ring_shift <= 1'b1;
      ring_cycle();
    end
    ring_shift <= 1'b0;
  endtask

  task automatic ring_wait_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      ring_status(status);
      tries++;
    end while (status[30] && tries < 50);
    if (status[30])
      fail("configuration still pending");
  endtask

`ifdef LANE_REPLAY
  // scale mismatches found by the stand-in lanes
  function automatic int lane_errors();
    return dut.lane[0].u_lane.errors + dut.lane[1].u_lane.errors + dut.lane[2].u_lane.errors
         + dut.lane[3].u_lane.errors + dut.lane[4].u_lane.errors + dut.lane[5].u_lane.errors
         + dut.lane[6].u_lane.errors + dut.lane[7].u_lane.errors;
  endfunction
`endif

  // run
  initial begin
    logic [31:0] status;
    longint start;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "build/top_rtl/dump/workload";
    void'($value$plusargs("gaps=%d", gaps_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_case();
    read_dump();
    $display("case %s: %0d beats, %0d words, %0d transfers, gaps %0d%%, ready %0d%%", case_dir,
             beats.size(), expected.size(), bus_order.size(), gaps_percent, ready_percent);

    repeat (4) ring_cycle();
    ring_rst_n <= 1'b1;
    ring_cycle();
    if (images.size() > 0)
      ring_load(images[0]);
    #0.2 rst_n = 1'b1;
    ring_wait_idle();

    send_beats();
    start = cycle;
    while (words_out < expected.size() && cycle - start < CYCLE_LIMIT)
      @(posedge clk);
    if (words_out < expected.size())
      fail($sformatf("only %0d of %0d words after the last beat", words_out, expected.size()));
    repeat (40) ring_cycle();

    ring_status(status);
    checks++;
    if (status[23:0] != last_fullness[23:0] || status[28:24] != last_index[4:0] || status[29] || status[31])
      fail($sformatf("status F %0h index %0d framing %0d refused %0d, expected F %0h index %0d",
                     status[23:0], status[28:24], status[29], status[31], last_fullness, last_index));
    for (int k = 0; k < LANES; k++)
      if (lane_order[k].size() != 0)
        fail($sformatf("%0d rows of the model never reached lane %0d", lane_order[k].size(), k));
`ifdef LANE_REPLAY
    errors += lane_errors();
`endif

    $display("slices in %0d, with rows %0d, out %0d", slices_in, slices_rows, slices_out);
    $display("FIGURE first_row_latency_cycles %0d to %0d", first_row_latency_min, first_row_latency_max);
    $display("FIGURE scale_trip_cycles %0d to %0d", trip_min, trip_max);
    $display("FIGURE header_latency_cycles %0d", header_latency_max);
    $display("FIGURE count_to_header_cycles %0d", count_header_min);
    $display("FIGURE status_ring_cycles %0.1f", status_ring_max);
    if (errors == 0)
      $display("PASS %0d checks", checks);
    else
      $display("FAIL %0d errors in %0d checks", errors, checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $fatal(1, "top unit test failed");
    $finish;
  end

  initial begin
    #(CYCLE_LIMIT * 4ns);
    $fatal(1, "time limit");
  end

endmodule
