// Coder that quantizes the zigzag stream at the slice's scale and forms each code.
// Stage names follow the register that ends them: b (coefficient read),
// p, r and m (quantizer), k (Rice parameter), t (m >> k), l (length and
// code fields) and c (code, taken by the packer). The estimators run the
// same stages from the b coefficient on, clocked together with this pipeline.
module lane_coder (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [11:0] scale,
    input  wire        read_valid,
    input  wire [5:0]  read_weight,
    input  wire        read_dc,
    input  wire        read_first,
    input  wire        read_last,
    input  wire [15:0] read_data,
    output reg  [15:0] b_coefficient,
    output wire        m_valid,
    output wire        m_dc,
    output wire        l_valid,
    output wire        l_first,
    output wire        c_valid,
    output wire        c_last,
    output reg  [20:0] c_code,
    output reg  [4:0]  c_length,
    output reg  [11:0] bit_total
);

    // coefficient read
    always @(posedge clk) begin
        if (!reset_n)
            b_coefficient <= 16'd0;
        else
            b_coefficient <= read_data;
    end

    // Flags travel beside the data. Bit 0 is stage b, then p, r, m, k, t, l and c.
    reg [7:0] valid_pipe;
    reg [7:0] last_pipe;
    reg [3:0] dc_pipe;
    reg [6:0] first_pipe;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_pipe <= 8'd0;
            last_pipe <= 8'd0;
            dc_pipe <= 4'd0;
            first_pipe <= 7'd0;
        end else begin
            valid_pipe <= {valid_pipe[6:0], read_valid};
            last_pipe <= {last_pipe[6:0], read_last};
            dc_pipe <= {dc_pipe[2:0], read_dc};
            first_pipe <= {first_pipe[5:0], read_first};
        end
    end

    assign m_valid = valid_pipe[3];
    assign m_dc = dc_pipe[3];
    assign l_valid = valid_pipe[6];
    assign l_first = first_pipe[6];
    assign c_valid = valid_pipe[7];
    assign c_last = last_pipe[7];

    // quantizer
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

    // Rice parameter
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

    // length and code fields
    wire [2:0] t_parameter;
    wire [5:0] t_quotient;
    wire       rice;
    wire       golomb;
    wire [4:0] excess;
    wire [4:0] length;

    lane_length u_length (
        .clk         (clk),
        .reset_n     (reset_n),
        .mapped      (k_value),
        .parameter_k (k_parameter),
        .t_parameter (t_parameter),
        .t_quotient  (t_quotient),
        .rice        (rice),
        .golomb      (golomb),
        .excess      (excess),
        .length      (length)
    );

    reg [12:0] t_value;

    always @(posedge clk) begin
        if (!reset_n)
            t_value <= 13'd0;
        else
            t_value <= k_value;
    end

    wire [12:0] low_bits = t_value & ~(13'h1fff << t_parameter);
    reg  [12:0] payload;

    always @(*) begin
        if (rice)
            payload = low_bits;
        else if (golomb)
            payload = ({8'd0, excess} << t_parameter) | low_bits;
        else
            payload = t_value;
    end

    reg [4:0]  l_length;
    reg [1:0]  l_ones;
    reg [12:0] l_payload;
    reg [4:0]  l_shift;

    always @(posedge clk) begin
        if (!reset_n) begin
            l_length <= 5'd0;
            l_ones <= 2'd0;
            l_payload <= 13'd0;
            l_shift <= 5'd0;
        end else begin
            l_length <= length;
            l_ones <= rice ? t_quotient[1:0] : 2'd3;
            l_payload <= payload;
            l_shift <= 5'd21 - length;
        end
    end

    // code, first bit in bit 20
    reg [20:0] prefix;

    always @(*) begin
        case (l_ones)
            2'd0:    prefix = 21'h000000;
            2'd1:    prefix = 21'h100000;
            2'd2:    prefix = 21'h180000;
            default: prefix = 21'h1c0000;
        endcase
    end

    wire [20:0] code = prefix | ({8'd0, l_payload} << l_shift);

    always @(posedge clk) begin
        if (!reset_n) begin
            c_code <= 21'd0;
            c_length <= 5'd0;
        end else begin
            c_code <= code;
            c_length <= l_length;
        end
    end

    // bits of the slice, final when its last code is at the c stage
    always @(posedge clk) begin
        if (!reset_n)
            bit_total <= 12'd0;
        else if (l_valid && l_first)
            bit_total <= {7'd0, l_length};
        else if (l_valid)
            bit_total <= bit_total + {7'd0, l_length};
    end

endmodule
