// Scan shift through every chain of a level netlist (TOP_LEVEL for the top)
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 38;
`else
    localparam int CHAINS = 4;
`endif
    localparam int LIMIT = 2000;
    localparam int WINDOW = 4096;
    localparam int PATTERN = 1024;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #5 clk = ~clk;

    // Both clocks shift at 100 MHz. Every other input is left open, since
    // scan_en keeps the functional data off the flops.
`ifdef TOP_LEVEL
    rawenc dut (
        .clk        (clk),
        .ring_clk   (clk),
        .rst_n      (1'b1),
        .ring_rst_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    rawenc_lane dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    int          length [CHAINS];
    logic        inverts [CHAINS];
    int          errors [CHAINS];
    int          failures = 0;
    int          flops = 0;
    int          longest = 0;
    logic [CHAINS-1:0] settled;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] sent [$];

    // scan_out is sampled before each new bit goes in, so a chain of
    // length L shows in cycle u the bit sent in cycle u - L.
    task automatic shift(input logic [CHAINS-1:0] bits);
        @(negedge clk);
        seen = scan_out;
        scan_in = bits;
    endtask

    initial begin
        int expected_flops;
        if (!$value$plusargs("flops=%d", expected_flops)) begin
            $display("scan_shift_tb: +flops=N, the netlist's scan flop count, is missing");
            $fatal(1);
        end

        // flush with zeros
        repeat (WINDOW) shift('0);
        shift('0);
        settled = seen;

        // one marker bit per chain
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = -1;
            inverts[c] = settled[c];
        end
        shift('1);
        for (int u = 1; u <= WINDOW; u++) begin
            shift('0);
            for (int c = 0; c < CHAINS; c++) begin
                if (seen[c] != settled[c]) begin
                    // A second bit out of the chain marks it broken.
                    if (length[c] < 0)
                        length[c] = u;
                    else
                        length[c] = 0;
                end
            end
        end

        // random pattern against the learnt length and polarity
        for (int c = 0; c < CHAINS; c++) begin
            errors[c] = 0;
            if (length[c] > longest) longest = length[c];
        end
        for (int u = 0; u < longest + PATTERN; u++) begin
            logic [CHAINS-1:0] bits;
            for (int c = 0; c < CHAINS; c++) bits[c] = $urandom_range(1);
            shift(bits);
            sent.push_back(bits);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] > 0 && u >= length[c] && seen[c] != (sent[u - length[c]][c] ^ inverts[c]))
                    errors[c]++;
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            string state;
            if (length[c] < 0) begin
                state = $sformatf("broken, no marker within %0d cycles", WINDOW);
            end else if (length[c] == 0) begin
                state = "broken, the marker came out more than once";
            end else if (errors[c] != 0) begin
                state = $sformatf("broken, %0d of %0d random bits wrong", errors[c], longest + PATTERN - length[c]);
            end else if (length[c] > LIMIT) begin
                state = $sformatf("over %0d flops", LIMIT);
            end else begin
                state = inverts[c] ? "ok, inverting" : "ok";
            end
            if (length[c] <= 0 || errors[c] != 0 || length[c] > LIMIT) failures++;
            if (length[c] > 0) flops += length[c];
            if (length[c] > 0)
                $display("chain %2d: %4d flops, %s", c, length[c], state);
            else
                $display("chain %2d: %s", c, state);
        end

        if (flops != expected_flops) begin
            $display("scan_shift_tb: chains hold %0d flops, the netlist %0d", flops, expected_flops);
            failures++;
        end
        $display("FIGURE scan_longest_chain %0d", longest);
        if (failures != 0) begin
            $display("SCAN FAIL: %0d faults", failures);
            $fatal(1);
        end
        $display("SCAN PASS: %0d chains, %0d flops", CHAINS, flops);
        $finish;
    end

endmodule
