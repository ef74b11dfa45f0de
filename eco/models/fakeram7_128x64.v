// Release 1.1 model of fakeram7_128x64, which also checks its clock gate
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:127];

    // A write replaces the word. Read data appear one cycle after a read
    // and hold while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

    // The check reaches the top's own clk, rst_n and test_mode by the top
    // module's name, which works under any testbench and in netlists. The
    // bench's builds define SRAM_CLOCK_CHECK. A build of the model alone,
    // as for a pin check, has no top to reach and leaves the check out.
`ifdef SRAM_CLOCK_CHECK
    wire core_clk = rawenc.clk;
    wire core_rst_n = rawenc.rst_n;
    wire core_test_mode = rawenc.test_mode;

    // arming
    // Enables are only clean once the core reset has acted: the first clk
    // edge to sample rst_n low is edge 1, the synchronizer falls at edge 2,
    // the reset register rises at edge 3 and edge 4 resets the logic. So
    // checks start at edge 5 and stay on through later resets.
    localparam ARM_EDGES = 4;

    reg [2:0] reset_edges = 3'd0;

    always @(posedge core_clk)
        if ((reset_edges != 3'd0 || core_rst_n === 1'b0) && reset_edges < ARM_EDGES)
            reset_edges = reset_edges + 3'd1;

    // Each rising edge of clk is judged on ce_in and test_mode as sampled at
    // the falling edge before it, so the order of events at the edge itself
    // (RTL or cell models) cannot change the verdict.
    reg       ce_sample = 1'b0;
    reg       edge_checked = 1'b0;
    reg [7:0] macro_edges = 8'd0;
    reg [7:0] edges_at_fall = 8'd0;

    // access without an edge
    always @(negedge core_clk) begin
        if (edge_checked && ce_sample === 1'b1 && macro_edges == edges_at_fall)
            $error("%m: access without a macro clock edge (ce_in 1)");

        edges_at_fall = macro_edges;
        ce_sample = ce_in;
        edge_checked = reset_edges >= ARM_EDGES && core_test_mode === 1'b0;
        if (edge_checked && ce_in !== 1'b0 && ce_in !== 1'b1)
            $error("%m: ce_in %b at a checked clock edge", ce_in);
    end

    // edge without an access, or a second edge in the cycle
    always @(posedge clk) begin
        if (edge_checked && core_test_mode === 1'b0 && (ce_sample !== 1'b1 || macro_edges != edges_at_fall))
            $error("%m: macro clock edge without an access (ce_in %b)", ce_sample);
        if (clk === 1'b1)
            macro_edges = macro_edges + 8'd1;
    end
`endif

endmodule
