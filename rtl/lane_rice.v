// Rice parameter of each coefficient, updated in a single-cycle loop on k
module lane_rice (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        valid,
    input  wire        dc,
    input  wire [12:0] mapped,
    input  wire [7:0]  below,
    input  wire [7:0]  above,
    output reg  [12:0] value,
    output reg  [2:0]  parameter_k
);

    reg [2:0] state;

    wire [2:0] current = dc ? 3'd7 : state;
    wire       fall = below[state] && state != 3'd0;
    wire       rise = above[state] && state != 3'd7;

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= 3'd0;
            value <= 13'd0;
            parameter_k <= 3'd0;
        end else begin
            value <= mapped;
            parameter_k <= current;
            if (valid && dc)
                state <= 3'd2;
            else if (valid && fall)
                state <= state - 3'd1;
            else if (valid && rise)
                state <= state + 3'd1;
        end
    end

endmodule
