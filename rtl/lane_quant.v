// Quantizer for one scale value, from coefficient to mapped value m.
// The step f = (w * sv) >> 3 is formed beside the coefficient read. The
// signed product c * f is taken in three parts and rounded as
// q = (c * f + 8192 - [c < 0]) >> 14, which is the specification's rounding
// of |c| and the sign in one step. The last stage clamps q to 4095 either
// way, maps it to m and works out the flags that the Rice update needs for
// every k, so that the update loop itself is only a select.
module lane_quant (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [5:0]  weight,
    input  wire [11:0] scale,
    input  wire [15:0] coefficient,
    output reg  [12:0] mapped,
    output reg  [7:0]  below,
    output reg  [7:0]  above
);

    // step, beside the coefficient read
    wire [17:0] weighted = weight * scale;
    reg  [13:0] step;

    always @(posedge clk) begin
        if (!reset_n)
            step <= 14'd0;
        else
            step <= weighted[16:3];
    end

    // partial products
    wire signed [15:0] value = coefficient;
    reg  signed [21:0] product_0;
    reg  signed [21:0] product_1;
    reg  signed [20:0] product_2;
    reg                negative_p;

    always @(posedge clk) begin
        if (!reset_n) begin
            product_0 <= 22'sd0;
            product_1 <= 22'sd0;
            product_2 <= 21'sd0;
            negative_p <= 1'b0;
        end else begin
            product_0 <= value * $signed({1'b0, step[4:0]});
            product_1 <= value * $signed({1'b0, step[9:5]});
            product_2 <= value * $signed({1'b0, step[13:10]});
            negative_p <= value < 0;
        end
    end

    // rounded level with its sign
    wire signed [30:0] product = product_0 + (product_1 <<< 5) + (product_2 <<< 10)
                                 + $signed({17'd0, 14'd8192 - {13'd0, negative_p}});
    reg  [15:0] level;

    always @(posedge clk) begin
        if (!reset_n)
            level <= 16'd0;
        else
            level <= product[29:14];
    end

    // Clamp and map. For negative q the bits are inverted, which gives
    // |q| - 1, so m is the kept bits with the sign below them.
    wire        level_negative = level[15];
    wire [14:0] level_bits = level[14:0] ^ {15{level_negative}};
    wire        level_over = level_bits[14:12] != 3'd0 || (level_negative && level_bits[11:0] == 12'hfff);
    wire [11:0] kept = level_over ? {11'h7ff, !level_negative} : level_bits[11:0];
    wire [12:0] value_m = {kept, level_negative};

    integer k;
    reg [7:0] below_next;
    reg [7:0] above_next;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            below_next[k] = (value_m >> k) == 13'd0;
            above_next[k] = (value_m >> (k + 1)) != 13'd0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            mapped <= 13'd0;
            below <= 8'd0;
            above <= 8'd0;
        end else begin
            mapped <= value_m;
            below <= below_next;
            above <= above_next;
        end
    end

endmodule
