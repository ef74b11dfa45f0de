// Power-on with a short ring reset: what the ring shows and what the first reload takes
module power_on_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int CHAIN_BITS = 486;
  localparam int STATUS_BITS = 32;
  localparam int STATUS_READ_LIMIT = 100;
  localparam real RING_HALF_NS = 5.0;

  // defaults with constant quality at index 8
  localparam logic [383:0] DEFAULT_TABLE = {
    12'd19, 12'd22, 12'd26, 12'd32, 12'd38, 12'd45, 12'd53, 12'd64,
    12'd76, 12'd90, 12'd107, 12'd128, 12'd152, 12'd181, 12'd215, 12'd256,
    12'd304, 12'd362, 12'd430, 12'd512, 12'd608, 12'd724, 12'd861, 12'd1024,
    12'd1217, 12'd1448, 12'd1722, 12'd2048, 12'd2435, 12'd2896, 12'd3444, 12'd4095
  };
  localparam logic [453:0] IMAGE = {DEFAULT_TABLE, 24'd262144, 24'd65536, 16'd16000, 5'd8, 1'b1};

  real period_ns = 0.889;
  real ring_phase_ns = 1.5;
  int ring_edges = 1;
  int seed = 0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_ready;
  logic out_valid;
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
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (64'd0),
    .in_last      (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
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

  // clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Ring inputs change at the falling edge, as the SoC's ring master does.
  task automatic ring_wait();
    @(negedge ring_clk);
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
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
  endtask

  task automatic shift_configuration();
    for (int n = 0; n < CHAIN_BITS; n++) begin
      ring_shift = 1'b1;
      ring_si = n < STATUS_BITS ? 1'b0 : IMAGE[n - STATUS_BITS];
      ring_wait();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;
    ring_wait();
    ring_update = 1'b0;
  endtask

  // The design's own assertions see power-up state while rst_n is low.
  initial $assertoff(0, dut);

  initial begin : script
    logic [STATUS_BITS-1:0] first_status;
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] after_update;
    int reads;

    void'($value$plusargs("ring_edges=%d", ring_edges));
    void'($value$plusargs("seed=%d", seed));

    // steps 1 and 2: both resets low, ring_rst_n released after ring_edges
    // rising edges of ring_clk
    repeat (ring_edges)
      ring_wait();
    ring_rst_n = 1'b1;
    read_status(first_status);

    // step 3: the pending bit, read once the first read has ended, then the
    // update
    read_status(status);
    shift_configuration();
    read_status(after_update);

    // step 4: release the core reset and wait for the reload
    @(negedge clk);
    rst_n = 1'b1;
    for (reads = 0; reads < STATUS_READ_LIMIT; reads++) begin
      logic [STATUS_BITS-1:0] polled;
      read_status(polled);
      if (polled[30] === 1'b0)
        break;
    end
    $asserton(0, dut);

    $display("POWER_ON seed %0d ring_edges %0d ring_phase_ns %0.3f first_status %b pending %b refused %b after_update_refused %b reads %0d taken_mode %b taken_index %0d",
             seed, ring_edges, ring_phase_ns, first_status, status[30], status[31], after_update[31], reads,
             dut.u_config_core.shadow[0], dut.u_config_core.shadow[5:1]);
    $finish(0);
  end

endmodule
