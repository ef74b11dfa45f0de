// Unit test of the lane tile against the reference model's lane dumps
`timescale 1ns / 1ps

module lane_tb;

    localparam LANES = 8;
    localparam ESTIMATORS = 4;
    localparam TRANSFERS = 192;
    localparam MAX_SLICES = 160;
    localparam MAX_WORDS = 16384;
    localparam TIMEOUT = 400000;

    reg clk = 1'b0;

    always #0.5 clk = !clk;

    // lane ports
    reg                     rst_n = 1'b0;
    reg  [LANES-1:0]        row_valid = 0;
    reg  [1:0]              row_plane = 0;
    reg  [103:0]            row_data = 0;
    wire [LANES-1:0]        row_room;
    reg                     scale_valid = 1'b0;
    reg                     scale_tag = 1'b0;
    reg                     scale_estimate = 1'b0;
    reg  [11:0]             scale_value = 0;
    reg  [12*ESTIMATORS-1:0] scale_candidates = 0;
    wire [LANES-1:0]        word_valid;
    wire [LANES-1:0]        word_last;
    wire [63:0]             word_data [0:LANES-1];
    reg  [LANES-1:0]        word_stall = 0;
    reg  [1:0]              word_slot_free [0:LANES-1];
    wire [LANES-1:0]        count_valid;
    wire [11:0]             count_bits [0:LANES-1];
    wire [12*ESTIMATORS-1:0] count_estimates [0:LANES-1];
    wire [3:0]              scan_out [0:LANES-1];

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            rawenc_lane #(
                .ESTIMATORS (ESTIMATORS)
            ) u_lane (
                .clk              (clk),
                .rst_n            (rst_n),
                .test_mode        (1'b0),
                .scan_en          (1'b0),
                .scan_in          (4'd0),
                .scan_out         (scan_out[g]),
                .row_valid        (row_valid[g]),
                .row_plane        (row_plane),
                .row_data         (row_data),
                .row_room         (row_room[g]),
                .scale_valid      (scale_valid),
                .scale_tag        (scale_tag),
                .scale_estimate   (scale_estimate),
                .scale_value      (scale_value),
                .scale_candidates (scale_candidates),
                .word_valid       (word_valid[g]),
                .word_last        (word_last[g]),
                .word_data        (word_data[g]),
                .word_stall       (word_stall[g]),
                .word_slot_free   (word_slot_free[g]),
                .count_valid      (count_valid[g]),
                .count_bits       (count_bits[g]),
                .count_estimates  (count_estimates[g])
            );
        end
    endgenerate

    // model dumps
    reg [103:0]              bus_data [0:MAX_SLICES*TRANSFERS-1];
    reg [2:0]                bus_lane [0:MAX_SLICES*TRANSFERS-1];
    reg [1:0]                bus_plane [0:MAX_SLICES*TRANSFERS-1];
    reg                      slice_estimate [0:MAX_SLICES-1];
    reg [11:0]               slice_value [0:MAX_SLICES-1];
    reg [12*ESTIMATORS-1:0]  slice_candidates [0:MAX_SLICES-1];
    reg [63:0]               expect_data [0:LANES-1][0:MAX_WORDS-1];
    reg                      expect_last [0:LANES-1][0:MAX_WORDS-1];
    reg [11:0]               expect_bits [0:LANES-1][0:MAX_SLICES-1];
    reg [12*ESTIMATORS-1:0]  expect_estimates [0:LANES-1][0:MAX_SLICES-1];
    integer                  expect_words [0:LANES-1];
    integer                  word_start [0:LANES-1][0:MAX_SLICES];
    integer                  slices;

    string dump;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $error("%s", message);
    endtask

    function automatic integer open_dump(input string name);
        integer handle;
        handle = $fopen({dump, "/", name}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s/%s", dump, name);
        return handle;
    endfunction

    task automatic read_rows;
        integer handle;
        integer fields;
        integer slice;
        integer position;
        integer lane;
        integer plane;
        reg [15:0] s0, s1, s2, s3, s4, s5, s6, s7;
        string line;
        handle = open_dump("top_rows.txt");
        slices = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#")
                continue;
            fields = $sscanf(line, "%d %d %d %d %h %h %h %h %h %h %h %h",
                             slice, position, lane, plane, s0, s1, s2, s3, s4, s5, s6, s7);
            if (fields != 12 || slice >= MAX_SLICES || position >= TRANSFERS)
                $fatal(1, "bad row line: %s", line);
            bus_lane[slice*TRANSFERS+position] = lane[2:0];
            bus_plane[slice*TRANSFERS+position] = plane[1:0];
            bus_data[slice*TRANSFERS+position] = {s7[12:0], s6[12:0], s5[12:0], s4[12:0],
                                                  s3[12:0], s2[12:0], s1[12:0], s0[12:0]};
            if (slice + 1 > slices)
                slices = slice + 1;
        end
        $fclose(handle);
    endtask

    task automatic read_scales;
        integer handle;
        integer fields;
        integer slice;
        integer epoch;
        integer tag;
        integer estimate;
        reg [11:0] value, c0, c1, c2, c3;
        string line;
        handle = open_dump("lane0_scale.txt");
        while ($fgets(line, handle) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#")
                continue;
            fields = $sscanf(line, "%d %d %d %d %h %h %h %h %h",
                             slice, epoch, tag, estimate, value, c0, c1, c2, c3);
            if (fields != 9 || slice >= MAX_SLICES || epoch != 0 || tag != slice % 2)
                $fatal(1, "bad scale line: %s", line);
            slice_estimate[slice] = estimate[0];
            slice_value[slice] = value;
            slice_candidates[slice] = {c3, c2, c1, c0};
        end
        $fclose(handle);
    endtask

    task automatic read_lane(input integer lane);
        integer handle;
        integer fields;
        integer slice;
        integer last;
        reg [63:0] data;
        reg [11:0] bits, e0, e1, e2, e3;
        string line;
        handle = open_dump($sformatf("lane%0d_words.txt", lane));
        expect_words[lane] = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#")
                continue;
            fields = $sscanf(line, "%d %d %h", slice, last, data);
            if (fields != 3 || expect_words[lane] >= MAX_WORDS || slice >= MAX_SLICES)
                $fatal(1, "bad word line: %s", line);
            if (expect_words[lane] == 0 || expect_last[lane][expect_words[lane]-1])
                word_start[lane][slice] = expect_words[lane];
            expect_data[lane][expect_words[lane]] = data;
            expect_last[lane][expect_words[lane]] = last[0];
            expect_words[lane] = expect_words[lane] + 1;
        end
        $fclose(handle);
        word_start[lane][MAX_SLICES] = expect_words[lane];
        handle = open_dump($sformatf("lane%0d_counts.txt", lane));
        while ($fgets(line, handle) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#")
                continue;
            fields = $sscanf(line, "%d %h %h %h %h %h", slice, bits, e0, e1, e2, e3);
            if (fields != 6 || slice >= MAX_SLICES)
                $fatal(1, "bad count line: %s", line);
            expect_bits[lane][slice] = bits;
            expect_estimates[lane][slice] = {e3, e2, e1, e0};
        end
        $fclose(handle);
    endtask

    // run options
    integer seed = 1;
    integer pace = 0;
    integer cq_every = 0;
    integer busy_percent = 30;
    integer hold_every = 1500;
    integer hold_cycles = 70;
    integer drain_cycles = 200;
    integer reset_at = -1;
    integer reset_cycles = 4;

    // one generator for each process, so that runs repeat on any simulator
    reg [31:0] random_state [0:1];

    function automatic integer draw(input integer stream, input integer range);
        reg [31:0] state;
        state = random_state[stream];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        random_state[stream] = state;
        return (state & 32'h7fffffff) % range;
    endfunction

    integer cycle = 0;
    reg running = 1'b0;

    initial begin
        if (!$value$plusargs("dump=%s", dump))
            $fatal(1, "give the dump folder with +dump=FOLDER");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("pace=%d", pace));
        void'($value$plusargs("cq_every=%d", cq_every));
        void'($value$plusargs("busy=%d", busy_percent));
        void'($value$plusargs("hold_every=%d", hold_every));
        void'($value$plusargs("hold=%d", hold_cycles));
        void'($value$plusargs("drain=%d", drain_cycles));
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        random_state[0] = 32'h9e3779b9 ^ seed;
        random_state[1] = 32'h7f4a7c15 ^ seed;
        read_rows();
        read_scales();
        for (int lane = 0; lane < LANES; lane = lane + 1)
            read_lane(lane);
        $display("lane_tb: %0d slices, seed %0d, pace %0d, busy %0d%%, hold %0d cycles every %0d, drain %0d",
                 slices, seed, pace, busy_percent, hold_cycles, hold_every, drain_cycles);
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        running <= 1'b1;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // A reset in mid-traffic abandons the slice on the row bus and every
    // slice not yet counted. The run goes on from the next slice, whose scale
    // comes in the first cycle that the lane takes one, with tags from 0.
    reg     in_reset = 1'b0;
    integer restart_slice = 0;
    integer send_slice = 0;
    reg     sending = 1'b0;

    always @(posedge clk) begin
        if (running && cycle == reset_at) begin
            restart_slice = send_slice + (sending ? 1 : 0);
            rst_n <= 1'b0;
            in_reset <= 1'b1;
            $display("lane_tb: reset at cycle %0d, the run goes on from slice %0d", cycle, restart_slice);
        end
        if (running && cycle == reset_at + reset_cycles) begin
            rst_n <= 1'b1;
            in_reset <= 1'b0;
        end
    end

    // In constant-quality slices the estimators must report zero.
    function automatic reg slice_estimates(input integer slice);
        if (cq_every > 0 && slice % cq_every == cq_every - 1)
            return 1'b0;
        return slice_estimate[slice];
    endfunction

    // distributor, which starts a slice once every lane shows room and sends it without a gap
    reg [LANES-1:0] room_seen = 0;
    integer send_position = 0;
    integer last_start = -1000000;
    integer last_row_cycle [0:LANES-1][0:MAX_SLICES-1];

    always @(posedge clk) begin
        integer index;
        reg go;
        room_seen <= row_room;
        row_valid <= 0;
        go = sending && !in_reset;
        if (in_reset) begin
            sending <= 1'b0;
            send_slice <= restart_slice;
        end else if (running && !sending && send_slice < slices && &room_seen && cycle - last_start >= pace) begin
            go = 1'b1;
            sending <= 1'b1;
            last_start <= cycle;
            send_position = 0;
        end
        if (go) begin
            index = send_slice * TRANSFERS + send_position;
            row_valid <= 8'd1 << bus_lane[index];
            row_plane <= bus_plane[index];
            row_data <= bus_data[index];
            last_row_cycle[bus_lane[index]][send_slice] <= cycle + 1;
            if (send_position == TRANSFERS - 1) begin
                sending <= 1'b0;
                send_slice <= send_slice + 1;
            end
            send_position = send_position + 1;
        end
    end

    // scale of slice n + 1 a few cycles after the last lane's count of slice n
    integer counts_seen [0:LANES-1];
    integer scale_slice = 0;
    integer scale_due = -1;
    integer tag_base = 0;

    always @(posedge clk) begin
        reg all_counted;
        scale_valid <= 1'b0;
        all_counted = 1'b1;
        for (int lane = 0; lane < LANES; lane = lane + 1)
            if (counts_seen[lane] < scale_slice)
                all_counted = 1'b0;
        if (in_reset) begin
            scale_slice <= restart_slice;
            tag_base <= restart_slice;
            scale_due <= -1;
        end else if (reset_at >= 0 && cycle == reset_at + reset_cycles) begin
            scale_due <= cycle + 1;
        end else if (running && scale_slice < slices && all_counted) begin
            if (scale_due < 0) begin
                scale_due <= cycle + 5 + draw(0, 8) + (draw(0, 10) == 0 ? draw(0, 120) : 0);
            end else if (cycle >= scale_due) begin
                scale_valid <= 1'b1;
                scale_tag <= (scale_slice - tag_base) % 2;
                scale_estimate <= slice_estimates(scale_slice);
                scale_value <= slice_value[scale_slice];
                scale_candidates <= slice_candidates[scale_slice];
                scale_slice <= scale_slice + 1;
                scale_due <= -1;
            end
        end
    end

    // lane buffers, each a four-word queue filled from the port and drained while the merger is not reading
    integer queue [0:LANES-1];
    reg [3:0] queue_last [0:LANES-1];
    integer hold_left [0:LANES-1];
    integer write_slice [0:LANES-1];
    integer drain_slice [0:LANES-1];
    reg first_word [0:LANES-1];
    reg [1:0] slot_busy [0:LANES-1];
    integer free_due [0:LANES-1][0:1];
    integer stall_cycles = 0;
    integer longest_stall = 0;
    integer stall_run [0:LANES-1];

    initial begin
        for (int lane = 0; lane < LANES; lane = lane + 1) begin
            queue[lane] = 0;
            queue_last[lane] = 0;
            hold_left[lane] = 0;
            write_slice[lane] = 0;
            drain_slice[lane] = 0;
            first_word[lane] = 1'b1;
            slot_busy[lane] = 2'b00;
            free_due[lane][0] = -1;
            free_due[lane][1] = -1;
            word_slot_free[lane] = 2'b00;
            counts_seen[lane] = 0;
            stall_run[lane] = 0;
        end
    end

    always @(posedge clk) begin
        integer next;
        integer slot;
        reg busy;
        reg drain;
        reg [3:0] lasts;
        for (int lane = 0; lane < LANES; lane = lane + 1) begin
            if (in_reset) begin
                queue[lane] = 0;
                queue_last[lane] = 0;
                write_slice[lane] = restart_slice;
                drain_slice[lane] = restart_slice;
                first_word[lane] = 1'b1;
                slot_busy[lane] = 2'b00;
                free_due[lane][0] = -1;
                free_due[lane][1] = -1;
                word_stall[lane] <= 1'b0;
                word_slot_free[lane] <= 2'b11;
                continue;
            end

            // merger holds the port at random, and now and then for a long stretch
            if (hold_left[lane] > 0)
                hold_left[lane] = hold_left[lane] - 1;
            else if (hold_every > 0 && (cycle + 97 * lane) % hold_every == hold_every - 1)
                hold_left[lane] = hold_cycles;
            busy = hold_left[lane] > 0 || draw(1, 100) < busy_percent;

            // queue to SRAM, with a slot freed some time after its last word
            drain = queue[lane] > 0 && !busy;
            lasts = queue_last[lane];
            next = queue[lane];
            if (drain) begin
                if (lasts[0]) begin
                    slot = (drain_slice[lane] - restart_slice) % 2;
                    free_due[lane][slot] = cycle + draw(1, drain_cycles + 1)
                                           + (draw(1, 6) == 0 ? 3 * draw(1, drain_cycles + 1) : 0);
                    drain_slice[lane] = drain_slice[lane] + 1;
                end
                lasts = {1'b0, lasts[3:1]};
                next = next - 1;
            end

            // port to queue
            if (rst_n && word_valid[lane]) begin
                slot = (write_slice[lane] - restart_slice) % 2;
                if (first_word[lane] && slot_busy[lane][slot])
                    fail($sformatf("lane %0d wrote slice %0d into slot %0d before it was free",
                                   lane, write_slice[lane], slot));
                slot_busy[lane][slot] = 1'b1;
                first_word[lane] = word_last[lane];
                if (next < 4)
                    lasts[next] = word_last[lane];
                next = next + 1;
                if (word_last[lane])
                    write_slice[lane] = write_slice[lane] + 1;
            end
            if (next > 4)
                fail($sformatf("lane %0d overflowed its write queue", lane));
            queue[lane] = next;
            queue_last[lane] = lasts;

            for (int s = 0; s < 2; s = s + 1)
                if (free_due[lane][s] >= 0 && cycle >= free_due[lane][s]) begin
                    slot_busy[lane][s] = 1'b0;
                    free_due[lane][s] = -1;
                end

            word_stall[lane] <= next >= 2;
            word_slot_free[lane] <= ~slot_busy[lane];

            if (word_stall[lane]) begin
                stall_cycles = stall_cycles + 1;
                stall_run[lane] = stall_run[lane] + 1;
                if (stall_run[lane] > longest_stall)
                    longest_stall = stall_run[lane];
            end else begin
                stall_run[lane] = 0;
            end
        end
    end

    // compare words and counts
    integer words_seen [0:LANES-1];
    integer words_compared = 0;
    integer counts_compared = 0;
    integer latency_low = 1000000;
    integer latency_high = 0;
    integer lane_latency [0:LANES-1];

    initial
        for (int lane = 0; lane < LANES; lane = lane + 1) begin
            words_seen[lane] = 0;
            lane_latency[lane] = 1000000;
        end

    always @(posedge clk) begin
        integer index;
        integer slice;
        integer latency;
        reg [12*ESTIMATORS-1:0] estimates;
        for (int lane = 0; lane < LANES; lane = lane + 1) begin
            if (in_reset || (reset_at >= 0 && cycle == reset_at + reset_cycles)) begin
                // outputs are quiet from the second cycle of the lane's own reset
                if (cycle >= reset_at + 3 && (word_valid[lane] !== 1'b0 || count_valid[lane] !== 1'b0
                                              || row_room[lane] !== 1'b0))
                    fail($sformatf("lane %0d output active in reset", lane));
                words_seen[lane] = word_start[lane][restart_slice];
                counts_seen[lane] <= restart_slice;
                continue;
            end
            if (rst_n && $isunknown({row_room[lane], word_valid[lane], word_last[lane], count_valid[lane]}))
                fail($sformatf("lane %0d has an unknown control output", lane));
            if (rst_n && word_valid[lane]) begin
                index = words_seen[lane];
                if (index >= expect_words[lane])
                    fail($sformatf("lane %0d sent word %0d, beyond the expected %0d", lane, index,
                                   expect_words[lane]));
                else if (word_data[lane] !== expect_data[lane][index]
                         || word_last[lane] !== expect_last[lane][index])
                    fail($sformatf("lane %0d word %0d: got %0d %h, expected %0d %h", lane, index,
                                   word_last[lane], word_data[lane], expect_last[lane][index],
                                   expect_data[lane][index]));
                words_seen[lane] = index + 1;
                words_compared = words_compared + 1;
            end
            if (rst_n && count_valid[lane]) begin
                slice = counts_seen[lane];
                estimates = slice_estimates(slice) ? expect_estimates[lane][slice] : 0;
                if (slice >= slices)
                    fail($sformatf("lane %0d count_valid beyond the last slice", lane));
                else if (count_bits[lane] !== expect_bits[lane][slice]
                         || count_estimates[lane] !== estimates)
                    fail($sformatf("lane %0d slice %0d counts: got %h %h, expected %h %h", lane, slice,
                                   count_bits[lane], count_estimates[lane], expect_bits[lane][slice],
                                   estimates));
                latency = cycle - last_row_cycle[lane][slice];
                if (latency < latency_low)
                    latency_low = latency;
                if (latency > latency_high)
                    latency_high = latency;
                if (latency < lane_latency[lane])
                    lane_latency[lane] = latency;
                counts_seen[lane] <= slice + 1;
                counts_compared = counts_compared + 1;
            end
        end
    end

    // end of run
    always @(posedge clk) begin
        reg finished;
        finished = running;
        for (int lane = 0; lane < LANES; lane = lane + 1)
            if (words_seen[lane] < expect_words[lane] || counts_seen[lane] < slices)
                finished = 1'b0;
        if (finished || cycle >= TIMEOUT) begin
            if (!finished)
                fail($sformatf("timed out at cycle %0d", cycle));
            $display("lane_tb: %0d slices, %0d words and %0d counts compared over %0d lanes",
                     slices, words_compared, counts_compared, LANES);
            $display("lane_tb: last row to count_valid %0d to %0d cycles, least by lane %0d %0d %0d %0d %0d %0d %0d %0d",
                     latency_low, latency_high, lane_latency[0], lane_latency[1], lane_latency[2],
                     lane_latency[3], lane_latency[4], lane_latency[5], lane_latency[6], lane_latency[7]);
            $display("lane_tb: word_stall high %0d lane-cycles, longest %0d", stall_cycles, longest_stall);
            $display("lane_tb: %0d cycles, %0d errors", cycle, errors);
            if (errors == 0)
                $display("lane_tb: PASS");
            else
                $fatal(1, "lane_tb: FAIL");
            $finish;
        end
    end

endmodule
