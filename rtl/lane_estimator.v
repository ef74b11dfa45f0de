// Size estimator that codes the coder's stream at one candidate scale and counts the bits
module lane_estimator (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [11:0] scale,
    input  wire [5:0]  read_weight,
    input  wire [15:0] b_coefficient,
    input  wire        m_valid,
    input  wire        m_dc,
    input  wire        l_valid,
    input  wire        l_first,
    output reg  [11:0] bit_total
);

    wire [12:0] mapped;
    wire [7:0]  below;
    wire [7:0]  above;

    lane_quant u_quant (
        .clk         (clk),
        .reset_n     (reset_n),
        .weight      (read_weight),
        .scale       (scale),
        .coefficient (b_coefficient),
        .mapped      (mapped),
        .below       (below),
        .above       (above)
    );

    wire [12:0] k_value;
    wire [2:0]  k_parameter;

    lane_rice u_rice (
        .clk         (clk),
        .reset_n     (reset_n),
        .valid       (m_valid),
        .dc          (m_dc),
        .mapped      (mapped),
        .below       (below),
        .above       (above),
        .value       (k_value),
        .parameter_k (k_parameter)
    );

    wire [4:0] length;

    lane_length u_length (
        .clk         (clk),
        .reset_n     (reset_n),
        .mapped      (k_value),
        .parameter_k (k_parameter),
        .t_parameter (),
        .t_quotient  (),
        .rice        (),
        .golomb      (),
        .excess      (),
        .length      (length)
    );

    reg [4:0] l_length;

    always @(posedge clk) begin
        if (!reset_n)
            l_length <= 5'd0;
        else
            l_length <= length;
    end

    always @(posedge clk) begin
        if (!reset_n)
            bit_total <= 12'd0;
        else if (l_valid && l_first)
            bit_total <= {7'd0, l_length};
        else if (l_valid)
            bit_total <= bit_total + {7'd0, l_length};
    end

endmodule
