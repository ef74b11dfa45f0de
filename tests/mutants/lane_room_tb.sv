// Row room of one lane through two slices, against the lane's room rule
module lane_room_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam ESTIMATORS = 6;
  localparam GREEN_ROWS = 16;
  localparam ROW_PERIOD = 12;
  localparam CHROMA_OFFSET = 8;
  localparam SLICES = 2;
  localparam WATCHDOG_CYCLES = 20000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     row_valid = 1'b0;
  logic [1:0]               row_plane = 2'd0;
  logic [103:0]             row_data = 104'd0;
  wire                      row_room;
  logic                     scale_valid = 1'b0;
  logic                     scale_tag = 1'b0;
  logic                     scale_estimate = 1'b0;
  logic [11:0]              scale_value = 12'd0;
  logic [12*ESTIMATORS-1:0] scale_candidates = '0;
  wire                      word_valid;
  wire                      word_last;
  wire [63:0]               word_data;
  wire                      count_valid;
  wire [11:0]               count_bits;
  wire [12*ESTIMATORS-1:0]  count_estimates;
  wire [3:0]                scan_out;

  rawenc_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .row_valid        (row_valid),
    .row_plane        (row_plane),
    .row_data         (row_data),
    .row_room         (row_room),
    .scale_valid      (scale_valid),
    .scale_tag        (scale_tag),
    .scale_estimate   (scale_estimate),
    .scale_value      (scale_value),
    .scale_candidates (scale_candidates),
    .word_valid       (word_valid),
    .word_last        (word_last),
    .word_data        (word_data),
    .word_stall       (1'b0),
    .word_slot_free   (2'b11),
    .count_valid      (count_valid),
    .count_bits       (count_bits),
    .count_estimates  (count_estimates)
  );

  // clock
  real period_ns = 0.889;

  initial begin : core_clock
    int unsigned period_units;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_units = $rtoi(period_ns * 10000.0 + 0.5);
    forever begin
      #((period_units - period_units / 2) * 0.0001);
      clk = 1'b1;
      #((period_units / 2) * 0.0001);
      clk = 1'b0;
    end
  end

  int unsigned seed = 1;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Samples as the distributor sends them: green offset by 2048, chroma as
  // a 13-bit difference.
  function automatic logic [103:0] row_samples(bit chroma);
    logic [103:0] samples;
    for (int s = 0; s < 8; s++) begin
      logic [11:0] value = 12'($urandom(seed));
      seed = seed + 1;
      samples[13 * s +: 13] = chroma ? {value[11], value} : {!value[11], !value[11], value[10:0]};
    end
    return samples;
  endfunction

  // slice bookkeeping
  int counts = 0;
  int last_words = 0;
  int last_word_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && count_valid)
      counts <= counts + 1;
    if (rst_n && word_last) begin
      last_words <= last_words + 1;
      last_word_cycle <= cycle;
    end
  end

  // Rows are counted into the stores three edges after their transfer
  // (input register, store count, row_room register).
  localparam ROOM_DELAY = 3;

  bit must_be_full = 1'b0;

  always @(negedge clk)
    if (must_be_full && row_room)
      fail("row_room is high while the transpose stores hold rows of the slice");

  task automatic send_row(input logic [1:0] plane);
    row_valid <= 1'b1;
    row_plane <= plane;
    row_data <= row_samples(plane != 2'd0);
    @(posedge clk);
    row_valid <= 1'b0;
  endtask

  // Lane 0's rows of a slice: green row i in the first cycle of its
  // 12-cycle period, and R-G row i/2 after green column 7 for even i.
  task automatic send_slice();
    int first_cycle;
    first_cycle = cycle;
    for (int i = 0; i < GREEN_ROWS; i++) begin
      send_row(2'd0);
      if (i == GREEN_ROWS - 1)
        must_be_full = 1'b0;
      if (i == 0)
        fork
          begin
            repeat (ROOM_DELAY) @(posedge clk);
            must_be_full = 1'b1;
          end
        join_none
      repeat (CHROMA_OFFSET - 1) @(posedge clk);
      if (i % 2 == 0)
        send_row(2'd1);
      else
        @(posedge clk);
      repeat (ROW_PERIOD - CHROMA_OFFSET - 1) @(posedge clk);
    end
    $display("slice sent in %0d cycles", cycle - first_cycle);
  endtask

  task automatic send_scale(input bit tag, input bit estimate);
    scale_valid <= 1'b1;
    scale_tag <= tag;
    scale_estimate <= estimate;
    scale_value <= 12'd1024;
    for (int j = 0; j < ESTIMATORS; j++)
      scale_candidates[12 * j +: 12] <= 12'd512 + 12'(256 * j);
    @(posedge clk);
    scale_valid <= 1'b0;
  endtask

  task automatic wait_for_room(input int limit, input string where);
    int waited;
    waited = 0;
    while (!row_room && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!row_room)
      fail($sformatf("no row_room within %0d cycles %s", limit, where));
  endtask

  initial begin : stimulus
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait_for_room(8, "after the reset");

    for (int slice = 0; slice < SLICES; slice++) begin
      send_scale(slice[0], slice[0]);
      send_slice();
      wait (counts == slice + 1 && last_words == slice + 1);
      @(posedge clk);
      wait_for_room(8, "after the slice's last word");
    end

    repeat (20) @(posedge clk);
    if (counts != SLICES || last_words != SLICES)
      fail($sformatf("%0d counts and %0d last words for %0d slices", counts, last_words, SLICES));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog: the lane did not finish its slices");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
