// Row bus east along the band, one register stage at each tile column.
// Column c serves lane c (north row) and lane c + 4 (south row). The
// distributor's output register is the stage of column 0.
module row_bus (
    input  wire          clk,
    input  wire          reset,

    input  wire [7:0]    head_valid,
    input  wire [1:0]    head_plane,
    input  wire [103:0]  head_data,

    output wire [7:0]    row_valid,
    output wire [15:0]   row_plane_flat,
    output wire [831:0]  row_data_flat
);

    localparam COLUMNS = 4;

    wire [7:0]   stage_valid [0:COLUMNS - 1];
    wire [1:0]   stage_plane [0:COLUMNS - 1];
    wire [103:0] stage_data [0:COLUMNS - 1];

    assign stage_valid[0] = head_valid;
    assign stage_plane[0] = head_plane;
    assign stage_data[0] = head_data;

    genvar column;

    generate
        for (column = 1; column < COLUMNS; column = column + 1) begin : stage
            reg [7:0]   valid;
            reg [1:0]   plane;
            reg [103:0] data;

            // Each stage carries the valids of its own column and those east
            // of it.
            always @(posedge clk) begin
                if (reset)
                    valid <= 8'd0;
                else
                    valid <= stage_valid[column - 1] & {2{4'b1111 << column}};
                plane <= stage_plane[column - 1];
                data <= stage_data[column - 1];
            end

            assign stage_valid[column] = valid;
            assign stage_plane[column] = plane;
            assign stage_data[column] = data;
        end

        for (column = 0; column < COLUMNS; column = column + 1) begin : tap
            assign row_valid[column] = stage_valid[column][column];
            assign row_valid[column + 4] = stage_valid[column][column + 4];
            assign row_plane_flat[2 * column +: 2] = stage_plane[column];
            assign row_plane_flat[2 * (column + 4) +: 2] = stage_plane[column];
            assign row_data_flat[104 * column +: 104] = stage_data[column];
            assign row_data_flat[104 * (column + 4) +: 104] = stage_data[column];
        end
    endgenerate

endmodule
