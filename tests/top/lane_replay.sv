// Stand-in for the lane tile in top-level unit tests. It takes the rows and
// scales like a lane, checks each scale against the model's dump, and plays
// back the model's coded words and counts for every slice, so that the top
// can be tested on its own.
module rawenc_lane #(
    parameter ESTIMATORS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,
    input  wire                     scan_en,
    input  wire [3:0]               scan_in,
    output wire [3:0]               scan_out,
    input  wire                     row_valid,
    input  wire [1:0]               row_plane,
    input  wire [103:0]             row_data,
    output reg                      row_room,
    input  wire                     scale_valid,
    input  wire                     scale_tag,
    input  wire                     scale_estimate,
    input  wire [11:0]              scale_value,
    input  wire [12*ESTIMATORS-1:0] scale_candidates,
    output reg                      word_valid,
    output reg                      word_last,
    output reg  [63:0]              word_data,
    input  wire                     word_stall,
    input  wire [1:0]               word_slot_free,
    output reg                      count_valid,
    output reg  [11:0]              count_bits,
    output reg  [12*ESTIMATORS-1:0] count_estimates
);

  localparam int ROWS = 24;
  localparam int CODE_CYCLES = 150;
  localparam int WORD_SPACING = 3;

  assign scan_out = 4'd0;

  // the lane number, from the instance path (lane[k].u_lane)
  int lane;
  int errors = 0;
  string dump_dir;

  typedef struct {
    logic tag;
    logic estimate;
    logic [11:0] value;
    logic [12*ESTIMATORS-1:0] candidates;
  } scale_t;

  logic [64:0] words[$];
  int word_count[$];
  logic [12*(ESTIMATORS+1)-1:0] counts[$];
  scale_t scales[$];

  initial begin
    string path;
    string line;
    int handle;
    int slice, last, epoch, tag, estimate, value, bits;
    int candidate[6];
    logic [63:0] data;
    scale_t scale;

    path = $sformatf("%m");
    lane = -1;
    for (int n = 0; n + 1 < path.len(); n++)
      if (path.substr(n, n + 4) == "lane[")
        lane = path.substr(n + 5, n + 5).atoi();
    if (!$value$plusargs("dump=%s", dump_dir))
      dump_dir = "build/top_rtl/dump/workload";

    handle = $fopen($sformatf("%s/lane%0d_words.txt", dump_dir, lane), "r");
    if (handle == 0) $fatal(1, "no words dump for lane %0d", lane);
    while ($fgets(line, handle)) begin
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %h", slice, last, data) != 3) continue;
      while (word_count.size() <= slice) word_count.push_back(0);
      word_count[slice]++;
      words.push_back({last[0], data});
    end
    $fclose(handle);

    handle = $fopen($sformatf("%s/lane%0d_counts.txt", dump_dir, lane), "r");
    if (handle == 0) $fatal(1, "no counts dump for lane %0d", lane);
    while ($fgets(line, handle)) begin
      logic [12*(ESTIMATORS+1)-1:0] packed_counts;
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %h %h %h %h %h %h %h", slice, bits, candidate[0], candidate[1],
                  candidate[2], candidate[3], candidate[4], candidate[5]) != 2 + ESTIMATORS) continue;
      packed_counts[11:0] = bits[11:0];
      for (int j = 0; j < ESTIMATORS; j++)
        packed_counts[12 * (j + 1) +: 12] = candidate[j][11:0];
      counts.push_back(packed_counts);
    end
    $fclose(handle);

    handle = $fopen($sformatf("%s/lane%0d_scale.txt", dump_dir, lane), "r");
    if (handle == 0) $fatal(1, "no scale dump for lane %0d", lane);
    while ($fgets(line, handle)) begin
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d %h %h %h %h %h %h %h", slice, epoch, tag, estimate, value,
                  candidate[0], candidate[1], candidate[2], candidate[3], candidate[4],
                  candidate[5]) != 5 + ESTIMATORS) continue;
      scale.tag = tag[0];
      scale.estimate = estimate[0];
      scale.value = value[11:0];
      for (int j = 0; j < ESTIMATORS; j++)
        scale.candidates[12 * j +: 12] = candidate[j][11:0];
      scales.push_back(scale);
    end
    $fclose(handle);
  end

  // slices received, scales held, slices coded
  int rows_in = 0;
  int slices_in = 0;
  int scales_in = 0;
  int slices_started = 0;
  int word_next = 0;
  bit coding = 0;
  int wait_cycles = 0;
  int words_left = 0;
  int spacing = 0;
  int slice_now = 0;
  bit held_valid = 0;
  bit reset_seen = 0;
  scale_t held;

  always @(posedge clk) begin
    word_valid <= 1'b0;
    word_last <= 1'b0;
    count_valid <= 1'b0;
    if (!rst_n) begin
      reset_seen = 1;
      rows_in = 0;
      slices_in = 0;
      scales_in = 0;
      slices_started = 0;
      word_next = 0;
      coding = 0;
      held_valid = 0;
      row_room <= 1'b0;
    end else begin
      if (row_valid) begin
        rows_in++;
        if (rows_in == ROWS) begin
          rows_in = 0;
          slices_in++;
        end
      end

      if (scale_valid) begin
        // the scale after the last slice has no slice in the dump
        if (reset_seen && scales_in < scales.size()
            && (scale_tag !== scales[scales_in].tag || scale_estimate !== scales[scales_in].estimate
                || scale_value !== scales[scales_in].value
                || scale_candidates !== scales[scales_in].candidates)) begin
          errors++;
          $display("ERROR lane %0d: scale %0d is tag %0d estimate %0d value %h candidates %h, expected %0d %0d %h %h",
                   lane, scales_in, scale_tag, scale_estimate, scale_value, scale_candidates,
                   scales[scales_in].tag, scales[scales_in].estimate, scales[scales_in].value,
                   scales[scales_in].candidates);
        end
        held.tag = scale_tag;
        held_valid = 1;
        scales_in++;
      end

      if (!coding && slices_started < slices_in && held_valid && held.tag == slices_started[0]
          && word_slot_free[slices_started[0]]) begin
        coding = 1;
        held_valid = 0;
        slice_now = slices_started;
        slices_started++;
        wait_cycles = CODE_CYCLES;
        words_left = word_count[slice_now];
        spacing = 0;
      end else if (coding) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else if (words_left > 0) begin
          if (spacing > 0) begin
            spacing--;
          end else if (!word_stall) begin
            word_valid <= 1'b1;
            {word_last, word_data} <= words[word_next];
            word_next++;
            words_left--;
            spacing = WORD_SPACING - 1;
          end
        end else begin
          count_valid <= 1'b1;
          {count_estimates, count_bits} <= counts[slice_now];
          coding = 0;
        end
      end

      row_room <= rows_in == 0 && slices_in - slices_started == 0;
    end
  end

endmodule
