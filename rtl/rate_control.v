// Rate controller. Once all eight lanes have reported a slice, the lane
// counts go through a fixed pipeline: words and adder trees, the net count,
// the fullness accumulator, the decision and the table read, whose result is
// broadcast to every lane with the next slice's tag. The first decision
// after a core reset has no counts and only waits for the reloaded
// configuration.
module rate_control #(
    parameter ESTIMATORS = 6
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       test_mode,

    input  wire [7:0]                 count_valid,
    input  wire [95:0]                count_bits_flat,
    input  wire [96*ESTIMATORS-1:0]   count_estimates_flat,

    input  wire                       shadow_new,
    output wire                       config_apply,
    input  wire                       config_mode,
    input  wire [4:0]                 config_index,
    input  wire [15:0]                config_drain,
    input  wire [23:0]                config_low,
    input  wire [23:0]                config_high,
    input  wire [383:0]               config_table,

    output reg                        scale_valid,
    output reg                        scale_tag,
    output reg                        scale_estimate,
    output reg  [11:0]                scale_value,
    output reg  [12*ESTIMATORS-1:0]   scale_candidates,

    output reg  [1:0]                 header_valid,
    output reg  [9:0]                 header_index_flat,
    output reg  [23:0]                header_value_flat,
    output reg  [47:0]                header_fullness_flat,
    input  wire [1:0]                 header_release,

    output reg  [23:0]                status_fullness,
    output reg  [4:0]                 status_index
);

    localparam LANES = 8;
    localparam SIZES = ESTIMATORS + 1;
    localparam HALF = ESTIMATORS / 2;
    localparam MODE_CQ = 1'b1;
    localparam [23:0] FULLNESS_MAX = 24'hFFFFFF;

    // candidate j sits at index offset j - HALF below the current index, or
    // j - HALF + 1 above it
    function [4:0] candidate_index;
        input [4:0] index;
        input integer j;
        integer moved;
        begin
            moved = {27'd0, index};
            moved = moved + (j < HALF ? j - HALF : j - HALF + 1);
            if (moved < 0)
                candidate_index = 5'd0;
            else if (moved > 31)
                candidate_index = 5'd31;
            else
                candidate_index = moved[4:0];
        end
    endfunction

    // Lane reports, rounded to whole words as they are captured. Size 0 is
    // the slice as coded and size j + 1 its estimate at candidate j. Each
    // lane's report register is clocked only when that lane reports.
    reg  [7:0]  have;
    reg         start;
    reg         start_first;
    reg         first_pending;

    wire [7:0] have_next = have | count_valid;
    wire       all_reported = &have_next;
    wire [7*SIZES-1:0] reported [0:LANES - 1];


    function [6:0] words_of;
        input [11:0] bits;
        begin
            words_of = {1'b0, bits[11:6]} + {6'd0, |bits[5:0]};
        end
    endfunction

    genvar lane;
    genvar size;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : report
            wire report_clk;
            reg [7*SIZES-1:0] words;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (count_valid[lane]),
                .test_enable (test_mode),
                .gated_clk   (report_clk)
            );

            always @(posedge report_clk)
                words[6:0] <= words_of(count_bits_flat[12 * lane +: 12]);

            for (size = 1; size < SIZES; size = size + 1) begin : estimate
                always @(posedge report_clk)
                    words[7 * size +: 7] <= words_of(count_estimates_flat[12 * (ESTIMATORS * lane + size - 1) +: 12]);
            end

            assign reported[lane] = words;
        end
    endgenerate

    wire busy;

    always @(posedge clk) begin
        if (reset) begin
            have <= 8'd0;
            start <= 1'b0;
            start_first <= 1'b0;
            first_pending <= 1'b1;
        end else begin
            start <= 1'b0;
            if (all_reported) begin
                have <= 8'd0;
                start <= 1'b1;
                start_first <= 1'b0;
            end else begin
                have <= have_next;
                if (first_pending && shadow_new && !busy) begin
                    start <= 1'b1;
                    start_first <= 1'b1;
                    first_pending <= 1'b0;
                end
            end
        end
    end

    // step 1: a configuration that has arrived becomes the working one
    assign config_apply = start;

    // Budgets in whole words, registered from the working drain. The drain
    // changes only at step 1, two cycles before they are used.
    wire [16:0] budget_low = {1'b0, config_drain} - {4'd0, config_drain[15:3]};
    wire [16:0] budget_high = {1'b0, config_drain} + {4'd0, config_drain[15:3]};
    reg  [10:0] limit_low;
    reg  [10:0] limit_high;
    reg  [10:0] limit_drain;

    always @(posedge clk) begin
        limit_low <= budget_low[16:6];
        limit_high <= budget_high[16:6];
        limit_drain <= {1'b0, config_drain[15:6]};
    end

    // stage 3: word sums of four lanes
    reg        words_valid;
    reg        words_first;
    reg [8:0]  quad_words [0:SIZES - 1][0:1];

    // stage 4: slice sizes in words with the header, and the net count
    reg               net_valid;
    reg               net_first;
    reg [10:0]        size_words [0:SIZES - 1];
    reg signed [24:0] net;

    wire signed [24:0] header_less_drain = 25'sd128 - $signed({9'd0, config_drain});

    genvar half;

    generate
        for (size = 0; size < SIZES; size = size + 1) begin : tree
            for (half = 0; half < 2; half = half + 1) begin : quad
                always @(posedge clk)
                    quad_words[size][half] <= {2'd0, reported[4 * half][7 * size +: 7]}
                                            + {2'd0, reported[4 * half + 1][7 * size +: 7]}
                                            + {2'd0, reported[4 * half + 2][7 * size +: 7]}
                                            + {2'd0, reported[4 * half + 3][7 * size +: 7]};
            end

            wire [9:0] total_words = {1'b0, quad_words[size][0]} + {1'b0, quad_words[size][1]};

            always @(posedge clk)
                size_words[size] <= {1'b0, total_words} + 11'd2;

            if (size == 0) begin : net_count
                always @(posedge clk)
                    net <= $signed({9'd0, total_words, 6'd0}) + header_less_drain;
            end
        end
    endgenerate

    // stage 5: fullness, and each size against the three possible budgets
    reg         full_valid;
    reg         full_first;
    reg [23:0]  fullness;
    reg [SIZES-1:0] fits_low;
    reg [SIZES-1:0] fits_drain;
    reg [SIZES-1:0] fits_high;
    reg [4:0]   candidates [0:ESTIMATORS - 1];
    reg [4:0]   beyond;
    reg [4:0]   current_index;
    reg [11:0]  current_value;
    reg         current_tag;
    reg         previous_cq;

    // The accumulator is the one single-cycle loop here: the 26-bit sum's
    // top two bits pick zero, the ceiling or the sum.
    wire [25:0] accumulated = {2'd0, fullness} + {net[24], net};

    always @(posedge clk) begin
        if (reset) begin
            fullness <= 24'd0;
        end else if (net_valid && !net_first) begin
            if (accumulated[25])
                fullness <= 24'd0;
            else if (accumulated[24])
                fullness <= FULLNESS_MAX;
            else
                fullness <= accumulated[23:0];
        end
    end

    integer fit;
    integer slot;

    always @(posedge clk) begin
        for (fit = 0; fit < SIZES; fit = fit + 1) begin
            fits_low[fit] <= size_words[fit] <= limit_low;
            fits_drain[fit] <= size_words[fit] <= limit_drain;
            fits_high[fit] <= size_words[fit] <= limit_high;
        end
        for (slot = 0; slot < ESTIMATORS; slot = slot + 1)
            candidates[slot] <= candidate_index(current_index, slot);
        beyond <= candidate_index(current_index, ESTIMATORS);
    end

    // stage 6: budget from the new fullness, then the smallest index that fits
    reg        decide_valid;
    reg        decide_first;
    reg        decide_cq;
    reg [4:0]  next_index;

    wire over = fullness > config_high;
    wire under = fullness < config_low;
    wire [SIZES-1:0] fits = over ? fits_low : under ? fits_high : fits_drain;

    reg [4:0] chosen;
    integer position;

    always @(*) begin
        chosen = beyond;
        for (position = SIZES - 1; position >= 0; position = position - 1) begin
            if (position < HALF) begin
                if (fits[position + 1])
                    chosen = candidates[position];
            end else if (position == HALF) begin
                if (fits[0])
                    chosen = current_index;
            end else begin
                if (fits[position])
                    chosen = candidates[position - 1];
            end
        end
    end

    wire held = full_first || config_mode == MODE_CQ || previous_cq;

    always @(posedge clk) begin
        if (reset) begin
            status_fullness <= 24'd0;
            status_index <= 5'd0;
            header_valid <= 2'b00;
            previous_cq <= 1'b0;
        end else begin
            header_valid <= header_valid & ~header_release;
            if (full_valid) begin
                status_fullness <= fullness;
                status_index <= held ? config_index : chosen;
                previous_cq <= config_mode == MODE_CQ;
                if (!full_first) begin
                    header_valid[current_tag] <= 1'b1;
                    if (current_tag) begin
                        header_index_flat[9:5] <= current_index;
                        header_value_flat[23:12] <= current_value;
                        header_fullness_flat[47:24] <= fullness;
                    end else begin
                        header_index_flat[4:0] <= current_index;
                        header_value_flat[11:0] <= current_value;
                        header_fullness_flat[23:0] <= fullness;
                    end
                end
            end
        end
        next_index <= held ? config_index : chosen;
        decide_cq <= config_mode == MODE_CQ;
    end

    // Stage 7: table read. The table is padded with copies of its end
    // entries, so that the scale and its candidates are the window of
    // ESTIMATORS + 1 neighbouring entries starting at the new index, and the
    // window is shifted out one index bit at a time.
    localparam PADDED = 32 + ESTIMATORS;

    reg [11:0] window [0:PADDED - 1];
    integer entry;
    integer bit_index;

    always @(*) begin
        for (entry = 0; entry < PADDED; entry = entry + 1) begin
            if (entry < HALF)
                window[entry] = config_table[11:0];
            else if (entry >= 32 + HALF)
                window[entry] = config_table[383:372];
            else
                window[entry] = config_table[12 * (entry - HALF) +: 12];
        end
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin
            if (next_index[bit_index]) begin
                for (entry = 0; entry + (1 << bit_index) < PADDED; entry = entry + 1)
                    window[entry] = window[entry + (1 << bit_index)];
            end
        end
    end

    integer out;

    always @(posedge clk) begin
        if (reset) begin
            scale_valid <= 1'b0;
            scale_tag <= 1'b0;
            scale_estimate <= 1'b0;
            scale_value <= 12'd0;
            scale_candidates <= {12*ESTIMATORS{1'b0}};
            current_index <= 5'd0;
            current_value <= 12'd0;
            current_tag <= 1'b0;
        end else begin
            scale_valid <= decide_valid;
            if (decide_valid) begin
                scale_tag <= decide_first ? 1'b0 : !current_tag;
                scale_estimate <= !decide_cq;
                scale_value <= window[HALF];
                for (out = 0; out < ESTIMATORS; out = out + 1)
                    scale_candidates[12 * out +: 12] <= out < HALF ? window[out] : window[out + 1];
                current_index <= next_index;
                current_value <= window[HALF];
                current_tag <= decide_first ? 1'b0 : !current_tag;
            end
        end
    end

    // stage valids
    always @(posedge clk) begin
        if (reset) begin
            words_valid <= 1'b0;
            net_valid <= 1'b0;
            full_valid <= 1'b0;
            decide_valid <= 1'b0;
        end else begin
            words_valid <= start;
            net_valid <= words_valid;
            full_valid <= net_valid;
            decide_valid <= full_valid;
        end
        words_first <= start_first;
        net_first <= words_first;
        full_first <= net_first;
        decide_first <= full_first;
    end

    assign busy = start || words_valid || net_valid || full_valid || decide_valid;

    // checks start at the first reset, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (reset)
            checking <= 1'b1;

    // Each step of the round trip takes exactly one cycle, and no report of
    // the next slice may arrive before its scale has gone out.
    reg [5:0] trip;

    always @(posedge clk) begin
        if (reset)
            trip <= 6'd0;
        else
            trip <= {trip[4:0], all_reported};
    end

    always @(posedge clk) begin
        if (checking)
            lane_reported_twice: assert (!(!reset && |(count_valid & have)));
        if (checking)
            lane_report_during_a_decision: assert (!(!reset && |count_valid && busy));
        if (checking)
            header_not_sent: assert (!(!reset && full_valid && !full_first && header_valid[current_tag] && !header_release[current_tag]));
        if (checking)
            scale_late: assert (!(!reset && trip[5] && !scale_valid));
        if (checking)
            counts_late: assert (!(!reset && start && !start_first && !trip[0]));
    end

endmodule
