// Row transfers in bus order. Green rows go out as the reconstruction
// delivers them (lane k for columns 8k to 8k+7), and the row's chroma
// samples collect in a 32-sample buffer that is sent as four transfers after
// green column 7, into the gap before the next row. The 192 transfers of a
// slice run without a stall once the reconstruction has seen room in every
// lane. The output register is also the row bus stage of column 0.
module distributor (
    input  wire          clk,
    input  wire          reset,
    input  wire          test_mode,

    input  wire          green_valid,
    input  wire [2:0]    green_column,
    input  wire          green_odd,
    input  wire          green_first,
    input  wire          green_last,
    input  wire [47:0]   site_green,
    input  wire [47:0]   site_pixels,
    input  wire [47:0]   green_pixels,

    input  wire [7:0]    row_room,
    output wire          room_ok,

    output reg  [7:0]    bus_valid,
    output reg  [1:0]    bus_plane,
    output reg  [103:0]  bus_data
);

    localparam PLANE_GREEN = 2'd0;
    localparam PLANE_RG = 2'd1;
    localparam PLANE_BG = 2'd2;

    // A lane shows the rows of a slice in row_room only some cycles after
    // they leave here (up to three more bus stages, its input register, its
    // own state and our register). We look at row_room again only this many
    // cycles after the last transfer, so that a flag from before the last
    // rows is never taken as room.
    localparam GUARD_CYCLES = 4'd12;

    // the samples of the row
    wire [103:0] green_samples;
    wire [51:0]  chroma_samples;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : site
            assign chroma_samples[13 * s +: 13] = {1'b0, site_pixels[12 * s +: 12]} - {1'b0, site_green[12 * s +: 12]};
        end

        for (s = 0; s < 8; s = s + 1) begin : sample
            wire [11:0] value = (s % 2 == 1) == green_odd ? site_green[12 * (s / 2) +: 12]
                                                          : green_pixels[12 * (s / 2) +: 12];
            // offset by 2048: invert the top bit and extend it
            assign green_samples[13 * s +: 13] = {!value[11], !value[11], value[10:0]};
        end
    endgenerate

    // chroma buffer, four samples from each green transfer in a group of
    // its own, clocked only when that transfer passes
    wire [51:0] chroma_group [0:7];

    genvar group;

    generate
        for (group = 0; group < 8; group = group + 1) begin : chroma_store
            wire group_clk;
            reg [51:0] samples;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (green_valid && {29'd0, green_column} == group),
                .test_enable (test_mode),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk)
                samples <= chroma_samples;

            assign chroma_group[group] = samples;
        end
    endgenerate

    // chroma sequence after green column 7
    reg       chroma_active;
    reg [1:0] chroma_index;
    reg       chroma_odd;
    reg       chroma_last;
    reg [3:0] guard;

    wire chroma_end = chroma_active && chroma_index == 2'd3;

    always @(posedge clk) begin
        if (reset) begin
            chroma_active <= 1'b0;
            guard <= 4'd0;
        end else begin
            if (green_valid && green_column == 3'd7) begin
                chroma_active <= 1'b1;
                chroma_index <= 2'd0;
                chroma_odd <= green_odd;
                chroma_last <= green_last;
            end else if (chroma_active) begin
                chroma_index <= chroma_index + 2'd1;
                if (chroma_end)
                    chroma_active <= 1'b0;
            end

            if (chroma_end && chroma_last)
                guard <= GUARD_CYCLES;
            else if (guard != 4'd0)
                guard <= guard - 4'd1;
        end
    end

    wire [103:0] chroma_row = {chroma_group[{chroma_index, 1'b1}], chroma_group[{chroma_index, 1'b0}]};

    // bus head
    always @(posedge clk) begin
        if (reset) begin
            bus_valid <= 8'd0;
        end else if (green_valid) begin
            bus_valid <= 8'd1 << green_column;
        end else if (chroma_active) begin
            bus_valid <= 8'd1 << {chroma_odd, chroma_index};
        end else begin
            bus_valid <= 8'd0;
        end
    end

    always @(posedge clk) begin
        if (green_valid) begin
            bus_plane <= PLANE_GREEN;
            bus_data <= green_samples;
        end else begin
            bus_plane <= chroma_odd ? PLANE_BG : PLANE_RG;
            bus_data <= chroma_row;
        end
    end

    // room in every lane
    reg [7:0] room;

    always @(posedge clk) begin
        if (reset)
            room <= 8'd0;
        else
            room <= row_room;
    end

    assign room_ok = guard == 4'd0 && &room;

    // checks start at the first reset, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (reset)
            checking <= 1'b1;

    always @(posedge clk) begin
        if (checking)
            green_row_met_the_chroma_sequence: assert (!(!reset && green_valid && chroma_active));
        if (checking)
            slice_started_while_a_lane_has_no_room: assert (!(!reset && green_valid && green_first && green_column == 3'd0 && !(&room)));
    end

endmodule
