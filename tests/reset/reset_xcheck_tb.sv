// Control outputs known after reset, from an all-X start, in both rate modes
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int LANES = 8;
  localparam int BEAT_CAPACITY = 1 << 15;
  localparam int CONFIG_BITS = 454;
  localparam int STATUS_BITS = 32;
  localparam int SLICE_BEATS = 297;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 20000;
  localparam int STATUS_READ_LIMIT = 100;
  real period_ns = 0.889;
  localparam real RING_PHASE_NS = 3.2173;
  localparam real RING_HALF_NS = 5.0;

  // Two synchronizer edges, the reset tree register, the lane reset
  // register at the top, the lane's own input register, then the lane's
  // registers: the sixth rising edge of clk is the first at which rst_n has
  // reached every register.
  localparam int RESET_ACTED_EDGE = 6;

  // ports, every input known from time zero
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

  // lane controls
  logic [LANES-1:0] row_room;
  logic [LANES-1:0] word_valid;
  logic [LANES-1:0] word_last;
  logic [LANES-1:0] count_valid;
  logic [LANES-1:0] held_estimate;

  for (genvar k = 0; k < LANES; k++) begin : probe
    assign row_room[k] = dut.lane[k].u_lane.row_room;
    assign word_valid[k] = dut.lane[k].u_lane.word_valid;
    assign word_last[k] = dut.lane[k].u_lane.word_last;
    assign count_valid[k] = dut.lane[k].u_lane.count_valid;
    assign held_estimate[k] = dut.lane[k].u_lane.held_estimate;
  end

  wire scale_valid = dut.scale_valid;
  wire scale_estimate = dut.scale_estimate;

  // case files
  string case_dir = "tests/cases/quality/";
  logic [67:0] beat_words [BEAT_CAPACITY];
  logic [459:0] ring_images [8];
  int beat_count = 0;

  // run state
  string phase = "power-up reset";
  int check_from = RESET_ACTED_EDGE;
  bit skip_ring_reset = 0;
  longint edges = 0;
  longint cycle = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  int beat_next = 0;
  int beat_stop = 0;
  int slices_out = 0;
  int scale_broadcasts = 0;
  int core_checks = 0;
  int ring_checks = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL reset_xcheck (%s) at cycle %0d: %s", phase, cycle, message);
    $fatal(1, "reset_xcheck_tb stopped");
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

  always @(posedge clk) begin
    edges++;
    if (edges == check_from)
      core_checking <= 1'b1;
  end

  // core side, sampled at the falling edge
  always @(negedge clk) begin : core_side
    cycle++;
    if (core_checking) begin
      core_checks++;
      if ($isunknown({in_ready, out_valid, out_last}))
        fail($sformatf("in_ready %b, out_valid %b, out_last %b", in_ready, out_valid, out_last));
      if ($isunknown({row_room, word_valid, word_last, count_valid, scale_valid}))
        fail($sformatf("row_room %b, word_valid %b, word_last %b, count_valid %b, scale_valid %b",
                       row_room, word_valid, word_last, count_valid, scale_valid));
