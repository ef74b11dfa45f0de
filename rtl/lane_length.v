// Code length at Rice parameter k, one stage after the parameter is known.
// The register holds t = m >> k, cut to six bits and a flag for larger
// values, which is all that the length needs: Rice for t < 3, exp-Golomb
// with e + 2^k = ((t - 2) << k) + (m mod 2^k) for t < 34, escape above.
module lane_length (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [12:0] mapped,
    input  wire [2:0]  parameter_k,
    output reg  [2:0]  t_parameter,
    output reg  [5:0]  t_quotient,
    output wire        rice,
    output wire        golomb,
    output wire [4:0]  excess,
    output reg  [4:0]  length
);

    wire [12:0] quotient = mapped >> parameter_k;
    reg         quotient_large;

    always @(posedge clk) begin
        if (!reset_n) begin
            t_parameter <= 3'd0;
            t_quotient <= 6'd0;
            quotient_large <= 1'b0;
        end else begin
            t_parameter <= parameter_k;
            t_quotient <= quotient[5:0];
            quotient_large <= quotient[12:6] != 7'd0;
        end
    end

    assign rice = !quotient_large && t_quotient < 6'd3;
    assign golomb = !quotient_large && t_quotient < 6'd34;

    // e + 2^k has k + z + 1 bits, z + 1 of them above the low k
    wire [5:0] above_low = t_quotient - 6'd2;
    reg  [2:0] high_bits;

    assign excess = above_low[4:0];

    always @(*) begin
        casez (above_low[4:0])
            5'b1????: high_bits = 3'd5;
            5'b01???: high_bits = 3'd4;
            5'b001??: high_bits = 3'd3;
            5'b0001?: high_bits = 3'd2;
            default:  high_bits = 3'd1;
        endcase
    end

    always @(*) begin
        if (rice)
            length = {3'd0, t_quotient[1:0]} + 5'd1 + {2'd0, t_parameter};
        else if (golomb)
            length = {1'b0, high_bits, 1'b0} + 5'd2 + {2'd0, t_parameter};
        else
            length = 5'd21;
    end

endmodule
