// Packer that places each code right after the previous one in a 64-bit
// word, first bit in bit 63, and pads the last word of a slice with zeros.
// The fill pointer (pointer plus length, and the code placed by the pointer)
// is one of the two single-cycle loops of the design, so nothing else is put
// on it.
module lane_packer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        code_valid,
    input  wire        code_last,
    input  wire [20:0] code,
    input  wire [4:0]  length,
    output wire        emit,
    output wire        emit_last,
    output wire [63:0] emit_data
);

    reg [63:0] word;
    reg [5:0]  fill;
    reg        flush;

    wire [84:0] placed = {code, 64'd0} >> fill;
    wire [63:0] merged = word | placed[84:21];
    wire [6:0]  total = {1'b0, fill} + {2'd0, length};
    wire        full = total[6];
    wire        spill = full && total[5:0] != 6'd0;

    // A slice's last code that spills over a word boundary leaves one more
    // word, which goes out in the next cycle. No code can arrive then,
    // because the next slice waits for this one's last word.
    assign emit = flush || (code_valid && (full || code_last));
    assign emit_last = flush || (code_valid && code_last && !spill);
    assign emit_data = flush ? word : merged;

    always @(posedge clk) begin
        if (!reset_n) begin
            word <= 64'd0;
            fill <= 6'd0;
            flush <= 1'b0;
        end else if (flush) begin
            word <= 64'd0;
            fill <= 6'd0;
            flush <= 1'b0;
        end else if (code_valid && full) begin
            word <= {placed[20:0], 43'd0};
            fill <= total[5:0];
            flush <= code_last && spill;
        end else if (code_valid && code_last) begin
            word <= 64'd0;
            fill <= 6'd0;
        end else if (code_valid) begin
            word <= merged;
            fill <= total[5:0];
        end
    end

endmodule
