// Output stream. For each slice the merger sends the two header words and
// then lanes 0 to 7 from their buffer slots, one read a cycle while credits
// last. A read comes back three cycles after it is made (the lane buffer
// registers the request, the macro reads, and the buffer registers the
// data), so the words land in a four-entry queue behind the port register,
// or in the port register itself while the queue is empty. A read is made
// only while the queue, the port register and the reads in flight hold
// fewer than five words, so the port holds still under out_ready low
// without losing a word.
module merger (
    input  wire          clk,
    input  wire          reset,
    input  wire          test_mode,
    input  wire          port_enable,

    output wire          out_valid,
    input  wire          out_ready,
    output reg  [63:0]   out_data,
    output reg           out_last,

    input  wire [15:0]   slot_done_flat,
    input  wire [95:0]   slot_length_flat,
    input  wire [95:0]   slot_written_flat,
    input  wire [511:0]  read_data_flat,
    output wire [7:0]    read_request,
    output wire [6:0]    read_address,
    output wire [7:0]    release_request,
    output wire          release_slot,

    input  wire [1:0]    header_valid,
    input  wire [9:0]    header_index_flat,
    input  wire [23:0]   header_value_flat,
    input  wire [47:0]   header_fullness_flat,
    output reg  [1:0]    header_release
);

    localparam LANES = 8;
    localparam CREDITS = 5;
    localparam QUEUE_DEPTH = 4;

    localparam HEADER0 = 2'd0;
    localparam HEADER1 = 2'd1;
    localparam DATA    = 2'd2;

    localparam KIND_HEADER0 = 2'd0;
    localparam KIND_HEADER1 = 2'd1;
    localparam KIND_DATA    = 2'd2;

    // the slot being sent, as each lane buffer shows it
    reg       slot;
    reg [1:0] phase;
    reg [2:0] lane;
    reg [5:0] offset;

    // Written counts and done flags come from across the band and are
    // registered here. Values one cycle old are safe, since they only grow
    // until this merger releases the slot.
    reg [95:0] slot_written_seen;
    reg [15:0] slot_done_seen;

    always @(posedge clk) begin
        slot_written_seen <= slot_written_flat;
        slot_done_seen <= slot_done_flat;
    end

    wire [7:0]  lane_done;
    wire [47:0] lengths;
    wire [47:0] written;

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane_view
            assign lane_done[k] = slot_done_seen[2 * k + slot];
            assign lengths[6 * k +: 6] = slot_length_flat[12 * k + 6 * slot +: 6];
            assign written[6 * k +: 6] = slot_written_seen[12 * k + 6 * slot +: 6];
        end
    endgenerate

    wire [5:0] lane_length = lengths[6 * lane +: 6];
    wire [5:0] lane_written = written[6 * lane +: 6];
    wire       lane_end = offset == lane_length - 6'd1;

    // credits
    reg         sent_valid;
    reg [1:0]   sent_kind;
    reg [2:0]   sent_lane;
    reg         sent_last;
    reg         fetch_valid;
    reg [1:0]   fetch_kind;
    reg [2:0]   fetch_lane;
    reg         fetch_last;
    reg         back_valid;
    reg [1:0]   back_kind;
    reg [2:0]   back_lane;
    reg         back_last;
    reg [2:0]   queue_count;
    reg         port_valid;

    wire [3:0] words_held = {1'b0, queue_count} + {3'd0, port_valid} + {3'd0, sent_valid} + {3'd0, fetch_valid} + {3'd0, back_valid};
    wire       credit = words_held < CREDITS;
    wire       header_ready = header_valid[slot] && &lane_done;
    wire       data_ready = offset < lane_written;

    wire send_header0 = phase == HEADER0 && credit && header_ready;
    wire send_header1 = phase == HEADER1 && credit;
    wire send_data = phase == DATA && credit && data_ready;
    wire send = send_header0 || send_header1 || send_data;
    wire slice_end = send_data && lane_end && lane == 3'd7;

    // requests to the lane buffers, registered there
    assign read_request = send_data ? 8'd1 << lane : 8'd0;
    assign read_address = {slot, offset};
    assign release_request = send_data && lane_end ? 8'd1 << lane : 8'd0;
    assign release_slot = slot;

    always @(posedge clk) begin
        if (reset) begin
            slot <= 1'b0;
            phase <= HEADER0;
            lane <= 3'd0;
            offset <= 6'd0;
            header_release <= 2'b00;
            sent_valid <= 1'b0;
        end else begin
            header_release <= 2'b00;
            sent_valid <= send;
            case (phase)
                HEADER0: begin
                    if (send_header0)
                        phase <= HEADER1;
                end
                HEADER1: begin
                    if (send_header1) begin
                        phase <= DATA;
                        lane <= 3'd0;
                        offset <= 6'd0;
                    end
                end
                DATA: begin
                    if (send_data) begin
                        if (lane_end) begin
                            lane <= lane + 3'd1;
                            offset <= 6'd0;
                        end else begin
                            offset <= offset + 6'd1;
                        end
                        if (slice_end) begin
                            header_release[slot] <= 1'b1;
                            slot <= !slot;
                            phase <= HEADER0;
                        end
                    end
                end
                default: begin
                    phase <= HEADER0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        sent_kind <= phase == DATA ? KIND_DATA : phase == HEADER1 ? KIND_HEADER1 : KIND_HEADER0;
        sent_lane <= lane;
        sent_last <= slice_end;
    end

    // The macro reads at the edge after the request, the buffer registers
    // the data at the next edge, and the queue takes them at the edge after
    // that. The header fields stay put until the slice's last read is made.
    always @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            back_valid <= 1'b0;
        end else begin
            fetch_valid <= sent_valid;
            back_valid <= fetch_valid;
        end
        fetch_kind <= sent_kind;
        fetch_lane <= sent_lane;
        fetch_last <= sent_last;
        back_kind <= fetch_kind;
        back_lane <= fetch_lane;
        back_last <= fetch_last;
    end

    wire [63:0] header_word0 = {11'd0, header_index_flat[5 * slot +: 5], lengths};
    wire [63:0] header_word1 = {28'd0, header_value_flat[12 * slot +: 12], header_fullness_flat[24 * slot +: 24]};
    wire [63:0] back_data = back_kind == KIND_DATA ? read_data_flat[64 * back_lane +: 64]
                          : back_kind == KIND_HEADER1 ? header_word1
                          : header_word0;

    // queue, each entry clocked only when written, and the port register
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    wire [64:0] queue_word [0:QUEUE_DEPTH - 1];

    // A word goes straight to the port register when the queue is empty and
    // the port is free.
    wire taken = port_valid && out_ready && port_enable;
    wire port_free = !port_valid || taken;
    wire bypass = back_valid && queue_count == 3'd0 && port_free;
    wire enqueue = back_valid && !bypass;
    wire load_port = port_free && queue_count != 3'd0;

    genvar entry;

    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : queue_entry
            wire entry_clk;
            reg [64:0] held;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (enqueue && {30'd0, queue_write} == entry),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                held <= {back_last, back_data};

            assign queue_word[entry] = held;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            port_valid <= 1'b0;
        end else begin
            if (enqueue)
                queue_write <= queue_write + 2'd1;
            if (load_port)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'd0, enqueue} - {2'd0, load_port};
            if (load_port || bypass)
                port_valid <= 1'b1;
            else if (taken)
                port_valid <= 1'b0;
        end
    end

    wire [64:0] port_word = load_port ? queue_word[queue_read] : {back_last, back_data};

    always @(posedge clk) begin
        if (load_port || bypass)
            out_data <= port_word[63:0];
    end

    always @(posedge clk) begin
        if (reset)
            out_last <= 1'b0;
        else if (load_port || bypass)
            out_last <= port_word[64];
    end

    assign out_valid = port_valid && port_enable;

    // checks start at the first reset, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (reset)
            checking <= 1'b1;

    integer check;

    always @(posedge clk) begin
        if (checking)
            output_queue_overflow: assert (!(!reset && enqueue && queue_count == QUEUE_DEPTH && !load_port));
        if (checking && !reset && send_header0) begin
            for (check = 0; check < LANES; check = check + 1)
                lane_has_an_empty_slice: assert (!(lengths[6 * check +: 6] == 6'd0));
        end
        if (checking)
            read_past_the_end_of_lane: assert (!(!reset && send_data && offset >= lane_length));
    end

endmodule
