// Green reconstruction.
// A staged slice is read word by word: haloed rows 0 and 1 first, then,
// once every lane has room, nine reads in every 12-cycle row period for rows
// 2 to 17. The words pass
// through a 19-word shift register, so the two rows above the word just read
// (and the word before it) sit at fixed taps. From word 1 of each row on,
// every word completes eight interior columns, whose four red or blue sites
// are interpolated along the smaller gradient in a two-stage pipeline.
module recon (
    input  wire          clk,
    input  wire          reset,
    input  wire          test_mode,

    input  wire [1:0]    buffer_full,
    output reg  [1:0]    buffer_release,
    input  wire          room_ok,

    output reg           read_enable,
    output reg           read_buffer,
    output reg  [7:0]    read_address,
    input  wire [127:0]  read_data0,
    input  wire [127:0]  read_data1,

    output reg           green_valid,
    output reg  [2:0]    green_column,
    output reg           green_odd,
    output reg           green_first,
    output reg           green_last,
    output reg  [47:0]   site_green,
    output reg  [47:0]   site_pixels,
    output reg  [47:0]   green_pixels
);

    localparam IDLE = 2'd0;
    localparam FILL = 2'd1;
    localparam HOLD = 2'd2;
    localparam RUN  = 2'd3;

    localparam FILL_WORDS = 18;
    localparam LAST_ROW = 17;
    localparam LAST_READ_PERIOD = 8;
    localparam ROW_PERIOD = 12;

    // read sequencer
    reg [1:0] state;
    reg       read_select;
    reg [4:0] row;
    reg [3:0] period;
    reg       read_run;
    reg [3:0] read_word;

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            read_select <= 1'b0;
            read_enable <= 1'b0;
            buffer_release <= 2'b00;
        end else begin
            buffer_release <= 2'b00;
            case (state)
                IDLE: begin
                    read_enable <= 1'b0;
                    if (buffer_full[read_select]) begin
                        state <= FILL;
                        read_enable <= 1'b1;
                        read_buffer <= read_select;
                        read_address <= 8'd0;
                        read_run <= 1'b0;
                    end
                end
                FILL, HOLD: begin
                    read_enable <= 1'b0;
                    if (state == FILL && read_address != FILL_WORDS - 1) begin
                        read_enable <= 1'b1;
                        read_address <= read_address + 8'd1;
                    end else if (room_ok) begin
                        state <= RUN;
                        read_enable <= 1'b1;
                        read_address <= FILL_WORDS;
                        row <= 5'd2;
                        period <= 4'd0;
                        read_run <= 1'b1;
                        read_word <= 4'd0;
                    end else begin
                        state <= HOLD;
                    end
                end
                RUN: begin
                    read_enable <= 1'b0;
                    if (row == LAST_ROW && period == LAST_READ_PERIOD) begin
                        state <= IDLE;
                        buffer_release[read_select] <= 1'b1;
                        read_select <= !read_select;
                    end else if (period == ROW_PERIOD - 1) begin
                        row <= row + 5'd1;
                        period <= 4'd0;
                        read_enable <= 1'b1;
                        read_address <= read_address + 8'd1;
                        read_word <= 4'd0;
                    end else begin
                        period <= period + 4'd1;
                        if (period < LAST_READ_PERIOD) begin
                            read_enable <= 1'b1;
                            read_address <= read_address + 8'd1;
                            read_word <= period + 4'd1;
                        end
                    end
                end
            endcase
        end
    end

    // The read takes effect at the next edge, and its data are registered
    // one edge later.
    reg       macro_valid;
    reg       macro_buffer;
    reg       macro_run;
    reg [3:0] macro_word;
    reg [4:0] macro_row;

    always @(posedge clk) begin
        if (reset) begin
            macro_valid <= 1'b0;
        end else begin
            macro_valid <= read_enable;
        end
        macro_buffer <= read_buffer;
        macro_run <= read_run;
        macro_word <= read_word;
        macro_row <= row;
    end

    wire [127:0] macro_data = macro_buffer ? read_data1 : read_data0;

    reg        data_valid;
    reg        data_run;
    reg [3:0]  data_word;
    reg [4:0]  data_row;
    reg [95:0] data_pixels;

    integer field;

    always @(posedge clk) begin
        if (reset) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= macro_valid;
        end
        data_run <= macro_run;
        data_word <= macro_word;
        data_row <= macro_row;
        for (field = 0; field < 8; field = field + 1)
            data_pixels[12 * field +: 12] <= macro_data[16 * field +: 12];
    end

    // line buffer, clocked only when a word arrives
    wire line_clk;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (test_mode),
        .gated_clk   (line_clk)
    );

    reg [95:0] line [1:19];
    integer tap;

    always @(posedge line_clk) begin
        line[1] <= data_pixels;
        for (tap = 2; tap <= 19; tap = tap + 1)
            line[tap] <= line[tap - 1];
    end

    // taps for interior columns 8k to 8k+7, k = word - 1
    wire [119:0] middle = {line[9][23:0], line[10]};
    wire [95:0]  above = {line[18][11:0], line[19][95:12]};
    wire [95:0]  below = {data_pixels[11:0], line[1][95:12]};
    wire         odd = data_row[0];
    wire         interior = data_valid && data_run && data_word != 4'd0;

    // stage 1: differences and sums
    reg        stage1_valid;
    reg [2:0]  stage1_column;
    reg        stage1_odd;
    reg        stage1_first;
    reg        stage1_last;
    reg [12:0] difference_h [0:3];
    reg [12:0] difference_v [0:3];
    reg [12:0] sum_h [0:3];
    reg [12:0] sum_v [0:3];
    reg [11:0] stage1_site [0:3];
    reg [11:0] stage1_green [0:3];

    genvar t;

    generate
        for (t = 0; t < 4; t = t + 1) begin : site
            wire [11:0] west   = odd ? middle[12 * (2 * t + 1) +: 12] : middle[12 * (2 * t) +: 12];
            wire [11:0] centre = odd ? middle[12 * (2 * t + 2) +: 12] : middle[12 * (2 * t + 1) +: 12];
            wire [11:0] east   = odd ? middle[12 * (2 * t + 3) +: 12] : middle[12 * (2 * t + 2) +: 12];
            wire [11:0] north  = odd ? above[12 * (2 * t + 1) +: 12] : above[12 * (2 * t) +: 12];
            wire [11:0] south  = odd ? below[12 * (2 * t + 1) +: 12] : below[12 * (2 * t) +: 12];
            wire [11:0] green  = odd ? middle[12 * (2 * t + 1) +: 12] : middle[12 * (2 * t + 2) +: 12];

            always @(posedge clk) begin
                difference_h[t] <= {1'b0, west} - {1'b0, east};
                difference_v[t] <= {1'b0, north} - {1'b0, south};
                sum_h[t] <= {1'b0, west} + {1'b0, east};
                sum_v[t] <= {1'b0, north} + {1'b0, south};
                stage1_site[t] <= centre;
                stage1_green[t] <= green;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= interior;
        end
        stage1_column <= data_word[2:0] - 3'd1;
        stage1_odd <= odd;
        stage1_first <= data_row == 5'd2;
        stage1_last <= data_row == LAST_ROW;
    end

    // stage 2: gradient compare, and green along the smaller gradient
    generate
        for (t = 0; t < 4; t = t + 1) begin : interpolate
            wire [11:0] gradient_h = difference_h[t][12] ? -difference_h[t][11:0] : difference_h[t][11:0];
            wire [11:0] gradient_v = difference_v[t][12] ? -difference_v[t][11:0] : difference_v[t][11:0];
            wire [12:0] rounded_h = sum_h[t] + 13'd1;
            wire [12:0] rounded_v = sum_v[t] + 13'd1;
            wire [13:0] rounded_4 = {1'b0, sum_h[t]} + {1'b0, sum_v[t]} + 14'd2;

            always @(posedge clk) begin
                if (gradient_h < gradient_v)
                    site_green[12 * t +: 12] <= rounded_h[12:1];
                else if (gradient_v < gradient_h)
                    site_green[12 * t +: 12] <= rounded_v[12:1];
                else
                    site_green[12 * t +: 12] <= rounded_4[13:2];
                site_pixels[12 * t +: 12] <= stage1_site[t];
                green_pixels[12 * t +: 12] <= stage1_green[t];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            green_valid <= 1'b0;
        end else begin
            green_valid <= stage1_valid;
        end
        green_column <= stage1_column;
        green_odd <= stage1_odd;
        green_first <= stage1_first;
        green_last <= stage1_last;
    end

endmodule
