// Core reset: synchronizer, stretch, the register that drives the reset
// tree, and the scan-test bypass
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire core_reset,
    output wire port_enable,
    output reg  lane_rst_n
);

    wire released;

    sync_bit u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    // stretch, three cycles past the synchronizer
    reg [1:0] hold_count;
    reg       hold;

    always @(posedge clk) begin
        if (!released) begin
            hold_count <= 2'd0;
            hold <= 1'b1;
        end else begin
            if (hold_count != 2'd2)
                hold_count <= hold_count + 2'd1;
            hold <= hold_count != 2'd2;
        end
    end

    // The reset tree is driven from a register, so the logic enters and
    // leaves reset one cycle after the synchronizer and the stretch say. The
    // ports are gated by both, so that no transfer is taken from the cycle in
    // which the synchronizer output falls to the last cycle of the logic's
    // reset.
    reg tree_reset;

    always @(posedge clk)
        tree_reset <= !released || hold;

    assign core_reset = test_mode ? !rst_n : tree_reset;
    assign port_enable = test_mode ? rst_n : released && !hold && !tree_reset;

    // lane reset, one register from the top
    always @(posedge clk)
        lane_rst_n <= !core_reset;

endmodule
