// One transpose store as the lane uses it, for equivalence checks
module transpose_unit (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         transform_enable,
    input  wire         write_request,
    input  wire [127:0] row_in,
    input  wire [2:0]   read_column,
    input  wire         release_block,
    output wire [127:0] column_used,
    output wire         complete
);

    wire transform_clk;

    clock_gate u_transform_gate (
        .clk         (clk),
        .enable      (transform_enable || !reset_n),
        .test_enable (1'b0),
        .gated_clk   (transform_clk)
    );

    // A row is never written into a complete store (the store's own check
    // row_into_busy_store), and the column pass takes columns only while
    // the store is complete, so the unit shows them only then.
    wire [127:0] column_out;

    lane_transpose u_store (
        .clk           (clk),
        .transform_clk (transform_clk),
        .reset_n       (reset_n),
        .test_mode     (1'b0),
        .write         (write_request && !complete),
        .row_in        (row_in),
        .read_column   (read_column),
        .release_block (release_block),
        .column_out    (column_out),
        .complete      (complete)
    );

    assign column_used = complete ? column_out : 128'd0;

endmodule
