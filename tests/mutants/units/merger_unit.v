// Merger with one lane's code buffer, for equivalence checks
module merger_unit (
    input  wire          clk,
    input  wire          reset,
    input  wire          port_enable,
    output wire          out_valid,
    input  wire          out_ready,
    output wire [63:0]   out_data,
    output wire          out_last,
    input  wire          word_valid,
    input  wire          word_last,
    input  wire [63:0]   word_data,
    output wire          word_stall,
    output wire [1:0]    word_slot_free,
    input  wire [15:0]   other_slot_done,
    input  wire [95:0]   other_slot_length,
    input  wire [95:0]   other_slot_written,
    input  wire [511:0]  other_read_data,
    output wire [7:0]    read_request,
    output wire [6:0]    read_address,
    output wire [7:0]    release_request,
    output wire          release_slot,
    input  wire [1:0]    header_request,
    input  wire [9:0]    header_index,
    input  wire [23:0]   header_value,
    input  wire [47:0]   header_fullness,
    output wire [1:0]    header_release
);
    localparam LANE = 5;

    // The rate controller clears header_valid in reset and can set it no
    // earlier than four cycles after (start, words, net and fullness stages).
    reg [1:0] quiet;
    always @(posedge clk)
        if (reset)
            quiet <= 2'd3;
        else if (quiet != 2'd0)
            quiet <= quiet - 2'd1;
    wire [1:0] header_valid = reset || quiet != 2'd0 ? 2'b00 : header_request;

    wire [1:0]  slot_done;
    wire [11:0] slot_length;
    wire [11:0] slot_written;
    wire [63:0] read_data;

    code_buffer u_buffer (
        .clk (clk), .reset (reset), .test_mode (1'b0),
        .word_valid (word_valid), .word_last (word_last), .word_data (word_data),
        .word_stall (word_stall), .word_slot_free (word_slot_free),
        .read_request (read_request[LANE]), .read_address (read_address), .read_data (read_data),
        .release_request (release_request[LANE]), .release_slot (release_slot),
        .slot_done (slot_done), .slot_length (slot_length), .slot_written (slot_written));

    // the other seven lanes' buffers are left free
    wire [15:0]  slot_done_flat = {other_slot_done[15:12], slot_done, other_slot_done[9:0]};
    wire [95:0]  slot_length_flat = {other_slot_length[95:72], slot_length, other_slot_length[59:0]};
    wire [95:0]  slot_written_flat = {other_slot_written[95:72], slot_written, other_slot_written[59:0]};
    wire [511:0] read_data_flat = {other_read_data[511:384], read_data, other_read_data[319:0]};

    merger u_merger (
        .clk (clk), .reset (reset), .test_mode (1'b0), .port_enable (port_enable),
        .out_valid (out_valid), .out_ready (out_ready), .out_data (out_data), .out_last (out_last),
        .slot_done_flat (slot_done_flat), .slot_length_flat (slot_length_flat),
        .slot_written_flat (slot_written_flat), .read_data_flat (read_data_flat),
        .read_request (read_request), .read_address (read_address),
        .release_request (release_request), .release_slot (release_slot),
        .header_valid (header_valid), .header_index_flat (header_index),
        .header_value_flat (header_value), .header_fullness_flat (header_fullness),
        .header_release (header_release));
endmodule
