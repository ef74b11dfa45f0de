// Ring side of the register ring: the serial chain, the ring registers and
// both handshakes with the core, all on ring_clk.
module config_ring (
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          test_mode,
    input  wire          ring_shift,
    input  wire          ring_update,
    input  wire          ring_capture,
    input  wire          ring_si,
    output wire          ring_so,

    output reg           config_request,
    output reg  [453:0]  ring_config,
    input  wire          config_ack,
    input  wire          reload_request,

    input  wire          status_request,
    input  wire [29:0]   status_copy,
    output reg           status_ack
);

    localparam CHAIN_BITS = 486;

    // scale table entries 31 down to 0
    localparam [383:0] DEFAULT_TABLE = {
        12'd19, 12'd22, 12'd26, 12'd32, 12'd38, 12'd45, 12'd53, 12'd64,
        12'd76, 12'd90, 12'd107, 12'd128, 12'd152, 12'd181, 12'd215, 12'd256,
        12'd304, 12'd362, 12'd430, 12'd512, 12'd608, 12'd724, 12'd861, 12'd1024,
        12'd1217, 12'd1448, 12'd1722, 12'd2048, 12'd2435, 12'd2896, 12'd3444, 12'd4095
    };

    localparam [453:0] DEFAULTS = {DEFAULT_TABLE, 24'd262144, 24'd65536, 16'd16000, 5'd12, 1'b0};

    wire ack_seen;
    wire reload_seen;
    wire status_request_seen;

    sync_bit u_ack_sync (
        .clk (ring_clk),
        .d   (config_ack),
        .q   (ack_seen)
    );

    sync_bit u_reload_sync (
        .clk (ring_clk),
        .d   (reload_request),
        .q   (reload_seen)
    );

    sync_bit u_status_sync (
        .clk (ring_clk),
        .d   (status_request),
        .q   (status_request_seen)
    );

    reg [CHAIN_BITS - 1:0] chain;

    // configuration handshake
    reg refused;
    reg defaults_due;

    wire busy = config_request || ack_seen;
    wire pending = busy || reload_seen;

    // A ring reset in the middle of a handshake withdraws the request at
    // once, but the registers go back to their defaults only once the
    // handshake is idle: the core may still be copying them in the few clk
    // cycles its synchronizer lags.
    wire load_chain = ring_rst_n && ring_update && !busy;
    wire load_defaults = !busy && (!ring_rst_n || defaults_due) && !load_chain;
    wire registers_clk;

    clock_gate u_registers_gate (
        .clk         (ring_clk),
        .enable      (load_chain || load_defaults),
        .test_enable (test_mode),
        .gated_clk   (registers_clk)
    );

    always @(posedge registers_clk)
        ring_config <= load_chain ? chain[CHAIN_BITS - 1:32] : DEFAULTS;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            config_request <= 1'b0;
            refused <= 1'b0;
            defaults_due <= busy;
        end else begin
            if (load_chain) begin
                config_request <= 1'b1;
                defaults_due <= 1'b0;
            end else if (load_defaults) begin
                defaults_due <= 1'b0;
            end else if (reload_seen && !busy) begin
                config_request <= 1'b1;
            end else if (config_request && ack_seen) begin
                config_request <= 1'b0;
            end

            if (ring_update && busy)
                refused <= 1'b1;
        end
    end

    // status copy
    reg [29:0] status;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status_ack <= 1'b0;
            status <= 30'd0;
        end else if (status_request_seen && !status_ack) begin
            status <= status_copy;
            status_ack <= 1'b1;
        end else if (!status_request_seen) begin
            status_ack <= 1'b0;
        end
    end

    // chain
    wire chain_clk;

    clock_gate u_chain_gate (
        .clk         (ring_clk),
        .enable      (!ring_rst_n || ring_capture || ring_shift),
        .test_enable (test_mode),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        if (!ring_rst_n)
            chain <= {DEFAULTS, 32'd0};
        else if (ring_capture)
            chain <= {ring_config, refused, pending, status};
        else
            chain <= {ring_si, chain[CHAIN_BITS - 1:1]};
    end

    assign ring_so = chain[0];

endmodule
