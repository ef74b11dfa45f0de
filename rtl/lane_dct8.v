// 8-point integer DCT-II shared by the row and column passes.
// The first register holds the odd differences and the even sums and
// differences of four samples, the second the even outputs before rounding
// and the odd products taken in pairs. The last step adds the pairs with
// the rounding constant and is left combinational, because the store that
// takes the result is the third register.
module lane_dct8 #(
    parameter IN_WIDTH = 13,
    parameter SHIFT    = 6
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire [8*IN_WIDTH-1:0] samples,
    output wire [127:0]          coefficients
);

    localparam ODD_WIDTH  = IN_WIDTH + 1;
    localparam EVEN_WIDTH = IN_WIDTH + 2;
    localparam PAIR_WIDTH = IN_WIDTH + 9;
    localparam SUM_WIDTH  = IN_WIDTH + 11;

    localparam signed [SUM_WIDTH-1:0] ROUND = 1 <<< (SHIFT - 1);

    localparam signed [7:0] C9  = 8'sd9;
    localparam signed [7:0] C18 = 8'sd18;
    localparam signed [7:0] C25 = 8'sd25;
    localparam signed [7:0] C36 = 8'sd36;
    localparam signed [7:0] C50 = 8'sd50;
    localparam signed [7:0] C64 = 8'sd64;
    localparam signed [7:0] C75 = 8'sd75;
    localparam signed [7:0] C83 = 8'sd83;
    localparam signed [7:0] C89 = 8'sd89;

    // input samples
    wire signed [IN_WIDTH-1:0] s0 = samples[0*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s1 = samples[1*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s2 = samples[2*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s3 = samples[3*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s4 = samples[4*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s5 = samples[5*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s6 = samples[6*IN_WIDTH +: IN_WIDTH];
    wire signed [IN_WIDTH-1:0] s7 = samples[7*IN_WIDTH +: IN_WIDTH];

    // butterflies
    reg signed [EVEN_WIDTH-1:0] ee0, ee1, eo0, eo1;
    reg signed [ODD_WIDTH-1:0]  o0, o1, o2, o3;

    always @(posedge clk) begin
        if (!reset_n) begin
            ee0 <= 0;
            ee1 <= 0;
            eo0 <= 0;
            eo1 <= 0;
            o0 <= 0;
            o1 <= 0;
            o2 <= 0;
            o3 <= 0;
        end else begin
            ee0 <= s0 + s7 + s3 + s4;
            ee1 <= s1 + s6 + s2 + s5;
            eo0 <= s0 + s7 - s3 - s4;
            eo1 <= s1 + s6 - s2 - s5;
            o0 <= s0 - s7;
            o1 <= s1 - s6;
            o2 <= s2 - s5;
            o3 <= s3 - s4;
        end
    end

    // Even outputs and odd product pairs. Two odd pairs are always even and
    // are kept halved, so that no register bit is a constant.
    reg signed [EVEN_WIDTH:0]   even0, even4;
    reg signed [PAIR_WIDTH-1:0] even2, even6;
    reg signed [PAIR_WIDTH-1:0] odd1_a, odd1_b;
    reg signed [PAIR_WIDTH-1:0] odd3_a, odd3_b;
    reg signed [PAIR_WIDTH-1:0] odd5_a, odd5_b;
    reg signed [PAIR_WIDTH-1:0] odd7_a, odd7_b;

    always @(posedge clk) begin
        if (!reset_n) begin
            even0 <= 0;
            even4 <= 0;
            even2 <= 0;
            even6 <= 0;
            odd1_a <= 0;
            odd1_b <= 0;
            odd3_a <= 0;
            odd3_b <= 0;
            odd5_a <= 0;
            odd5_b <= 0;
            odd7_a <= 0;
            odd7_b <= 0;
        end else begin
            even0 <= ee0 + ee1;
            even4 <= ee0 - ee1;
            even2 <= C83 * eo0 + C36 * eo1;
            even6 <= C36 * eo0 - C83 * eo1;
            odd1_a <= C89 * o0 + C75 * o1;
            odd1_b <= C25 * o2 + C9 * o3;
            odd3_a <= C75 * o0 - C18 * o1;
            odd3_b <= -(C89 * o2) - C50 * o3;
            odd5_a <= C50 * o0 - C89 * o1;
            odd5_b <= C18 * o2 + C75 * o3;
            odd7_a <= C9 * o0 - C25 * o1;
            odd7_b <= C75 * o2 - C89 * o3;
        end
    end

    // final sums with rounding
    wire signed [SUM_WIDTH-1:0] sum0 = C64 * even0 + ROUND;
    wire signed [SUM_WIDTH-1:0] sum4 = C64 * even4 + ROUND;
    wire signed [SUM_WIDTH-1:0] sum2 = even2 + ROUND;
    wire signed [SUM_WIDTH-1:0] sum6 = even6 + ROUND;
    wire signed [SUM_WIDTH-1:0] sum1 = odd1_a + (odd1_b <<< 1) + ROUND;
    wire signed [SUM_WIDTH-1:0] sum3 = odd3_a + odd3_b + ROUND;
    wire signed [SUM_WIDTH-1:0] sum5 = odd5_a + odd5_b + ROUND;
    wire signed [SUM_WIDTH-1:0] sum7 = (odd7_a <<< 1) + odd7_b + ROUND;

    // Every coefficient is known to fit 16 bits, so the shifted sum is cut there.
    assign coefficients = {
        sum7[SHIFT +: 16], sum6[SHIFT +: 16], sum5[SHIFT +: 16], sum4[SHIFT +: 16],
        sum3[SHIFT +: 16], sum2[SHIFT +: 16], sum1[SHIFT +: 16], sum0[SHIFT +: 16]
    };

endmodule