`ifdef SLICE_NUMBER
      // revision B1's slice counter, and the field of each header word 1
      if ($isunknown(dut.u_merger.slice_number))
        fail($sformatf("slice number %b", dut.u_merger.slice_number));
      if (out_valid === 1'b1 && $isunknown(out_data[39:36]))
        fail($sformatf("out_data[39:36] %b", out_data[39:36]));
`endif
    end
    if (scale_valid === 1'b1)
      scale_broadcasts++;

    if (beat_next < beat_stop) begin
      in_valid = 1'b1;
      in_last = beat_words[beat_next][64];
      in_data = beat_words[beat_next][63:0];
    end else begin
      in_valid = 1'b0;
      in_last = 1'b0;
      in_data = '0;
    end
    if (in_valid && in_ready === 1'b1)
      beat_next++;
    if (out_valid === 1'b1 && out_last === 1'b1)
      slices_out++;
  end

  // ring side
  always @(negedge ring_clk) begin : ring_side
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_so))
        fail($sformatf("ring_so %b", ring_so));
    end
  end

  realtime ring_time = -1.0;

  task automatic ring_wait();
    @(negedge ring_clk);
    ring_time = $realtime;
  endtask

  // A ring sequence that starts from the core side waits for a falling
  // ring edge first. Started while ring_clk is high, its first bit would
  // be replaced before any rising edge took it.
  task automatic ring_align();
    if ($realtime != ring_time)
      ring_wait();
  endtask

  task automatic shift_image(input int index);
    ring_align();
    for (int n = 0; n < CONFIG_BITS; n++) begin
      ring_shift = 1'b1;
      ring_si = ring_images[index][n];
      ring_wait();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    ring_wait();
    ring_update = 1'b0;
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    ring_align();
    ring_capture = 1'b1;
    ring_wait();
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int n = 0; n < STATUS_BITS; n++) begin
      status[n] = ring_so;
      if (n < STATUS_BITS - 1)
        ring_wait();
    end
    ring_shift = 1'b0;
    ring_wait();
    if ($isunknown(status))
      fail($sformatf("status read %b", status));
  endtask

  task automatic wait_not_pending();
    logic [STATUS_BITS-1:0] status;
    for (int reads = 0; reads < STATUS_READ_LIMIT; reads++) begin
      read_status(status);
      if (!status[30])
        return;
    end
    fail($sformatf("update still pending after %0d status reads", STATUS_READ_LIMIT));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_broadcast(input int count);
    longint start = cycle;
    while (scale_broadcasts < count) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT)
        fail($sformatf("no scale broadcast within %0d cycles", WAIT_LIMIT));
    end
  endtask

  task automatic send_slices(input int first, input int slices, input int beats);
    longint start = cycle;
    beat_next = first * SLICE_BEATS;
    beat_stop = beat_next + slices * SLICE_BEATS + beats;
    if (beat_stop > beat_count)
      fail($sformatf("%sbeats.hex holds %0d beats, %0d needed", case_dir, beat_count, beat_stop));
    while (beat_next < beat_stop) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT * (slices + 1))
        fail($sformatf("beat %0d not taken", beat_next));
    end
  endtask

  task automatic wait_slices(input int count);
    longint start = cycle;
    while (slices_out < count) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT)
        fail($sformatf("%0d of %0d slices out after %0d cycles", slices_out, count, WAIT_LIMIT));
    end
  endtask

  // The lanes load the broadcast at the edge after it.
  task automatic expect_mode(input logic estimate, input string mode);
    repeat (2)
      @(negedge clk);
    if (scale_estimate !== estimate || held_estimate !== {LANES{estimate}})
      fail($sformatf("%s mode not in force: broadcast %b, lanes %b", mode, scale_estimate, held_estimate));
  endtask

  // The design's own assertions read X until the reset reaches them, so they
  // are held off until then.
  initial begin : assertions
    $assertoff(0, dut);
    repeat (RESET_ACTED_EDGE + 2)
      @(negedge clk);
    $asserton(0, dut);
  end

  initial begin : script
    logic [STATUS_BITS-1:0] status;
    void'($value$plusargs("check_from=%d", check_from));
    skip_ring_reset = $test$plusargs("skip_ring_reset");

    for (int i = 0; i < BEAT_CAPACITY; i++)
      beat_words[i] = 68'h8_0000_0000_0000_0000;
    foreach (ring_images[i])
      ring_images[i] = {1'b1, 459'd0};
    $readmemh({case_dir, "beats.hex"}, beat_words);
    $readmemh({case_dir, "ring.hex"}, ring_images);
    while (beat_count < BEAT_CAPACITY && beat_words[beat_count][67:65] === 3'b000)
      beat_count++;
    if (beat_count < 6 * SLICE_BEATS || beat_count == BEAT_CAPACITY)
      fail($sformatf("%sbeats.hex unreadable (%0d beats)", case_dir, beat_count));
    if (ring_images[0][459:454] !== 6'd0 || $isunknown(ring_images[0]) || ring_images[0][0] !== 1'b1)
      fail($sformatf("%sring.hex image 0 is not a constant-quality image", case_dir));

    // Both resets from time zero, the ring's for four ring cycles. The ring
    // side is checked from the falling edge after the first ring edge.
    if (skip_ring_reset)
      ring_rst_n = 1'b1;
    ring_wait();
    ring_checking = 1'b1;
    repeat (3)
      ring_wait();
    ring_rst_n = 1'b1;
`ifdef RING_STATUS_KEPT
    // A ring reset keeps the status, so its value after power-on comes
    // from the core's reset alone. It is read in the first ring cycle.
    phase = "status after power-on";
    read_status(status);
`endif

    // constant bitrate, from the ring defaults
    @(negedge clk);
    rst_n = 1'b1;
    phase = "constant bitrate";
    wait_broadcast(1);
    expect_mode(1'b1, "constant-bitrate");
    send_slices(0, 2, 0);
    wait_slices(2);

    // Constant quality reaches the lanes two slices after the update. Then
    // a second core reset hits with the estimators' clock gate closed by the
    // mode and a slice half staged.
    phase = "constant quality";
    shift_image(0);
    wait_not_pending();
    send_slices(2, 3, 0);
    wait_slices(5);
    expect_mode(1'b0, "constant-quality");
    send_slices(5, 0, 150);
    phase = "second core reset";
    core_reset();
    wait_broadcast(scale_broadcasts + 1);
    expect_mode(1'b0, "reloaded constant-quality");
    send_slices(0, 1, 0);
    wait_slices(6);
    read_status(status);

    $display("reset_xcheck_tb: %0d core cycles and %0d ring cycles checked from clk edge %0d, %0d slices out",
             core_checks, ring_checks, check_from, slices_out);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
