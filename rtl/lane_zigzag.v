// Zigzag read of one block slot, with the weight of each coefficient
module lane_zigzag (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       may_take,
    input  wire [1:0] take_slot,
    input  wire [1:0] take_plane,
    input  wire       take_first,
    input  wire       take_final,
    output wire       take,
    output reg        read_valid,
    output reg  [1:0] read_slot,
    output reg  [2:0] read_row,
    output reg  [2:0] read_column,
    output reg  [5:0] read_weight,
    output reg        read_dc,
    output reg        read_first,
    output reg        read_end,
    output reg        read_last
);

    reg       reading;
    reg [5:0] index;
    reg [1:0] slot;
    reg [1:0] plane;
    reg       first_block;
    reg       final_block;

    assign take = may_take && (!reading || index == 6'd63);

    // JPEG zigzag, as v*8+u
    reg [5:0] position;

    always @(*) begin
        case (index)
            6'd0:  position = 6'd0;
            6'd1:  position = 6'd1;
            6'd2:  position = 6'd8;
            6'd3:  position = 6'd16;
            6'd4:  position = 6'd9;
            6'd5:  position = 6'd2;
            6'd6:  position = 6'd3;
            6'd7:  position = 6'd10;
            6'd8:  position = 6'd17;
            6'd9:  position = 6'd24;
            6'd10: position = 6'd32;
            6'd11: position = 6'd25;
            6'd12: position = 6'd18;
            6'd13: position = 6'd11;
            6'd14: position = 6'd4;
            6'd15: position = 6'd5;
            6'd16: position = 6'd12;
            6'd17: position = 6'd19;
            6'd18: position = 6'd26;
            6'd19: position = 6'd33;
            6'd20: position = 6'd40;
            6'd21: position = 6'd48;
            6'd22: position = 6'd41;
            6'd23: position = 6'd34;
            6'd24: position = 6'd27;
            6'd25: position = 6'd20;
            6'd26: position = 6'd13;
            6'd27: position = 6'd6;
            6'd28: position = 6'd7;
            6'd29: position = 6'd14;
            6'd30: position = 6'd21;
            6'd31: position = 6'd28;
            6'd32: position = 6'd35;
            6'd33: position = 6'd42;
            6'd34: position = 6'd49;
            6'd35: position = 6'd56;
            6'd36: position = 6'd57;
            6'd37: position = 6'd50;
            6'd38: position = 6'd43;
            6'd39: position = 6'd36;
            6'd40: position = 6'd29;
            6'd41: position = 6'd22;
            6'd42: position = 6'd15;
            6'd43: position = 6'd23;
            6'd44: position = 6'd30;
            6'd45: position = 6'd37;
            6'd46: position = 6'd44;
            6'd47: position = 6'd51;
            6'd48: position = 6'd58;
            6'd49: position = 6'd59;
            6'd50: position = 6'd52;
            6'd51: position = 6'd45;
            6'd52: position = 6'd38;
            6'd53: position = 6'd31;
            6'd54: position = 6'd39;
            6'd55: position = 6'd46;
            6'd56: position = 6'd53;
            6'd57: position = 6'd60;
            6'd58: position = 6'd61;
            6'd59: position = 6'd54;
            6'd60: position = 6'd47;
            6'd61: position = 6'd55;
            6'd62: position = 6'd62;
            default: position = 6'd63;
        endcase
    end

    // weight by plane and d = u + v
    wire [3:0] diagonal = {1'b0, position[5:3]} + {1'b0, position[2:0]};
    wire [5:0] diagonal_3 = {2'b00, diagonal} + {1'b0, diagonal, 1'b0};
    reg  [5:0] weight;

    always @(*) begin
        case (plane)
            2'd0:    weight = 6'd32 - {1'b0, diagonal, 1'b0};
            2'd1:    weight = 6'd24 - {1'b0, diagonal_3[5:1]};
            default: weight = 6'd20 - {2'b00, diagonal};
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            reading <= 1'b0;
            index <= 6'd0;
            slot <= 2'd0;
            plane <= 2'd0;
            first_block <= 1'b0;
            final_block <= 1'b0;
        end else if (take) begin
            reading <= 1'b1;
            index <= 6'd0;
            slot <= take_slot;
            plane <= take_plane;
            first_block <= take_first;
            final_block <= take_final;
        end else if (reading) begin
            reading <= index != 6'd63;
            index <= index + 6'd1;
        end
    end

    // read address and coefficient flags
    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_slot <= 2'd0;
            read_row <= 3'd0;
            read_column <= 3'd0;
            read_weight <= 6'd0;
            read_dc <= 1'b0;
            read_first <= 1'b0;
            read_end <= 1'b0;
            read_last <= 1'b0;
        end else begin
            read_valid <= reading;
            read_slot <= slot;
            read_row <= position[5:3];
            read_column <= position[2:0];
            read_weight <= weight;
            read_dc <= index == 6'd0;
            read_first <= first_block && index == 6'd0;
            read_end <= index == 6'd63;
            read_last <= final_block && index == 6'd63;
        end
    end

endmodule
