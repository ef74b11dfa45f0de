// Lane bookkeeping on the free-running clock.
// It counts rows held in the transpose stores for row_room, keeps the three
// coefficient slots as a ring (allocated by the column pass, ready once
// written, freed when the coder has read the last coefficient), and starts
// a slice in the coder once the scale of the slice's tag is held and the
// slice's buffer slot is free. Events from the gated units are taken only in
// cycles in which their clock runs.
module lane_control (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       row_arrived,
    input  wire [1:0] row_plane,
    input  wire       release_green,
    input  wire       release_chroma,
    output wire       row_room_next,
    input  wire       allocate,
    input  wire       allocate_chroma,
    input  wire       block_written,
    output wire       slot_free,
    output reg  [1:0] free_slot,
    input  wire       held_valid,
    input  wire       held_tag,
    input  wire       stall,
    input  wire [1:0] buffer_free,
    input  wire       take,
    input  wire       read_valid,
    input  wire       read_end,
    input  wire       final_code,
    input  wire       slice_sent,
    output wire       advance,
    output wire       may_take,
    output reg  [1:0] take_slot,
    output wire [1:0] take_plane,
    output wire       take_first,
    output wire       take_final,
    output wire       count_event,
    output wire       coding
);

    // rows waiting in the transpose stores, counted from the input register
    reg [4:0] rows_held;
    reg [1:0] chroma_plane;

    wire [4:0] rows_released = release_green || release_chroma ? 5'd8 : 5'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            rows_held <= 5'd0;
            chroma_plane <= 2'd0;
        end else begin
            rows_held <= rows_held + {4'd0, row_arrived} - rows_released;
            if (row_arrived && row_plane != 2'd0)
                chroma_plane <= row_plane;
        end
    end

    // coefficient slots
    reg [1:0] slots_used;
    reg [1:0] slots_ready;
    reg [1:0] slot_plane [0:2];

    wire taken = take && advance;
    wire slot_done = read_valid && read_end && advance;

    assign slot_free = slots_used != 2'd3;
    assign take_plane = take_slot == 2'd0 ? slot_plane[0] : take_slot == 2'd1 ? slot_plane[1] : slot_plane[2];

    integer s;

    always @(posedge clk) begin
        if (!reset_n) begin
            slots_used <= 2'd0;
            slots_ready <= 2'd0;
            free_slot <= 2'd0;
            take_slot <= 2'd0;
            for (s = 0; s < 3; s = s + 1)
                slot_plane[s] <= 2'd0;
        end else begin
            slots_used <= slots_used + {1'b0, allocate} - {1'b0, slot_done};
            slots_ready <= slots_ready + {1'b0, block_written} - {1'b0, taken};
            if (allocate) begin
                slot_plane[free_slot] <= allocate_chroma ? chroma_plane : 2'd0;
                free_slot <= free_slot == 2'd2 ? 2'd0 : free_slot + 2'd1;
            end
            if (taken)
                take_slot <= take_slot == 2'd2 ? 2'd0 : take_slot + 2'd1;
        end
    end

    assign row_room_next = rows_held == 5'd0 && slot_free;

    // slices in the coder
    reg       slice_active;
    reg       parity;
    reg [1:0] blocks_taken;
    reg       counted;

    wire start = !slice_active && held_valid && held_tag == parity
                 && buffer_free[parity] && slots_ready != 2'd0;
    // The slice ends once its last word is in the output register.
    wire done = slice_sent;

    assign advance = slice_active && !stall;
    assign may_take = slice_active && blocks_taken != 2'd3 && slots_ready != 2'd0;
    assign take_first = blocks_taken == 2'd0;
    assign take_final = blocks_taken == 2'd2;
    assign count_event = final_code && advance;
    assign coding = slice_active && !counted;

    always @(posedge clk) begin
        if (!reset_n) begin
            slice_active <= 1'b0;
            parity <= 1'b0;
            blocks_taken <= 2'd0;
            counted <= 1'b0;
        end else begin
            if (start) begin
                slice_active <= 1'b1;
                blocks_taken <= 2'd0;
                counted <= 1'b0;
            end else if (done) begin
                slice_active <= 1'b0;
                parity <= !parity;
            end
            if (taken)
                blocks_taken <= blocks_taken + 2'd1;
            if (count_event)
                counted <= 1'b1;
        end
    end

    // store bounds, scale tag, one count a slice
    // checks start once a reset has been seen, not at power-up
    reg checking = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            checking <= 1'b1;

    always @(negedge clk) begin
        if (reset_n && checking) begin
            coefficient_store_overflow: assert (!(allocate && slots_used == 2'd3));
            block_without_slot: assert (!(block_written && slots_ready == slots_used));
            quantized_without_scale: assert (!(read_valid && advance && !(held_valid && held_tag == parity)));
            second_count: assert (!(count_event && counted));
            slice_without_count: assert (!(done && !counted));
        end
    end

endmodule
