// Core side of the register ring: the shadow and working configuration,
// the reload request, and the status copy passed to the ring.
module config_core (
    input  wire          clk,
    input  wire          reset,
    input  wire          test_mode,

    input  wire          config_request,
    input  wire [453:0]  ring_config,
    output reg           config_ack,
    output reg           reload_request,

    input  wire          config_apply,
    output reg           shadow_new,
    output wire          config_mode,
    output wire [4:0]    config_index,
    output wire [15:0]   config_drain,
    output wire [23:0]   config_low,
    output wire [23:0]   config_high,
    output wire [383:0]  config_table,

    input  wire [23:0]   status_fullness,
    input  wire [4:0]    status_index,
    input  wire          framing_error,
    output reg           status_request,
    output reg  [29:0]   status_copy,
    input  wire          status_ack
);

    wire request_seen;
    wire status_ack_seen;

    sync_bit u_request_sync (
        .clk (clk),
        .d   (config_request),
        .q   (request_seen)
    );

    sync_bit u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_seen)
    );

    // The ring holds its registers still from raising the request until it
    // sees the acknowledge fall, so they are copied in the first cycle the
    // synchronized request is seen.
    reg  [453:0] shadow;
    reg  [453:0] working;

    wire take = request_seen && !config_ack;
    wire apply = config_apply && shadow_new;
    wire shadow_clk;
    wire working_clk;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (shadow_clk)
    );

    clock_gate u_working_gate (
        .clk         (clk),
        .enable      (apply),
        .test_enable (test_mode),
        .gated_clk   (working_clk)
    );

    always @(posedge shadow_clk)
        shadow <= ring_config;

    always @(posedge working_clk)
        working <= shadow;

    // The reload is asked for only once the reset has ended, so that an
    // update the ring accepted during the reset is the one that serves it.
    reg reload_due;

    always @(posedge clk) begin
        if (reset) begin
            config_ack <= 1'b0;
            reload_due <= 1'b1;
            reload_request <= 1'b0;
            shadow_new <= 1'b0;
        end else begin
            if (take) begin
                config_ack <= 1'b1;
                reload_due <= 1'b0;
                reload_request <= 1'b0;
            end else begin
                reload_request <= reload_due;
                if (!request_seen)
                    config_ack <= 1'b0;
            end

            if (take)
                shadow_new <= 1'b1;
            else if (config_apply)
                shadow_new <= 1'b0;
        end
    end

    assign config_mode = working[0];
    assign config_index = working[5:1];
    assign config_drain = working[21:6];
    assign config_low = working[45:22];
    assign config_high = working[69:46];
    assign config_table = working[453:70];

    // Status goes out under its own handshake, one copy after another, and
    // the copy changes only while the handshake is idle. A core reset
    // withdraws the request, which the ring may still act on two or three
    // ring cycles later, so the first copy after a reset waits 63 cycles.
    localparam [5:0] SETTLE_CYCLES = 6'd63;

    reg [5:0] settle;

    always @(posedge clk) begin
        if (reset) begin
            status_request <= 1'b0;
            settle <= 6'd0;
        end else begin
            if (settle != SETTLE_CYCLES)
                settle <= settle + 6'd1;
            if (!status_request && !status_ack_seen && settle == SETTLE_CYCLES) begin
                status_copy <= {framing_error, status_index, status_fullness};
                status_request <= 1'b1;
            end else if (status_request && status_ack_seen) begin
                status_request <= 1'b0;
            end
        end
    end

endmodule
