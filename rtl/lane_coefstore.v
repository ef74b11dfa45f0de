// Coefficient store of three block slots, written a column at a time and read one coefficient a cycle
module lane_coefstore (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         write,
    input  wire [1:0]   write_slot,
    input  wire [2:0]   write_column,
    input  wire [127:0] write_data,
    input  wire [1:0]   read_slot,
    input  wire [2:0]   read_row,
    input  wire [2:0]   read_column,
    output wire [15:0]  read_data
);

    // Entry 8*slot+u holds column u of a slot, c[v][u] in bits 16v+15:16v.
    // As in the transpose stores, each entry has a clock gate opened by its write.
    wire [24*128-1:0] entries;

    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : g_entry
            wire        entry_clk;
            reg [127:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write && {write_slot, write_column} == g || !reset_n),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!reset_n)
                    entry <= 128'd0;
                else
                    entry <= write_data;
            end

            assign entries[128*g +: 128] = entry;
        end
    endgenerate

    // The column is picked in each slot first, then the slot. Slot 3 never
    // occurs and reads as slot 2, so that every address is defined.
    wire [1023:0] slot_0 = entries[0*1024 +: 1024];
    wire [1023:0] slot_1 = entries[1*1024 +: 1024];
    wire [1023:0] slot_2 = entries[2*1024 +: 1024];
    wire [127:0]  column_0 = slot_0[128*read_column +: 128];
    wire [127:0]  column_1 = slot_1[128*read_column +: 128];
    wire [127:0]  column_2 = slot_2[128*read_column +: 128];
    wire [127:0]  column = read_slot == 2'd0 ? column_0 : read_slot == 2'd1 ? column_1 : column_2;

    assign read_data = column[16*read_row +: 16];

endmodule
