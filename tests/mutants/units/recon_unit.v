// Reconstruction as the staging SRAMs and the distributor see it, for equivalence checks
module recon_unit (
    input  wire          clk,
    input  wire          reset,
    input  wire [1:0]    buffer_full,
    output wire [1:0]    buffer_release,
    input  wire          room_ok,
    output wire [1:0]    read_here,
    output wire [7:0]    read_address,
    input  wire [127:0]  read_data0,
    input  wire [127:0]  read_data1,
    output wire          green_valid,
    output wire [152:0]  green_taken
);
    wire        read_enable;
    wire        read_buffer;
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
    // The distributor takes the green outputs only with green_valid.
    assign green_taken = green_valid ? {green_column, green_odd, green_first, green_last, site_green, site_pixels, green_pixels} : 153'd0;
endmodule
