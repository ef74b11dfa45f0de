// Column pass of the 2-D DCT.
// Blocks leave the transpose stores in coding order (green block row 0,
// green block row 1, chroma), one column a cycle, and only once a
// coefficient slot is free. A store is released as soon as its last column
// has been read, so the green store can take the next block's rows within
// the 12 cycles between this lane's green rows.
module lane_colpass (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         green_complete,
    input  wire         chroma_complete,
    input  wire [127:0] green_column,
    input  wire [127:0] chroma_column,
    input  wire         slot_free,
    input  wire [1:0]   free_slot,
    output reg  [2:0]   read_column,
    output wire         start,
    output wire         start_chroma,
    output wire         release_green,
    output wire         release_chroma,
    output wire         active,
    output wire         write,
    output wire [1:0]   write_slot,
    output wire [2:0]   write_column,
    output wire         block_written,
    output wire [127:0] write_data
);

    reg       busy;
    reg       from_chroma;
    reg [1:0] slot;
    reg [1:0] next_block;

    wire source_complete = next_block == 2'd2 ? chroma_complete : green_complete;
    wire last_column = busy && read_column == 3'd7;

    assign start = !busy && slot_free && source_complete;
    assign start_chroma = next_block == 2'd2;
    assign release_green = last_column && !from_chroma;
    assign release_chroma = last_column && from_chroma;

    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            from_chroma <= 1'b0;
            slot <= 2'd0;
            next_block <= 2'd0;
            read_column <= 3'd0;
        end else if (start) begin
            busy <= 1'b1;
            from_chroma <= start_chroma;
            slot <= free_slot;
            next_block <= next_block == 2'd2 ? 2'd0 : next_block + 2'd1;
            read_column <= 3'd0;
        end else if (busy) begin
            busy <= !last_column;
            read_column <= read_column + 3'd1;
        end
    end

    // column write pipeline
    reg       valid_1;
    reg       valid_2;
    reg [1:0] slot_1;
    reg [1:0] slot_2;
    reg [2:0] column_1;
    reg [2:0] column_2;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            slot_1 <= 2'd0;
            slot_2 <= 2'd0;
            column_1 <= 3'd0;
            column_2 <= 3'd0;
        end else begin
            valid_1 <= busy;
            valid_2 <= valid_1;
            slot_1 <= slot;
            slot_2 <= slot_1;
            column_1 <= read_column;
            column_2 <= column_1;
        end
    end

    lane_dct8 #(
        .IN_WIDTH (16),
        .SHIFT    (9)
    ) u_dct (
        .clk          (clk),
        .reset_n      (reset_n),
        .samples      (from_chroma ? chroma_column : green_column),
        .coefficients (write_data)
    );

    assign active = busy | valid_1 | valid_2;
    assign write = valid_2;
    assign write_slot = slot_2;
    assign write_column = column_2;
    assign block_written = valid_2 && column_2 == 3'd7;

endmodule
