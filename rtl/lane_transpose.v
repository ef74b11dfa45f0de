// Transpose store of eight rows, written in turn and read back one column a cycle
module lane_transpose (
    input  wire         clk,
    input  wire         transform_clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         write,
    input  wire [127:0] row_in,
    input  wire [2:0]   read_column,
    input  wire         release_block,
    output wire [127:0] column_out,
    output reg          complete
);

    reg [2:0] write_row;

    always @(posedge transform_clk) begin
        if (!reset_n) begin
            write_row <= 3'd0;
            complete <= 1'b0;
        end else begin
            if (write)
                write_row <= write_row + 3'd1;
            if (write && write_row == 3'd7)
                complete <= 1'b1;
            else if (release_block)
                complete <= 1'b0;
        end
    end

    // Each row has its own clock gate, opened by its write, so the store
    // needs no hold multiplexer in front of its 1,024 flip-flops.
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_row
            wire        row_clk;
            reg [127:0] row;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write && write_row == g || !reset_n),
                .test_enable (test_mode),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                if (!reset_n)
                    row <= 128'd0;
                else
                    row <= row_in;
            end

            assign column_out[16*g +: 16] = row[16*read_column +: 16];
        end
    endgenerate

    // Checks are sampled on the falling edge, when the reset register
    // already holds the reset from the first rising edge.
    // checks start once a reset has been seen, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            checking <= 1'b1;

    always @(negedge clk)
        if (reset_n && checking)
            row_into_busy_store: assert (!(write && complete));

endmodule
