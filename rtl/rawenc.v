// RAW encoder top level
module rawenc (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [63:0]  in_data,
    input  wire         in_last,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data,
    output wire         out_last,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_shift,
    input  wire         ring_update,
    input  wire         ring_capture,
    input  wire         ring_si,
    output wire         ring_so,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [37:0]  scan_in,
    output wire [37:0]  scan_out
);

    localparam ESTIMATORS = 6;
    localparam LANES = 8;

    // core reset
    wire core_reset;
    wire port_enable;
    wire lane_rst_n;

    reset_sync u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .core_reset  (core_reset),
        .port_enable (port_enable),
        .lane_rst_n  (lane_rst_n)
    );

    // staging
    wire        write_enable;
    wire        write_buffer;
    wire [7:0]  write_address;
    wire [95:0] write_pixels;
    wire [1:0]  buffer_full;
    wire [1:0]  buffer_release;
    wire        framing_error;

    stage_writer u_writer (
        .clk            (clk),
        .reset          (core_reset),
        .port_enable    (port_enable),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_last        (in_last),
        .write_enable   (write_enable),
        .write_buffer   (write_buffer),
        .write_address  (write_address),
        .write_pixels   (write_pixels),
        .buffer_full    (buffer_full),
        .buffer_release (buffer_release),
        .framing_error  (framing_error)
    );

    wire         read_enable;
    wire         read_buffer;
    wire [7:0]   read_address;
    wire [127:0] stage_data [0:1];
    wire [127:0] write_word;

    genvar field;

    generate
        for (field = 0; field < 8; field = field + 1) begin : word_field
            assign write_word[16 * field +: 16] = {4'd0, write_pixels[12 * field +: 12]};
        end
    endgenerate

    // checks start at the first reset, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (core_reset)
            checking <= 1'b1;

    genvar buffer;

    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : stage
            wire write_here = write_enable && write_buffer == buffer;
            wire read_here = read_enable && read_buffer == buffer;

            sram_stage u_sram (
                .rd_out  (stage_data[buffer]),
                .addr_in (write_here ? write_address : read_address),
                .we_in   (write_here),
                .wd_in   (write_word),
                .clk     (clk),
                .ce_in   (write_here || read_here)
            );

            always @(posedge clk)
                if (checking)
                    staging_buffer_written_and_read_together: assert (!(!core_reset && write_here && read_here));
        end
    endgenerate

    // reconstruction and distribution
    wire        room_ok;
    wire        green_valid;
    wire [2:0]  green_column;
    wire        green_odd;
    wire        green_first;
    wire        green_last;
    wire [47:0] site_green;
    wire [47:0] site_pixels;
    wire [47:0] green_pixels;

    recon u_recon (
        .clk            (clk),
        .reset          (core_reset),
        .test_mode      (test_mode),
        .buffer_full    (buffer_full),
        .buffer_release (buffer_release),
        .room_ok        (room_ok),
        .read_enable    (read_enable),
        .read_buffer    (read_buffer),
        .read_address   (read_address),
        .read_data0     (stage_data[0]),
        .read_data1     (stage_data[1]),
        .green_valid    (green_valid),
        .green_column   (green_column),
        .green_odd      (green_odd),
        .green_first    (green_first),
        .green_last     (green_last),
        .site_green     (site_green),
        .site_pixels    (site_pixels),
        .green_pixels   (green_pixels)
    );

    wire [7:0]   row_room;
    wire [7:0]   head_valid;
    wire [1:0]   head_plane;
    wire [103:0] head_data;

    distributor u_distributor (
        .clk          (clk),
        .reset        (core_reset),
        .test_mode    (test_mode),
        .green_valid  (green_valid),
        .green_column (green_column),
        .green_odd    (green_odd),
        .green_first  (green_first),
        .green_last   (green_last),
        .site_green   (site_green),
        .site_pixels  (site_pixels),
        .green_pixels (green_pixels),
        .row_room     (row_room),
        .room_ok      (room_ok),
        .bus_valid    (head_valid),
        .bus_plane    (head_plane),
        .bus_data     (head_data)
    );

    wire [7:0]   row_valid;
    wire [15:0]  row_plane;
    wire [831:0] row_data;

    row_bus u_row_bus (
        .clk            (clk),
        .reset          (core_reset),
        .head_valid     (head_valid),
        .head_plane     (head_plane),
        .head_data      (head_data),
        .row_valid      (row_valid),
        .row_plane_flat (row_plane),
        .row_data_flat  (row_data)
    );

    // rate controller and configuration
    wire                          scale_valid;
    wire                          scale_tag;
    wire                          scale_estimate;
    wire [11:0]                   scale_value;
    wire [12*ESTIMATORS-1:0]      scale_candidates;
    wire [7:0]                    count_valid;
    wire [95:0]                   count_bits;
    wire [96*ESTIMATORS-1:0]      count_estimates;
    wire [1:0]                    header_valid;
    wire [9:0]                    header_index;
    wire [23:0]                   header_value;
    wire [47:0]                   header_fullness;
    wire [1:0]                    header_release;
    wire [23:0]                   status_fullness;
    wire [4:0]                    status_index;

    wire         shadow_new;
    wire         config_apply;
    wire         config_mode;
    wire [4:0]   config_index;
    wire [15:0]  config_drain;
    wire [23:0]  config_low;
    wire [23:0]  config_high;
    wire [383:0] config_table;

    rate_control #(
        .ESTIMATORS (ESTIMATORS)
    ) u_rate (
        .clk                  (clk),
        .reset                (core_reset),
        .test_mode            (test_mode),
        .count_valid          (count_valid),
        .count_bits_flat      (count_bits),
        .count_estimates_flat (count_estimates),
        .shadow_new           (shadow_new),
        .config_apply         (config_apply),
        .config_mode          (config_mode),
        .config_index         (config_index),
        .config_drain         (config_drain),
        .config_low           (config_low),
        .config_high          (config_high),
        .config_table         (config_table),
        .scale_valid          (scale_valid),
        .scale_tag            (scale_tag),
        .scale_estimate       (scale_estimate),
        .scale_value          (scale_value),
        .scale_candidates     (scale_candidates),
        .header_valid         (header_valid),
        .header_index_flat    (header_index),
        .header_value_flat    (header_value),
        .header_fullness_flat (header_fullness),
        .header_release       (header_release),
        .status_fullness      (status_fullness),
        .status_index         (status_index)
    );

    wire         config_request;
    wire [453:0] ring_config;
    wire         config_ack;
    wire         reload_request;
    wire         status_request;
    wire [29:0]  status_copy;
    wire         status_ack;

    config_core u_config_core (
        .clk             (clk),
        .reset           (core_reset),
        .test_mode       (test_mode),
        .config_request  (config_request),
        .ring_config     (ring_config),
        .config_ack      (config_ack),
        .reload_request  (reload_request),
        .config_apply    (config_apply),
        .shadow_new      (shadow_new),
        .config_mode     (config_mode),
        .config_index    (config_index),
        .config_drain    (config_drain),
        .config_low      (config_low),
        .config_high     (config_high),
        .config_table    (config_table),
        .status_fullness (status_fullness),
        .status_index    (status_index),
        .framing_error   (framing_error),
        .status_request  (status_request),
        .status_copy     (status_copy),
        .status_ack      (status_ack)
    );

    config_ring u_config_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (test_mode),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_capture   (ring_capture),
        .ring_si        (ring_si),
        .ring_so        (ring_so),
        .config_request (config_request),
        .ring_config    (ring_config),
        .config_ack     (config_ack),
        .reload_request (reload_request),
        .status_request (status_request),
        .status_copy    (status_copy),
        .status_ack     (status_ack)
    );

    // lanes and their buffers
    wire [15:0]  slot_done;
    wire [95:0]  slot_length;
    wire [95:0]  slot_written;
    wire [511:0] code_data;
    wire [7:0]   read_request;
    wire [6:0]   code_address;
    wire [7:0]   release_request;
    wire         release_slot;

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            wire        word_valid;
            wire        word_last;
            wire [63:0] word_data;
            wire        word_stall;
            wire [1:0]  word_slot_free;

            rawenc_lane u_lane (
                .clk              (clk),
                .rst_n            (lane_rst_n),
                .test_mode        (test_mode),
                .scan_en          (scan_en),
                .scan_in          (scan_in[4 * k +: 4]),
                .scan_out         (scan_out[4 * k +: 4]),
                .row_valid        (row_valid[k]),
                .row_plane        (row_plane[2 * k +: 2]),
                .row_data         (row_data[104 * k +: 104]),
                .row_room         (row_room[k]),
                .scale_valid      (scale_valid),
                .scale_tag        (scale_tag),
                .scale_estimate   (scale_estimate),
                .scale_value      (scale_value),
                .scale_candidates (scale_candidates),
                .word_valid       (word_valid),
                .word_last        (word_last),
                .word_data        (word_data),
                .word_stall       (word_stall),
                .word_slot_free   (word_slot_free),
                .count_valid      (count_valid[k]),
                .count_bits       (count_bits[12 * k +: 12]),
                .count_estimates  (count_estimates[12 * ESTIMATORS * k +: 12 * ESTIMATORS])
            );

            code_buffer u_buffer (
                .clk             (clk),
                .reset           (core_reset),
                .test_mode       (test_mode),
                .word_valid      (word_valid),
                .word_last       (word_last),
                .word_data       (word_data),
                .word_stall      (word_stall),
                .word_slot_free  (word_slot_free),
                .read_request    (read_request[k]),
                .read_address    (code_address),
                .read_data       (code_data[64 * k +: 64]),
                .release_request (release_request[k]),
                .release_slot    (release_slot),
                .slot_done       (slot_done[2 * k +: 2]),
                .slot_length     (slot_length[12 * k +: 12]),
                .slot_written    (slot_written[12 * k +: 12])
            );
        end
    endgenerate

    // The top's own scan chains are stitched after synthesis.
    assign scan_out[37:32] = 6'd0;

    merger u_merger (
        .clk                  (clk),
        .reset                (core_reset),
        .test_mode            (test_mode),
        .port_enable          (port_enable),
        .out_valid            (out_valid),
        .out_ready            (out_ready),
        .out_data             (out_data),
        .out_last             (out_last),
        .slot_done_flat       (slot_done),
        .slot_length_flat     (slot_length),
        .slot_written_flat    (slot_written),
        .read_data_flat       (code_data),
        .read_request         (read_request),
        .read_address         (code_address),
        .release_request      (release_request),
        .release_slot         (release_slot),
        .header_valid         (header_valid),
        .header_index_flat    (header_index),
        .header_value_flat    (header_value),
        .header_fullness_flat (header_fullness),
        .header_release       (header_release)
    );

endmodule
