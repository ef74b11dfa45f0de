// RAW encoder lane tile.
// A lane takes 24 rows a slice, runs them through the row pass into a green
// or chroma transpose store, and moves each finished block through the
// column pass into one of three coefficient slots. Once it holds the
// slice's scale and the slice's buffer slot is free, it codes the three
// blocks in zigzag order, packs the codes into 64-bit words and reports the
// slice's bit count together with the estimators' counts at the candidate
// scales. Every port is registered on this side.
module rawenc_lane #(
    parameter ESTIMATORS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,
    input  wire                     scan_en,
    input  wire [3:0]               scan_in,
    output wire [3:0]               scan_out,
    input  wire                     row_valid,
    input  wire [1:0]               row_plane,
    input  wire [103:0]             row_data,
    output reg                      row_room,
    input  wire                     scale_valid,
    input  wire                     scale_tag,
    input  wire                     scale_estimate,
    input  wire [11:0]              scale_value,
    input  wire [12*ESTIMATORS-1:0] scale_candidates,
    output reg                      word_valid,
    output reg                      word_last,
    output reg  [63:0]              word_data,
    input  wire                     word_stall,
    input  wire [1:0]               word_slot_free,
    output reg                      count_valid,
    output reg  [11:0]              count_bits,
    output reg  [12*ESTIMATORS-1:0] count_estimates
);

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // core reset
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // Input registers. The row bus is shared by all lanes and changes every
    // cycle, so its register loads only this lane's transfers.
    reg         row_valid_q;
    reg [1:0]   row_plane_q;
    reg [103:0] row_data_q;
    reg         stall_q;
    reg [1:0]   buffer_free_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            row_valid_q <= 1'b0;
            row_plane_q <= 2'd0;
            row_data_q <= 104'd0;
            stall_q <= 1'b0;
            buffer_free_q <= 2'd0;
        end else begin
            row_valid_q <= row_valid;
            stall_q <= word_stall;
            buffer_free_q <= word_slot_free;
            if (row_valid) begin
                row_plane_q <= row_plane;
                row_data_q <= row_data;
            end
        end
    end

    // The scale input register loads only on scale_valid and is the scale
    // in force until the next one, which never comes before this slice's count.
    reg                     held_valid;
    reg                     held_tag;
    reg                     held_estimate;
    reg [11:0]              held_value;
    reg [12*ESTIMATORS-1:0] held_candidates;

    always @(posedge clk) begin
        if (!reset_n) begin
            held_valid <= 1'b0;
            held_tag <= 1'b0;
            held_estimate <= 1'b0;
            held_value <= 12'd0;
            held_candidates <= {12*ESTIMATORS{1'b0}};
        end else if (scale_valid) begin
            held_valid <= 1'b1;
            held_tag <= scale_tag;
            held_estimate <= scale_estimate;
            held_value <= scale_value;
            held_candidates <= scale_candidates;
        end
    end

    // clock gates
    wire rowpass_active;
    wire colpass_active;
    wire colpass_start;
    wire advance;

    wire transform_enable = row_valid_q || rowpass_active || colpass_active || colpass_start;
    wire estimator_enable = advance && held_estimate;

    wire transform_clk;
    wire coder_clk;
    wire estimator_clk;

    clock_gate u_transform_gate (
        .clk         (clk),
        .enable      (transform_enable || !reset_n),
        .test_enable (test_mode),
        .gated_clk   (transform_clk)
    );

    clock_gate u_coder_gate (
        .clk         (clk),
        .enable      (advance || !reset_n),
        .test_enable (test_mode),
        .gated_clk   (coder_clk)
    );

    clock_gate u_estimator_gate (
        .clk         (clk),
        .enable      (estimator_enable || !reset_n),
        .test_enable (test_mode),
        .gated_clk   (estimator_clk)
    );

    // row pass
    wire         write_green;
    wire         write_chroma;
    wire [127:0] row_out;

    lane_rowpass u_rowpass (
        .clk          (transform_clk),
        .reset_n      (reset_n),
        .row_valid    (row_valid_q),
        .row_plane    (row_plane_q),
        .row_data     (row_data_q),
        .active       (rowpass_active),
        .write_green  (write_green),
        .write_chroma (write_chroma),
        .row_out      (row_out)
    );

    // transpose stores
    wire [2:0]   read_column;
    wire         release_green;
    wire         release_chroma;
    wire         green_complete;
    wire         chroma_complete;
    wire [127:0] green_column;
    wire [127:0] chroma_column;

    lane_transpose u_green (
        .clk           (clk),
        .transform_clk (transform_clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .write         (write_green),
        .row_in        (row_out),
        .read_column   (read_column),
        .release_block (release_green),
        .column_out    (green_column),
        .complete      (green_complete)
    );

    lane_transpose u_chroma (
        .clk           (clk),
        .transform_clk (transform_clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .write         (write_chroma),
        .row_in        (row_out),
        .read_column   (read_column),
        .release_block (release_chroma),
        .column_out    (chroma_column),
        .complete      (chroma_complete)
    );

    // column pass
    wire         slot_free;
    wire [1:0]   free_slot;
    wire         start_chroma;
    wire         coefficient_write;
    wire [1:0]   write_slot;
    wire [2:0]   write_column;
    wire         block_written;
    wire [127:0] write_data;

    lane_colpass u_colpass (
        .clk             (transform_clk),
        .reset_n         (reset_n),
        .green_complete  (green_complete),
        .chroma_complete (chroma_complete),
        .green_column    (green_column),
        .chroma_column   (chroma_column),
        .slot_free       (slot_free),
        .free_slot       (free_slot),
        .read_column     (read_column),
        .start           (colpass_start),
        .start_chroma    (start_chroma),
        .release_green   (release_green),
        .release_chroma  (release_chroma),
        .active          (colpass_active),
        .write           (coefficient_write),
        .write_slot      (write_slot),
        .write_column    (write_column),
        .block_written   (block_written),
        .write_data      (write_data)
    );

    // coefficient store
    wire        read_valid;
    wire [1:0]  read_slot;
    wire [2:0]  read_row;
    wire [2:0]  read_position_column;
    wire [5:0]  read_weight;
    wire        read_dc;
    wire        read_first;
    wire        read_end;
    wire        read_last;
    wire [15:0] read_data;

    lane_coefstore u_coefstore (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_mode    (test_mode),
        .write        (coefficient_write),
        .write_slot   (write_slot),
        .write_column (write_column),
        .write_data   (write_data),
        .read_slot    (read_slot),
        .read_row     (read_row),
        .read_column  (read_position_column),
        .read_data    (read_data)
    );

    // zigzag read
    wire       may_take;
    wire       take;
    wire [1:0] take_slot;
    wire [1:0] take_plane;
    wire       take_first;
    wire       take_final;

    lane_zigzag u_zigzag (
        .clk         (coder_clk),
        .reset_n     (reset_n),
        .may_take    (may_take),
        .take_slot   (take_slot),
        .take_plane  (take_plane),
        .take_first  (take_first),
        .take_final  (take_final),
        .take        (take),
        .read_valid  (read_valid),
        .read_slot   (read_slot),
        .read_row    (read_row),
        .read_column (read_position_column),
        .read_weight (read_weight),
        .read_dc     (read_dc),
        .read_first  (read_first),
        .read_end    (read_end),
        .read_last   (read_last)
    );

    // coder
    wire [15:0] b_coefficient;
    wire        m_valid;
    wire        m_dc;
    wire        l_valid;
    wire        l_first;
    wire        c_valid;
    wire        c_last;
    wire [20:0] c_code;
    wire [4:0]  c_length;
    wire [11:0] coder_bits;

    lane_coder u_coder (
        .clk           (coder_clk),
        .reset_n       (reset_n),
        .scale         (held_value),
        .read_valid    (read_valid),
        .read_weight   (read_weight),
        .read_dc       (read_dc),
        .read_first    (read_first),
        .read_last     (read_last),
        .read_data     (read_data),
        .b_coefficient (b_coefficient),
        .m_valid       (m_valid),
        .m_dc          (m_dc),
        .l_valid       (l_valid),
        .l_first       (l_first),
        .c_valid       (c_valid),
        .c_last        (c_last),
        .c_code        (c_code),
        .c_length      (c_length),
        .bit_total     (coder_bits)
    );

    // packer
    wire        emit;
    wire        emit_last;
    wire [63:0] emit_data;

    lane_packer u_packer (
        .clk        (coder_clk),
        .reset_n    (reset_n),
        .code_valid (c_valid),
        .code_last  (c_last),
        .code       (c_code),
        .length     (c_length),
        .emit       (emit),
        .emit_last  (emit_last),
        .emit_data  (emit_data)
    );

    // estimators
    wire [12*ESTIMATORS-1:0] estimator_bits;

    genvar j;
    generate
        for (j = 0; j < ESTIMATORS; j = j + 1) begin : g_estimator
            lane_estimator u_estimator (
                .clk           (estimator_clk),
                .reset_n       (reset_n),
                .scale         (held_candidates[12*j +: 12]),
                .read_weight   (read_weight),
                .b_coefficient (b_coefficient),
                .m_valid       (m_valid),
                .m_dc          (m_dc),
                .l_valid       (l_valid),
                .l_first       (l_first),
                .bit_total     (estimator_bits[12*j +: 12])
            );
        end
    endgenerate

    // control
    wire row_room_next;
    wire count_event;
    wire coding;

    lane_control u_control (
        .clk             (clk),
        .reset_n         (reset_n),
        .row_arrived     (row_valid_q),
        .row_plane       (row_plane_q),
        .release_green   (release_green),
        .release_chroma  (release_chroma),
        .row_room_next   (row_room_next),
        .allocate        (colpass_start),
        .allocate_chroma (start_chroma),
        .block_written   (block_written),
        .slot_free       (slot_free),
        .free_slot       (free_slot),
        .held_valid      (held_valid),
        .held_tag        (held_tag),
        .stall           (stall_q),
        .buffer_free     (buffer_free_q),
        .take            (take),
        .read_valid      (read_valid),
        .read_end        (read_end),
        .final_code      (c_valid && c_last),
        .slice_sent      (word_last),
        .advance         (advance),
        .may_take        (may_take),
        .take_slot       (take_slot),
        .take_plane      (take_plane),
        .take_first      (take_first),
        .take_final      (take_final),
        .count_event     (count_event),
        .coding          (coding)
    );

    // output registers
    wire word_out = emit && advance;

    always @(posedge clk) begin
        if (!reset_n) begin
            row_room <= 1'b0;
            word_valid <= 1'b0;
            word_last <= 1'b0;
            word_data <= 64'd0;
            count_valid <= 1'b0;
            count_bits <= 12'd0;
            count_estimates <= {12*ESTIMATORS{1'b0}};
        end else begin
            row_room <= row_room_next;
            word_valid <= word_out;
            word_last <= word_out && emit_last;
            if (word_out)
                word_data <= emit_data;
            count_valid <= count_event;
            if (count_event) begin
                count_bits <= coder_bits;
                count_estimates <= held_estimate ? estimator_bits : {12*ESTIMATORS{1'b0}};
            end
        end
    end

    // words sent while word_stall is high, for the check below
    reg [1:0] words_after_stall;

    always @(posedge clk) begin
        if (!reset_n || !word_stall)
            words_after_stall <= 2'd0;
        else if (word_valid && words_after_stall != 2'd3)
            words_after_stall <= words_after_stall + 2'd1;
    end

    // Checks are sampled on the falling edge, as in the units.
    // checks start once a reset has been seen, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            checking <= 1'b1;

    always @(negedge clk) begin
        if (reset_n && checking) begin
            third_word_after_stall: assert (!(word_stall && word_valid && words_after_stall == 2'd2));
            scale_during_slice: assert (!(scale_valid && coding));
        end
    end

endmodule
