// One lane's coded-word buffer: a 128x64 macro in two slots of 64 words,
// slot s holding the slices of tag s. The merger's read always has the
// port, so the lane's words wait in a four-word queue and are written in
// the cycles that the merger leaves free. The lane stalls while two or more
// words wait, and the merger reads only words already written. The merger
// sits at the far end of the band, so its requests are registered here on
// the way in and the read data on the way out.
module code_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,

    input  wire         word_valid,
    input  wire         word_last,
    input  wire [63:0]  word_data,
    output reg          word_stall,
    output reg  [1:0]   word_slot_free,

    input  wire         read_request,
    input  wire [6:0]   read_address,
    output reg  [63:0]  read_data,
    input  wire         release_request,
    input  wire         release_slot,

    output reg  [1:0]   slot_done,
    output reg  [11:0]  slot_length,
    output reg  [11:0]  slot_written
);

    localparam DEPTH = 4;

    // merger requests
    reg       read_now;
    reg [6:0] read_address_now;
    reg       release_now;
    reg       release_slot_now;

    always @(posedge clk) begin
        if (reset) begin
            read_now <= 1'b0;
            release_now <= 1'b0;
        end else begin
            read_now <= read_request;
            release_now <= release_request;
        end
        read_address_now <= read_address;
        release_slot_now <= release_slot;
    end

    // Write queue, four entries in a ring. Each entry is clocked only in the
    // cycle it is written, so it needs no hold mux.
    reg [1:0] fill_pointer;
    reg [1:0] head_pointer;
    reg [2:0] count;

    wire       pop = count != 3'd0 && !read_now;
    wire [2:0] next_count = count + {2'd0, word_valid} - {2'd0, pop};
    wire [64:0] entry_word [0:DEPTH - 1];

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue_entry
            wire entry_clk;
            reg [64:0] held;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (word_valid && {30'd0, fill_pointer} == entry),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                held <= {word_last, word_data};

            assign entry_word[entry] = held;
        end
    endgenerate

    wire [64:0] head = entry_word[head_pointer];

    always @(posedge clk) begin
        if (reset) begin
            fill_pointer <= 2'd0;
            head_pointer <= 2'd0;
        end else begin
            if (word_valid)
                fill_pointer <= fill_pointer + 2'd1;
            if (pop)
                head_pointer <= head_pointer + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            word_stall <= 1'b0;
        end else begin
            count <= next_count;
            word_stall <= next_count >= 3'd2;
        end
    end

    // Words leave the queue in order, so the head's address is a counter.
    reg       store_slot;
    reg [5:0] store_offset;

    wire [63:0] macro_data;

    sram_code u_sram (
        .rd_out  (macro_data),
        .addr_in (read_now ? read_address_now : {store_slot, store_offset}),
        .we_in   (!read_now),
        .wd_in   (head[63:0]),
        .clk     (clk),
        .ce_in   (read_now || pop)
    );

    // Read data are registered beside the macro, so that the run east along
    // the band to the merger starts from a flop and not from the macro's
    // slow output. The register loads in every cycle and needs no enable,
    // because the merger takes each word in the cycle after the read.
    always @(posedge clk)
        read_data <= macro_data;

    // slot bookkeeping
    reg       fill_slot;
    reg [5:0] fill_offset;

    wire [5:0] filled = fill_offset + 6'd1;
    wire [5:0] stored = store_offset + 6'd1;

    always @(posedge clk) begin
        if (reset) begin
            fill_slot <= 1'b0;
            fill_offset <= 6'd0;
            store_slot <= 1'b0;
            store_offset <= 6'd0;
            word_slot_free <= 2'b11;
            slot_done <= 2'b00;
            slot_written <= 12'd0;
        end else begin
            if (word_valid) begin
                word_slot_free[fill_slot] <= 1'b0;
                if (word_last) begin
                    slot_done[fill_slot] <= 1'b1;
                    if (fill_slot)
                        slot_length[11:6] <= filled;
                    else
                        slot_length[5:0] <= filled;
                    fill_slot <= !fill_slot;
                    fill_offset <= 6'd0;
                end else begin
                    fill_offset <= filled;
                end
            end

            if (pop) begin
                if (store_slot)
                    slot_written[11:6] <= stored;
                else
                    slot_written[5:0] <= stored;
                if (head[64]) begin
                    store_slot <= !store_slot;
                    store_offset <= 6'd0;
                end else begin
                    store_offset <= stored;
                end
            end

            if (release_now) begin
                word_slot_free[release_slot_now] <= 1'b1;
                slot_done[release_slot_now] <= 1'b0;
                if (release_slot_now)
                    slot_written[11:6] <= 6'd0;
                else
                    slot_written[5:0] <= 6'd0;
            end
        end
    end

    // checks start at the first reset, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (reset)
            checking <= 1'b1;

    always @(posedge clk) begin
        if (checking)
            write_queue_overflow: assert (!(!reset && word_valid && count == DEPTH && !pop));
        if (checking)
            word_for_a_slot_that_is_being_released: assert (!(!reset && word_valid && release_now && release_slot_now == fill_slot));
        if (checking)
            more_than_63_words_in_a_slice: assert (!(!reset && word_valid && fill_offset == 6'd63));
    end

endmodule
