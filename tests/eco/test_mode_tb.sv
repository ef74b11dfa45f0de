// Release 1.1's SRAM clock check must stay silent while test_mode opens the gates
module test_mode_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic [37:0] scan_out;
    wire         in_ready;
    wire         out_valid;
    wire  [63:0] out_data;
    wire         out_last;
    wire         ring_so;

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
        .ring_rst_n   (rst_n),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_capture (1'b0),
        .ring_si      (1'b0),
        .ring_so      (ring_so),
        .test_mode    (test_mode),
        .scan_en      (1'b0),
        .scan_in      (38'd0),
        .scan_out     (scan_out)
    );

    always #0.4445 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    // SRAM clock edges while no SRAM is accessed
    integer idle_edges = 0;

    always @(posedge dut.stage[0].u_sram.u_macro.clk)
        if (test_mode)
            idle_edges = idle_edges + 1;

    // The check arms during the reset, and the gates then open on test_mode
    // alone, since no beat comes in and no SRAM is accessed.
    initial begin
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (50) @(negedge clk);
        test_mode = 1'b1;
        repeat (200) @(negedge clk);
        test_mode = 1'b0;
        repeat (50) @(negedge clk);
        if (idle_edges < 150) begin
            $display("TEST_MODE FAIL: %0d SRAM clock edges under test_mode, the gates did not open", idle_edges);
            $fatal(1);
        end
        $display("TEST_MODE PASS: %0d SRAM clock edges under test_mode without an access, no check fired", idle_edges);
        $finish;
    end

endmodule
