// Scale round trip of every slice of the workload run, measured inside the hierarchy
module round_trip_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int LANES = 8;
  localparam int BEAT_CAPACITY = 1 << 15;
  localparam int WORD_CAPACITY = 1 << 15;
  localparam int CONFIG_BITS = 454;
  localparam int SLICE_CAPACITY = 256;
  localparam int TRIP_TIMEOUT = 200;
  localparam longint CYCLE_LIMIT = 200000;
  real period_ns = 0.889;
  localparam real RING_PHASE_NS = 3.2173;
  localparam real RING_HALF_NS = 5.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic out_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic [37:0] scan_out;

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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (38'd0),
    .scan_out     (scan_out)
  );

  // lane probes
  logic [LANES-1:0] final_code;
  logic [LANES-1:0] count_valid;
  logic [LANES-1:0] held_valid;
  logic [LANES-1:0] held_tag;

  for (genvar k = 0; k < LANES; k++) begin : probe
    assign final_code[k] = dut.lane[k].u_lane.count_event;
    assign count_valid[k] = dut.lane[k].u_lane.count_valid;
    assign held_valid[k] = dut.lane[k].u_lane.held_valid;
    assign held_tag[k] = dut.lane[k].u_lane.held_tag;
  end

  // case files
  string case_dir = "tests/cases/workload/";
  logic [67:0] beat_words [BEAT_CAPACITY];
  logic [67:0] expect_words [WORD_CAPACITY];
  logic [459:0] ring_images [8];
  int beat_count = 0;
  int expect_count = 0;
  int limit = 10;
  int segment_slice = 1;

  // run state
  longint cycle = 0;
  int beats_taken = 0;
  int slices_sent = 0;
  int words_taken = 0;
  int slices_out = 0;
  bit sending = 0;

  // trips
  int lane_counts [LANES];
  int trips_done = 0;
  bit trip_pending = 0;
  int trip_slice = 0;
  longint trip_start = 0;
  int trip_lane = 0;
  int segment_lane = 0;
  int trip_largest = -1;
  int trip_smallest = 1 << 30;
  int trip_cycles [SLICE_CAPACITY];
  longint segment_cycle [9];

  function automatic void fail(input string message);
    $display("BENCH FAIL round_trip at cycle %0d: %s", cycle, message);
    $fatal(1, "round_trip_tb stopped");
  endfunction

  // clocks
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Everything is driven and sampled at the falling edge, so cycle c is the
  // clock period that the c-th falling edge lies in.
  always @(negedge clk) begin : port_cycle
    cycle++;
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");

    // input stream, a beat taken at the next rising edge
    if (sending && beats_taken < beat_count) begin
      in_valid = 1'b1;
      in_last = beat_words[beats_taken][64];
      in_data = beat_words[beats_taken][63:0];
    end else begin
      in_valid = 1'b0;
    end
    if (in_valid && in_ready === 1'b1) begin
      if (in_last)
        slices_sent++;
      beats_taken++;
    end

    // output stream
    if (out_valid === 1'b1) begin
      if (words_taken >= expect_count)
        fail($sformatf("word %h_%h after the last expected word", out_last, out_data));
      if ({out_last, out_data} !== expect_words[words_taken][64:0])
        fail($sformatf("word %0d expected %h, got %h_%h", words_taken,
                       expect_words[words_taken][64:0], out_last, out_data));
      words_taken++;
      if (out_last)
        slices_out++;
    end

    track_trip();
  end

  // The code with c_last that the coder hands to the packer in an advancing
  // cycle is the slice's final code (count_event), one cycle ahead of the
  // lane's count_valid.
  task automatic track_trip();
    int reported;
    int trip;
    for (int k = 0; k < LANES; k++)
      if (final_code[k] === 1'b1)
        lane_counts[k]++;

    if (trip_pending) begin
      if (trip_slice == segment_slice) begin
        if (segment_cycle[1] < 0 && count_valid[segment_lane])
          segment_cycle[1] = cycle;
        if (segment_cycle[2] < 0 && dut.u_rate.start)
          segment_cycle[2] = cycle;
        if (segment_cycle[3] < 0 && dut.u_rate.words_valid)
          segment_cycle[3] = cycle;
        if (segment_cycle[4] < 0 && dut.u_rate.net_valid)
          segment_cycle[4] = cycle;
        if (segment_cycle[5] < 0 && dut.u_rate.full_valid)
          segment_cycle[5] = cycle;
        if (segment_cycle[6] < 0 && dut.u_rate.decide_valid)
          segment_cycle[6] = cycle;
        if (segment_cycle[7] < 0 && dut.u_rate.scale_valid)
          segment_cycle[7] = cycle;
      end

      // slice n + 1 has tag (n + 1) mod 2
      if (&held_valid && held_tag === {LANES{1'(trip_slice + 1)}}) begin
        trip = int'(cycle - trip_start);
        if (trip_slice < SLICE_CAPACITY)
          trip_cycles[trip_slice] = trip;
        if (trip > trip_largest)
          trip_largest = trip;
        if (trip < trip_smallest)
          trip_smallest = trip;
        if (trip_slice == segment_slice)
          segment_cycle[8] = cycle;
        trips_done++;
        trip_pending = 1'b0;
        if (trip > limit)
          fail($sformatf("scale of slice %0d in force %0d cycles after the final code of slice %0d (lane %0d), over %0d",
                         trip_slice + 1, trip, trip_slice, trip_lane, limit));
      end else if (cycle - trip_start > TRIP_TIMEOUT) begin
        fail($sformatf("scale of slice %0d not in force in every lane %0d cycles after the final code of slice %0d",
                       trip_slice + 1, TRIP_TIMEOUT, trip_slice));
      end
    end

    // A trip starts in the cycle of the last lane's final code.
    reported = lane_counts[0];
    foreach (lane_counts[k])
      if (lane_counts[k] < reported)
        reported = lane_counts[k];
    if (reported > trips_done + trip_pending) begin
      if (trip_pending)
        fail($sformatf("slice %0d reported before the scale of slice %0d was in force", reported - 1, trip_slice + 1));
      trip_pending = 1'b1;
      trip_slice = reported - 1;
      trip_start = cycle;
      for (int k = 0; k < LANES; k++)
        if (final_code[k] === 1'b1)
          trip_lane = k;
      if (trip_slice == segment_slice) begin
        foreach (segment_cycle[i])
          segment_cycle[i] = -1;
        segment_cycle[0] = cycle;
        segment_lane = trip_lane;
      end
    end
  endtask

  // ring
  task automatic ring_wait();
    @(negedge ring_clk);
  endtask

  task automatic load_cases();
    for (int i = 0; i < BEAT_CAPACITY; i++)
      beat_words[i] = 68'h8_0000_0000_0000_0000;
    for (int i = 0; i < WORD_CAPACITY; i++)
      expect_words[i] = 68'h8_0000_0000_0000_0000;
    ring_images[0] = {1'b1, 459'd0};
    $readmemh({case_dir, "beats.hex"}, beat_words);
    $readmemh({case_dir, "expect.hex"}, expect_words);
    $readmemh({case_dir, "ring.hex"}, ring_images);
    while (beat_count < BEAT_CAPACITY && beat_words[beat_count][67:65] === 3'b000)
      beat_count++;
    while (expect_count < WORD_CAPACITY && expect_words[expect_count][67:65] === 3'b000)
      expect_count++;
    if (beat_count == 0 || beat_count == BEAT_CAPACITY || beat_count % 297 != 0)
      fail($sformatf("%sbeats.hex unreadable (%0d beats)", case_dir, beat_count));
    if (expect_count == 0 || expect_count == WORD_CAPACITY)
      fail($sformatf("%sexpect.hex unreadable", case_dir));
    if (ring_images[0][459:454] !== 6'd0 || $isunknown(ring_images[0]))
      fail($sformatf("%sring.hex image 0 unreadable", case_dir));
  endtask

  task automatic report();
    string steps [9] = '{
      "final code leaves the coder", "lane count valid", "reports captured at the centre",
      "word sums of four lanes", "net count registered", "fullness accumulated",
      "next index registered", "scale broadcast", "scale in force in every lane"};
    $display("round_trip_tb: %0d slices, %0d words checked, %0d trips of %0d to %0d cycles",
             slices_sent, words_taken, trips_done, trip_smallest, trip_largest);
    $display("round_trip_tb: slice %0d, last lane %0d, cycles from its final code:", segment_slice, segment_lane);
    foreach (steps[i]) begin
      if (segment_cycle[i] < 0)
        fail($sformatf("step '%s' not seen for slice %0d", steps[i], segment_slice));
      $display("SEGMENT %0d %s", segment_cycle[i] - segment_cycle[0], steps[i]);
    end
    $display("FIGURE scale_round_trip_cycles %0d", trip_largest);
  endtask

  // The design's assertions see X before the core reset has reached them,
  // so they are held off until it has.
  initial begin : assertions
    $assertoff(0, dut);
    repeat (8)
      @(negedge clk);
    $asserton(0, dut);
  end

  initial begin : script
    int slices;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("segment_slice=%d", segment_slice));
    foreach (segment_cycle[i])
      segment_cycle[i] = -1;
    load_cases();
    slices = beat_count / 297;
    if (segment_slice >= slices - 1)
      fail($sformatf("segment slice %0d, the run has %0d slices", segment_slice, slices));

    // ring reset, then the run's configuration while the core is in reset
    repeat (4)
      ring_wait();
    ring_rst_n = 1'b1;
    for (int n = 0; n < CONFIG_BITS; n++) begin
      ring_shift = 1'b1;
      ring_si = ring_images[0][n];
      ring_wait();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    ring_wait();
    ring_update = 1'b0;

    @(negedge clk);
    rst_n = 1'b1;
    sending = 1'b1;

    while (slices_out < slices || trip_pending)
      @(negedge clk);
    if (words_taken != expect_count)
      fail($sformatf("%0d of %0d words taken", words_taken, expect_count));
    if (trips_done < slices)
      fail($sformatf("%0d trips for %0d slices", trips_done, slices));
    report();
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
