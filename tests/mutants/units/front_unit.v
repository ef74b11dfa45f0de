// Reconstruction, distributor and row bus as the lanes see them, for equivalence checks
module front_unit (
    input  wire          clk,
    input  wire          reset,
    input  wire [1:0]    buffer_full,
    output wire [1:0]    buffer_release,
    output wire [1:0]    read_here,
    output wire [7:0]    read_address,
    input  wire [127:0]  read_data0,
    input  wire [127:0]  read_data1,
    input  wire [7:0]    row_room,
    output wire [7:0]    row_valid,
    output wire [847:0]  row_taken
);
    wire        room_ok;
    wire        read_enable;
    wire        read_buffer;
    wire        green_valid;
    wire [2:0]  green_column;
    wire        green_odd;
    wire        green_first;
    wire        green_last;
    wire [47:0] site_green;
    wire [47:0] site_pixels;
    wire [47:0] green_pixels;

    recon u_recon (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .buffer_full (buffer_full), .buffer_release (buffer_release), .room_ok (room_ok),
        .read_enable (read_enable), .read_buffer (read_buffer), .read_address (read_address),
        .read_data0 (read_data0), .read_data1 (read_data1),
        .green_valid (green_valid), .green_column (green_column), .green_odd (green_odd),
        .green_first (green_first), .green_last (green_last),
        .site_green (site_green), .site_pixels (site_pixels), .green_pixels (green_pixels));

    // the top's read enables of the two staging SRAMs
    assign read_here[0] = read_enable && read_buffer == 1'b0;
    assign read_here[1] = read_enable && read_buffer == 1'b1;

    wire [7:0]   head_valid;
    wire [1:0]   head_plane;
    wire [103:0] head_data;

    distributor u_distributor (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .green_valid (green_valid), .green_column (green_column), .green_odd (green_odd),
        .green_first (green_first), .green_last (green_last),
        .site_green (site_green), .site_pixels (site_pixels), .green_pixels (green_pixels),
        .row_room (row_room), .room_ok (room_ok),
        .bus_valid (head_valid), .bus_plane (head_plane), .bus_data (head_data));

    wire [15:0]  row_plane;
    wire [831:0] row_data;

    row_bus u_row_bus (
        .clk (clk), .reset (reset),
        .head_valid (head_valid), .head_plane (head_plane), .head_data (head_data),
        .row_valid (row_valid), .row_plane_flat (row_plane), .row_data_flat (row_data));

    // A lane's input register loads plane and data only with its row_valid,
    // so the unit shows them only then.
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : lane_input
            assign row_taken[106 * k +: 106] = row_valid[k] ? {row_plane[2 * k +: 2], row_data[104 * k +: 104]} : 106'd0;
        end
    endgenerate
endmodule
