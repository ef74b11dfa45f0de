// Input stream, framing and the writes into the two staging buffers.
// A beat is registered at the port and written in the next cycle, or held
// there while the buffer it needs still holds an unread slice. Pixels are
// gathered into 128-bit words of eight 16-bit fields, nine words a haloed
// row, and a row pair is 33 beats, so the beat position within the pair
// fixes where its four pixels go.
module stage_writer (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_enable,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [63:0]  in_data,
    input  wire         in_last,

    output reg          write_enable,
    output reg          write_buffer,
    output reg  [7:0]   write_address,
    output reg  [95:0]  write_pixels,

    output reg  [1:0]   buffer_full,
    input  wire [1:0]   buffer_release,

    output reg          framing_error
);

    localparam PAIR_BEATS = 33;
    localparam PAIRS = 9;

    // port register
    reg        ready;
    reg        beat_valid;
    reg        beat_last;
    reg [47:0] beat_pixels;

    assign in_ready = ready && port_enable;

    wire take = in_valid && in_ready;

    // framing state, with the beat's place in the row pair decoded ahead
    reg       fill_buffer;
    reg [3:0] pair;
    reg [5:0] position;
    reg [7:0] row_base;
    reg       dropping;
    reg       in_even_row;
    reg       even_row_end;
    reg       odd_first_half;
    reg       pair_end;
    reg       final_beat;
    reg [3:0] word;

    wire writable = !buffer_full[fill_buffer];
    wire consume = beat_valid && (dropping || writable);
    wire slice_done = consume && !dropping && final_beat && beat_last;
    wire early_last = consume && !dropping && !final_beat && beat_last;
    wire missing_last = consume && !dropping && final_beat && !beat_last;
    wire keep = consume && !dropping && !beat_last && !final_beat;
    wire store = keep || slice_done;

    // pixels of the held beat
    wire [11:0] pixel0 = beat_pixels[11:0];
    wire [11:0] pixel1 = beat_pixels[23:12];
    wire [11:0] pixel2 = beat_pixels[35:24];
    wire [11:0] pixel3 = beat_pixels[47:36];
    wire [7:0]  odd_base = row_base + 8'd9;

    // word assembly
    reg [11:0] assembly [0:5];
    reg        pending_valid;
    reg [7:0]  pending_address;
    reg [23:0] pending_pixels;

    always @(posedge clk) begin
        if (store) begin
            if (in_even_row) begin
                if (!position[0]) begin
                    assembly[0] <= pixel0;
                    assembly[1] <= pixel1;
                    assembly[2] <= pixel2;
                    assembly[3] <= pixel3;
                end
            end else if (even_row_end || !odd_first_half) begin
                assembly[0] <= pixel2;
                assembly[1] <= pixel3;
            end else begin
                assembly[2] <= pixel0;
                assembly[3] <= pixel1;
                assembly[4] <= pixel2;
                assembly[5] <= pixel3;
            end
        end
    end

    // buffer writes
    always @(posedge clk) begin
        if (reset) begin
            write_enable <= 1'b0;
            pending_valid <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            pending_valid <= 1'b0;
            if (pending_valid) begin
                write_enable <= 1'b1;
                write_address <= pending_address;
                write_pixels <= {72'd0, pending_pixels};
            end else if (store) begin
                write_buffer <= fill_buffer;
                if (in_even_row) begin
                    if (position[0]) begin
                        write_enable <= 1'b1;
                        write_address <= row_base + {4'd0, word};
                        write_pixels <= {pixel3, pixel2, pixel1, pixel0,
                                         assembly[3], assembly[2], assembly[1], assembly[0]};
                    end
                end else if (even_row_end) begin
                    write_enable <= 1'b1;
                    write_address <= row_base + 8'd8;
                    write_pixels <= {72'd0, pixel1, pixel0};
                end else if (!odd_first_half) begin
                    write_enable <= 1'b1;
                    write_address <= odd_base + {4'd0, word};
                    write_pixels <= {pixel1, pixel0, assembly[5], assembly[4],
                                     assembly[3], assembly[2], assembly[1], assembly[0]};
                end
                // the last beat of an odd row also ends its two-pixel word
                if (pair_end) begin
                    pending_valid <= 1'b1;
                    pending_address <= odd_base + 8'd8;
                    pending_pixels <= {pixel3, pixel2};
                end
            end
        end
    end

    // framing
    wire restart = consume && !dropping && (beat_last || final_beat);
    wire advance = consume && !dropping && !restart;
    wire [5:0] next_position = restart || (advance && pair_end) ? 6'd0
                             : advance ? position + 6'd1
                             : position;
    wire [5:0] next_odd_offset = next_position - 6'd17;

    always @(posedge clk) begin
        if (reset) begin
            fill_buffer <= 1'b0;
            pair <= 4'd0;
            row_base <= 8'd0;
            dropping <= 1'b0;
            framing_error <= 1'b0;
        end else if (consume) begin
            if (dropping) begin
                if (beat_last)
                    dropping <= 1'b0;
            end else if (restart) begin
                pair <= 4'd0;
                row_base <= 8'd0;
                if (slice_done)
                    fill_buffer <= !fill_buffer;
                if (missing_last)
                    dropping <= 1'b1;
                if (early_last || missing_last)
                    framing_error <= 1'b1;
            end else if (pair_end) begin
                pair <= pair + 4'd1;
                row_base <= row_base + 8'd18;
            end
        end
    end

    // the place of the next beat
    wire [3:0] next_pair = restart ? 4'd0 : advance && pair_end ? pair + 4'd1 : pair;

    always @(posedge clk) begin
        if (reset) begin
            position <= 6'd0;
            in_even_row <= 1'b1;
            even_row_end <= 1'b0;
            odd_first_half <= 1'b0;
            pair_end <= 1'b0;
            final_beat <= 1'b0;
            word <= 4'd0;
        end else begin
            position <= next_position;
            in_even_row <= next_position < 6'd16;
            even_row_end <= next_position == 6'd16;
            odd_first_half <= !next_odd_offset[0];
            pair_end <= next_position == PAIR_BEATS - 1;
            final_beat <= next_pair == PAIRS - 1 && next_position == PAIR_BEATS - 1;
            word <= next_position < 6'd16 ? next_position[4:1] : next_odd_offset[4:1];
        end
    end

    // A finished slice is handed over as its last word goes to the macro,
    // so the first reconstruction read reaches the macro one edge after that
    // write and never meets it.
    reg slice_written;

    always @(posedge clk) begin
        if (reset) begin
            slice_written <= 1'b0;
            buffer_full <= 2'b00;
        end else begin
            slice_written <= slice_done;
            buffer_full <= buffer_full & ~buffer_release;
            if (slice_written)
                buffer_full[write_buffer] <= 1'b1;
        end
    end

    // port register and in_ready
    wire beat_held = beat_valid && !consume;
    wire next_beat_valid = take || beat_held;
    wire next_fill_buffer = slice_done ? !fill_buffer : fill_buffer;
    wire [1:0] next_full = (buffer_full & ~buffer_release) | (slice_written ? (2'b01 << write_buffer) : 2'b00);
    wire next_dropping = missing_last || (dropping && !(consume && beat_last));
    wire next_consumable = next_dropping || !next_full[next_fill_buffer];

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b1;
            beat_valid <= 1'b0;
        end else begin
            ready <= !next_beat_valid || next_consumable;
            beat_valid <= next_beat_valid;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            beat_last <= in_last;
            beat_pixels <= {in_data[59:48], in_data[43:32], in_data[27:16], in_data[11:0]};
        end
    end

endmodule
