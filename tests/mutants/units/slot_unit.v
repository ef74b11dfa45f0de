// Coefficient slots of a lane, from the column pass to the coder's read, for equivalence checks
module slot_unit (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         row_arrived,
    input  wire [1:0]   row_plane,
    input  wire         rowpass_active,
    input  wire         green_complete,
    input  wire         chroma_complete,
    input  wire [127:0] green_column,
    input  wire [127:0] chroma_column,
    output wire [2:0]   read_column,
    output wire         release_green,
    output wire         release_chroma,
    output wire         row_room_next,
    input  wire         held_valid,
    input  wire         held_tag,
    input  wire         stall,
    input  wire [1:0]   buffer_free,
    input  wire         final_code,
    input  wire         slice_sent,
    output wire         advance,
    output wire         count_event,
    output wire         coding,
    output wire         read_valid,
    output wire [5:0]   read_weight,
    output wire         read_dc,
    output wire         read_first,
    output wire         read_last,
    output wire [15:0]  read_data
);
    // Rows, the transpose stores, the coder and the packer are left free.
    wire colpass_active;
    wire colpass_start;
    wire transform_enable = row_arrived || rowpass_active || colpass_active || colpass_start;
    wire transform_clk;
    wire coder_clk;

    clock_gate u_transform_gate (.clk (clk), .enable (transform_enable || !reset_n), .test_enable (1'b0), .gated_clk (transform_clk));
    clock_gate u_coder_gate (.clk (clk), .enable (advance || !reset_n), .test_enable (1'b0), .gated_clk (coder_clk));

    wire         slot_free;
    wire [1:0]   free_slot;
    wire         start_chroma;
    wire         coefficient_write;
    wire [1:0]   write_slot;
    wire [2:0]   write_column;
    wire         block_written;
    wire [127:0] write_data;

    lane_colpass u_colpass (
        .clk (transform_clk), .reset_n (reset_n),
        .green_complete (green_complete), .chroma_complete (chroma_complete),
        .green_column (green_column), .chroma_column (chroma_column),
        .slot_free (slot_free), .free_slot (free_slot), .read_column (read_column),
        .start (colpass_start), .start_chroma (start_chroma),
        .release_green (release_green), .release_chroma (release_chroma), .active (colpass_active),
        .write (coefficient_write), .write_slot (write_slot), .write_column (write_column),
        .block_written (block_written), .write_data (write_data));

    wire [1:0] read_slot;
    wire [2:0] read_row;
    wire [2:0] read_position_column;
    wire       read_end;

    lane_coefstore u_coefstore (
        .clk (clk), .reset_n (reset_n), .test_mode (1'b0),
        .write (coefficient_write), .write_slot (write_slot), .write_column (write_column), .write_data (write_data),
        .read_slot (read_slot), .read_row (read_row), .read_column (read_position_column), .read_data (read_data));

    wire       may_take;
    wire       take;
    wire [1:0] take_slot;
    wire [1:0] take_plane;
    wire       take_first;
    wire       take_final;

    lane_zigzag u_zigzag (
        .clk (coder_clk), .reset_n (reset_n),
        .may_take (may_take), .take_slot (take_slot), .take_plane (take_plane),
        .take_first (take_first), .take_final (take_final), .take (take),
        .read_valid (read_valid), .read_slot (read_slot), .read_row (read_row),
        .read_column (read_position_column), .read_weight (read_weight), .read_dc (read_dc),
        .read_first (read_first), .read_end (read_end), .read_last (read_last));

    lane_control u_control (
        .clk (clk), .reset_n (reset_n),
        .row_arrived (row_arrived), .row_plane (row_plane),
        .release_green (release_green), .release_chroma (release_chroma), .row_room_next (row_room_next),
        .allocate (colpass_start), .allocate_chroma (start_chroma), .block_written (block_written),
        .slot_free (slot_free), .free_slot (free_slot),
        .held_valid (held_valid), .held_tag (held_tag), .stall (stall), .buffer_free (buffer_free),
        .take (take), .read_valid (read_valid), .read_end (read_end),
        .final_code (final_code), .slice_sent (slice_sent),
        .advance (advance), .may_take (may_take), .take_slot (take_slot), .take_plane (take_plane),
        .take_first (take_first), .take_final (take_final), .count_event (count_event), .coding (coding));
endmodule
