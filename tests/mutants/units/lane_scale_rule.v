// Lane under the rate controller's rule of one scale a slice, for equivalence checks
module lane_scale_rule #(
    parameter ESTIMATORS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     row_valid,
    input  wire [1:0]               row_plane,
    input  wire [103:0]             row_data,
    output wire                     row_room,
    input  wire                     scale_request,
    input  wire                     scale_tag,
    input  wire                     scale_estimate,
    input  wire [11:0]              scale_value,
    input  wire [12*ESTIMATORS-1:0] scale_candidates,
    output wire                     word_valid,
    output wire                     word_last,
    output wire [63:0]              word_data,
    input  wire                     word_stall,
    input  wire [1:0]               word_slot_free,
    output wire                     count_valid,
    output wire [11:0]              count_bits,
    output wire [12*ESTIMATORS-1:0] count_estimates
);
    // The controller decides the next slice only once every lane has
    // reported this one, so a lane sees no scale between a scale and its
    // own count.
    reg reset_q;
    reg scale_open;
    wire scale_valid = scale_request && scale_open;
    always @(posedge clk) begin
        reset_q <= rst_n;
        if (!rst_n || !reset_q)
            scale_open <= 1'b1;
        else if (scale_valid)
            scale_open <= 1'b0;
        else if (count_valid)
            scale_open <= 1'b1;
    end
    wire [3:0] scan_out;
    rawenc_lane #(.ESTIMATORS (ESTIMATORS)) u_lane (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0), .scan_out (scan_out),
        .row_valid (row_valid), .row_plane (row_plane), .row_data (row_data), .row_room (row_room),
        .scale_valid (scale_valid), .scale_tag (scale_tag), .scale_estimate (scale_estimate),
        .scale_value (scale_value), .scale_candidates (scale_candidates),
        .word_valid (word_valid), .word_last (word_last), .word_data (word_data),
        .word_stall (word_stall), .word_slot_free (word_slot_free),
        .count_valid (count_valid), .count_bits (count_bits), .count_estimates (count_estimates));
endmodule
