// Row pass of the 2-D DCT, one row a cycle as it arrives
module lane_rowpass (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         row_valid,
    input  wire [1:0]   row_plane,
    input  wire [103:0] row_data,
    output wire         active,
    output wire         write_green,
    output wire         write_chroma,
    output wire [127:0] row_out
);

    reg       valid_1;
    reg       valid_2;
    reg       chroma_1;
    reg       chroma_2;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            chroma_1 <= 1'b0;
            chroma_2 <= 1'b0;
        end else begin
            valid_1 <= row_valid;
            valid_2 <= valid_1;
            chroma_1 <= row_plane != 2'd0;
            chroma_2 <= chroma_1;
        end
    end

    lane_dct8 #(
        .IN_WIDTH (13),
        .SHIFT    (6)
    ) u_dct (
        .clk          (clk),
        .reset_n      (reset_n),
        .samples      (row_data),
        .coefficients (row_out)
    );

    assign active = valid_1 | valid_2;
    assign write_green = valid_2 & !chroma_2;
    assign write_chroma = valid_2 & chroma_2;

endmodule
