// Top-level testbench of the RAW encoder. It plays one case of tests/cases (+test=NAME) at the
// ports and checks every output word, the stream rules and the ring status against the model.
module rawenc_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int BEAT_CAPACITY = 1 << 17;
  localparam int WORD_CAPACITY = 1 << 17;
  localparam int IMAGE_CAPACITY = 64;
  localparam int STEP_CAPACITY = 2048;
  localparam int SLICE_CAPACITY = 1 << 12;
  localparam int CHAIN_BITS = 486;
  localparam int STATUS_BITS = 32;
  localparam int CONFIG_BITS = CHAIN_BITS - STATUS_BITS;
  localparam longint STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 4000000;
  localparam int STATUS_READ_LIMIT = 200;
  localparam int DRAIN_CYCLES = 500;
  localparam longint HEADER_LATENCY_LIMIT = 450;
  localparam longint SLICE_CYCLES_LIMIT = 300;

  // The ring starts at an offset that is not a multiple of 0.5 ps, so at the
  // default clk period no ring edge ever falls on a clk edge.
  localparam real RING_PHASE_NS = 3.2173;
  localparam real RING_HALF_NS = 5.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;

  rawenc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "";
  string case_dir = "";
  int unsigned seed = 1;
  real period_ns = 0.889;
  real quarter_ns = 0.2;
  bit measure_latency = 0;
  bit limit_latency = 0;
  bit trace = 0;

  // case files
  logic [67:0] beat_words [BEAT_CAPACITY];
  logic [67:0] expect_words [WORD_CAPACITY];
  logic [459:0] ring_images [IMAGE_CAPACITY];
  int beat_count = 0;
  int expect_count = 0;
  int image_count = 0;

  typedef enum int {
    STEP_GAPS, STEP_READY, STEP_SEND, STEP_WAIT_SLICES, STEP_IDLE, STEP_CONFIG,
    STEP_CONFIG_NOWAIT, STEP_UPDATE_AGAIN, STEP_WAIT_IDLE, STEP_STATUS, STEP_CORE_RESET_HOLD,
    STEP_CORE_RESET_RELEASE, STEP_CORE_RESET, STEP_RING_RESET, STEP_EXPECT_SKIP, STEP_END
  } step_kind_t;

  step_kind_t step_kind [STEP_CAPACITY];
  int unsigned step_arg [STEP_CAPACITY][4];
  int step_line [STEP_CAPACITY];
  int step_count = 0;

  // stream state, kept by the cycle process
  longint cycle = 0;
  int gap_percent = 100;
  int ready_percent = 100;
  int unsigned gap_state = 0;
  int unsigned ready_state = 0;
  int unsigned noise_state = 0;
  int send_limit = 0;
  int beats_taken = 0;
  bit offer_held = 0;
  int input_slices = 0;
  int words_taken = 0;
  int words_checked = 0;
  int word_in_slice = 0;
  int slices_ended = 0;
  int slice_index = 0;
  bit stall_pending = 0;
  logic [64:0] stalled_word = '0;
  longint last_beat_cycle [SLICE_CAPACITY];
  int latency_count = 0;
  longint latency_sum = 0;
  longint latency_max = 0;

  // core reset as the ports must show it
  logic [5:0] reset_history = '1;
  logic rst_n_seen = 1'b0;
  bit core_in_reset = 0;
  bit core_was_in_reset = 0;
  bit reset_seen = 0;
  int first_cycle_offers = 0;

  // watchdog
  bit waiting_on_dut = 0;
  longint progress_cycle = 0;

  // ring state, kept by the script process
  realtime ring_time = -1.0;
  int status_reads = 0;
  int core_resets = 0;
  int ring_resets = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    $fatal(1, "rawenc_tb stopped");
  endfunction

  // Random gaps and stalls: one xorshift state for each, stepped only for a
  // percentage between 0 and 100. The state is passed by value and written
  // back by the caller: with an inout argument, the sign-off command's
  // simulator build (split C functions) reset the state on every call, so
  // that every draw hit and no gap or stall was ever made.
  function automatic int unsigned draw_next(input int unsigned state);
    int unsigned next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // Counts the draws below 100%, their misses and the misses expected, so
  // that a run whose random gaps or stalls never missed fails.
  int unsigned draws_made = 0;
  int unsigned draws_missed = 0;
  real misses_expected = 0.0;

  function automatic bit draw_hit(input int unsigned state, input int percent);
    bit hit = (state % 100) < percent;
    draws_made++;
    if (!hit)
      draws_missed++;
    misses_expected += (100 - percent) / 100.0;
    return hit;
  endfunction

  function automatic int unsigned next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // clocks
  initial begin : core_clock
    int unsigned period_units;
    int unsigned high_units;
    int unsigned low_units;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_units = $rtoi(period_ns * 10000.0 + 0.5);
    high_units = period_units / 2;
    low_units = period_units - high_units;
    quarter_ns = (period_units / 4) * 0.0001;
    forever begin
      #(low_units * 0.0001);
      clk = 1'b1;
      #(high_units * 0.0001);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Inputs are driven and outputs sampled at the falling edge, half a cycle
  // from every rising edge, so that no ordering of simulator events at the
  // edge (RTL, or cell models in a netlist) can change what the bench sees.
  always @(negedge clk) begin : port_cycle
    bit take_beat;
    bit take_word;
    bit offer;
    bit ready_draw;
    logic [63:0] noise;
    cycle++;

    // Bit 0 holds rst_n as the last rising edge sampled it and bit 1 the
    // synchronizer output. The internal reset runs while the synchronizer
    // output has been low in this cycle or any of the four before it.
    reset_history = {reset_history[4:0], rst_n_seen};
    rst_n_seen = rst_n;
    core_was_in_reset = core_in_reset;
    core_in_reset = !(&reset_history[5:1]);
    if (core_in_reset) begin
      reset_seen = 1'b1;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b, out_valid %b during the core reset", in_ready, out_valid));
    end else if (reset_seen && $isunknown({in_ready, out_valid})) begin
      fail($sformatf("in_ready %b, out_valid %b after the core reset", in_ready, out_valid));
    end

    // The ignored upper four bits of every pixel get random values, so any
    // use of them shows up as a mismatch. Staging is empty after a core
    // reset, so a beat offered in the first free cycle must be taken.
    if (!offer_held) begin
      offer = beats_taken < send_limit && gap_percent > 0;
      if (offer && gap_percent < 100) begin
        gap_state = draw_next(gap_state);
        offer = draw_hit(gap_state, gap_percent);
      end
      if (offer) begin
        noise = {next_noise(), next_noise()} & 64'hF000_F000_F000_F000;
        in_valid = 1'b1;
        in_last = beat_words[beats_taken][64];
        in_data = beat_words[beats_taken][63:0] ^ noise;
      end else begin
        in_valid = 1'b0;
      end
    end
    take_beat = in_valid && in_ready === 1'b1;
    if (core_was_in_reset && !core_in_reset && in_valid) begin
      first_cycle_offers++;
      if (!take_beat)
        fail($sformatf("beat %0d offered in the first cycle after the core reset was not taken", beats_taken));
    end
    if (take_beat) begin
      if (in_last) begin
        if (input_slices < SLICE_CAPACITY)
          last_beat_cycle[input_slices] = cycle;
        input_slices++;
      end
      beats_taken++;
      progress_cycle = cycle;
    end
    offer_held = in_valid && !take_beat;

    // output stream
    if (stall_pending && reset_seen && !core_in_reset) begin
      if (out_valid !== 1'b1 || {out_last, out_data} !== stalled_word)
        fail($sformatf("output word %0d changed while stalled: %b %h_%h, was %h",
                       words_taken, out_valid, out_last, out_data, stalled_word));
    end
    ready_draw = ready_percent >= 100;
    if (reset_seen && ready_percent > 0 && ready_percent < 100) begin
      ready_state = draw_next(ready_state);
      ready_draw = draw_hit(ready_state, ready_percent);
    end
    out_ready = reset_seen && ready_draw;
    take_word = out_valid === 1'b1 && out_ready;
    if (take_word) begin
      check_word();
      progress_cycle = cycle;
    end
    stall_pending = out_valid === 1'b1 && !out_ready;
    stalled_word = {out_last, out_data};

    // watchdog
    if (waiting_on_dut && cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("no beat or word for %0d cycles, %0d of %0d words taken",
                     STALL_LIMIT, words_taken, expect_count));
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
  end

  function automatic void check_word();
    logic [64:0] expected;
    longint latency;
    if (words_taken >= expect_count)
      fail($sformatf("unexpected word %h_%h after the last expected word %0d",
                     out_last, out_data, expect_count));
    expected = expect_words[words_taken][64:0];
    if ({out_last, out_data} !== expected)
      fail($sformatf("word %0d (slice %0d, word %0d) expected %h_%h, got %h_%h",
                     words_taken, slice_index, word_in_slice, expected[64], expected[63:0],
                     out_last, out_data));

    // header latency
    if (word_in_slice == 0 && measure_latency) begin
      if (slice_index >= input_slices || slice_index >= SLICE_CAPACITY)
        fail($sformatf("header of slice %0d before its last input beat", slice_index));
      latency = cycle - last_beat_cycle[slice_index];
      latency_count++;
      latency_sum += latency;
      if (latency > latency_max)
        latency_max = latency;
      if (limit_latency && latency > HEADER_LATENCY_LIMIT)
        fail($sformatf("header of slice %0d left %0d cycles after its last beat", slice_index, latency));
    end

    if (trace && word_in_slice == 0)
      $display("rawenc_tb: slice %0d header at cycle %0d: index %0d", slice_index, cycle, out_data[52:48]);
    if (trace && word_in_slice == 1)
      $display("rawenc_tb: slice %0d fullness %h scale %0d", slice_index, out_data[23:0], out_data[35:24]);
    words_taken++;
    words_checked++;
    word_in_slice++;
    if (out_last) begin
      slices_ended++;
      slice_index++;
      word_in_slice = 0;
    end
  endfunction

  // case loading
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endtask

  function automatic bit parse_number(input string text, input bit hex, output int unsigned value);
    int start;
    int digit;
    int character;
    value = 0;
    start = 0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      hex = 1'b1;
      start = 2;
    end
    if (text.len() <= start)
      return 1'b0;
    for (int i = start; i < text.len(); i++) begin
      character = text.getc(i);
      if (character >= "0" && character <= "9")
        digit = character - "0";
      else if (hex && character >= "a" && character <= "f")
        digit = character - "a" + 10;
      else if (hex && character >= "A" && character <= "F")
        digit = character - "A" + 10;
      else if (character == "_")
        continue;
      else
        return 1'b0;
      value = hex ? value * 16 + digit : value * 10 + digit;
    end
    return 1'b1;
  endfunction

  task automatic load_script(input string path);
    int fd;
    int line_number = 0;
    int words;
    string line;
    string text [5];
    int arguments;
    step_kind_t kind;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_number++;
      for (int i = 0; i < line.len(); i++)
        if (line.getc(i) == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      foreach (text[i])
        text[i] = "";
      // A short line makes $sscanf return -1 in some simulators, so the words are counted here.
      void'($sscanf(line, "%s %s %s %s %s", text[0], text[1], text[2], text[3], text[4]));
      if (text[0] == "")
        continue;
      words = 0;
      foreach (text[i])
        if (text[i] != "")
          words++;
      case (text[0])
        "gaps":               begin kind = STEP_GAPS;               arguments = 1; end
        "ready":              begin kind = STEP_READY;              arguments = 1; end
        "send":               begin kind = STEP_SEND;               arguments = 1; end
        "wait_slices":        begin kind = STEP_WAIT_SLICES;        arguments = 1; end
        "idle":               begin kind = STEP_IDLE;               arguments = 1; end
        "config":             begin kind = STEP_CONFIG;             arguments = 1; end
        "config_nowait":      begin kind = STEP_CONFIG_NOWAIT;      arguments = 1; end
        "update_again":       begin kind = STEP_UPDATE_AGAIN;       arguments = 0; end
        "wait_idle":          begin kind = STEP_WAIT_IDLE;          arguments = 0; end
        "status":             begin kind = STEP_STATUS;             arguments = 4; end
        "core_reset_hold":    begin kind = STEP_CORE_RESET_HOLD;    arguments = 0; end
        "core_reset_release": begin kind = STEP_CORE_RESET_RELEASE; arguments = 0; end
        "core_reset":         begin kind = STEP_CORE_RESET;         arguments = 1; end
        "ring_reset":         begin kind = STEP_RING_RESET;         arguments = 1; end
        "expect_skip":        begin kind = STEP_EXPECT_SKIP;        arguments = 1; end
        "end":                begin kind = STEP_END;                arguments = 0; end
        default:
          fail($sformatf("%s line %0d: unknown step '%s'", path, line_number, text[0]));
      endcase
      if (words != arguments + 1)
        fail($sformatf("%s line %0d: '%s' takes %0d numbers", path, line_number, text[0], arguments));
      if (step_count >= STEP_CAPACITY)
        fail($sformatf("%s has more than %0d steps", path, STEP_CAPACITY));
      step_kind[step_count] = kind;
      step_line[step_count] = line_number;
      for (int i = 0; i < 4; i++) begin
        step_arg[step_count][i] = 0;
        if (i < arguments && !parse_number(text[i + 1], kind == STEP_STATUS && i == 0, step_arg[step_count][i]))
          fail($sformatf("%s line %0d: bad number '%s'", path, line_number, text[i + 1]));
      end
      step_count++;
    end
    $fclose(fd);
    if (step_count == 0 || step_kind[step_count - 1] != STEP_END)
      fail($sformatf("%s does not close with an end step", path));
  endtask

  // Each table is filled with a marker above its data bits first, so its
  // length is the first entry that $readmemh left marked.
  task automatic load_cases();
    require_file({case_dir, "beats.hex"});
    require_file({case_dir, "expect.hex"});
    require_file({case_dir, "ring.hex"});
    for (int i = 0; i < BEAT_CAPACITY; i++)
      beat_words[i] = 68'h8_0000_0000_0000_0000;
    for (int i = 0; i < WORD_CAPACITY; i++)
      expect_words[i] = 68'h8_0000_0000_0000_0000;
    for (int i = 0; i < IMAGE_CAPACITY; i++)
      ring_images[i] = {1'b1, 459'b0};
    $readmemh({case_dir, "beats.hex"}, beat_words);
    $readmemh({case_dir, "expect.hex"}, expect_words);
    $readmemh({case_dir, "ring.hex"}, ring_images);

    beat_count = 0;
    while (beat_count < BEAT_CAPACITY && beat_words[beat_count][67:65] === 3'b000)
      beat_count++;
    expect_count = 0;
    while (expect_count < WORD_CAPACITY && expect_words[expect_count][67:65] === 3'b000)
      expect_count++;
    image_count = 0;
    while (image_count < IMAGE_CAPACITY && ring_images[image_count][459:454] === 6'b000000)
      image_count++;
    if (beat_count == BEAT_CAPACITY || expect_count == WORD_CAPACITY || image_count == IMAGE_CAPACITY)
      fail("a case file is longer than the bench's tables");
    for (int i = 0; i < beat_count; i++)
      if ($isunknown(beat_words[i][64:0]))
        fail($sformatf("beats.hex entry %0d unreadable", i));
    for (int i = 0; i < expect_count; i++)
      if ($isunknown(expect_words[i][64:0]))
        fail($sformatf("expect.hex entry %0d unreadable", i));
    if (beat_count == 0 || expect_count == 0)
      fail("empty beats.hex or expect.hex");
  endtask

  // ring access, driven and sampled at the falling ring_clk edge
  task automatic ring_wait();
    @(negedge ring_clk);
    ring_time = $realtime;
  endtask

  // A ring step that follows another starts in the same ring cycle, so a
  // strobe can land in the first cycle after ring_rst_n rises.
  task automatic ring_align();
    if ($realtime != ring_time)
      ring_wait();
  endtask

  task automatic shift_image(input int index);
    if (index >= image_count)
      fail($sformatf("ring image %0d not in ring.hex (%0d images)", index, image_count));
    ring_align();
    for (int n = 0; n < CONFIG_BITS; n++) begin
      ring_shift = 1'b1;
      ring_si = ring_images[index][n];
      ring_wait();
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic pulse_update();
    ring_align();
    ring_update = 1'b1;
    ring_wait();
    ring_update = 1'b0;
  endtask

  task automatic read_chain(input int length, output logic [CHAIN_BITS-1:0] chain);
    chain = '0;
    ring_align();
    ring_capture = 1'b1;
    ring_wait();
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int n = 0; n < length; n++) begin
      chain[n] = ring_so;
      if (n < length - 1)
        ring_wait();
    end
    ring_shift = 1'b0;
    if ($isunknown(chain))
      fail($sformatf("ring_so unknown in chain read %b", chain[STATUS_BITS-1:0]));
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [CHAIN_BITS-1:0] chain;
    read_chain(STATUS_BITS, chain);
    status = chain[STATUS_BITS-1:0];
    status_reads++;
    if (trace)
      $display("rawenc_tb: status at cycle %0d: fullness %h index %0d framing %b pending %b refused %b",
               cycle, status[23:0], status[28:24], status[29], status[30], status[31]);
  endtask

  task automatic wait_not_pending();
    logic [STATUS_BITS-1:0] status;
    for (int reads = 0; reads < STATUS_READ_LIMIT; reads++) begin
      read_status(status);
      if (!status[30])
        return;
    end
    fail($sformatf("update still pending after %0d status reads", STATUS_READ_LIMIT));
  endtask

  // Defaults of the chain map, the scale table being min(4095, 4096 * 2^(-e/4)).
  task automatic check_ring_defaults();
    int unsigned scale_table [32] = '{
      4095, 3444, 2896, 2435, 2048, 1722, 1448, 1217, 1024, 861, 724, 608, 512, 430, 362, 304,
      256, 215, 181, 152, 128, 107, 90, 76, 64, 53, 45, 38, 32, 26, 22, 19};
    logic [CHAIN_BITS-1:0] chain;
    logic [CHAIN_BITS-1:0] expected;
    expected = '0;
    expected[32] = 1'b0;
    expected[37:33] = 5'd12;
    expected[53:38] = 16'd16000;
    expected[77:54] = 24'd65536;
    expected[101:78] = 24'd262144;
    for (int e = 0; e < 32; e++)
      expected[102 + 12 * e +: 12] = scale_table[e][11:0];
    read_chain(CHAIN_BITS, chain);
    for (int n = STATUS_BITS; n < CHAIN_BITS; n++)
      if (chain[n] !== expected[n])
        fail($sformatf("ring default bit %0d is %b after ring reset", n, chain[n]));
  endtask

  task automatic core_reset_drive(input logic level);
    @(posedge clk);
    #(quarter_ns);
    rst_n = level;
  endtask

  task automatic wait_for_dut();
    waiting_on_dut = 1'b1;
    progress_cycle = cycle;
  endtask

  task automatic expect_skip(input int word);
    if (word > expect_count || word < words_taken)
      fail($sformatf("expect_skip %0d with %0d words taken of %0d", word, words_taken, expect_count));
    for (int i = words_taken; i < word; i++)
      if (expect_words[i][64])
        slice_index++;
    words_taken = word;
    word_in_slice = 0;
    if (limit_latency)
      fail("header latency cannot be measured across a core reset");
    measure_latency = 1'b0;
  endtask

  task automatic check_status(input int index);
    logic [STATUS_BITS-1:0] status;
    int unsigned fullness = step_arg[index][0];
    int unsigned scale_index = step_arg[index][1];
    int unsigned framing = step_arg[index][2];
    int unsigned refused = step_arg[index][3];
    ring_align();
    repeat (20)
      ring_wait();
    read_status(status);
    if (status[23:0] !== fullness[23:0] || status[28:24] !== scale_index[4:0]
        || status[29] !== framing[0] || status[30] !== 1'b0 || status[31] !== refused[0])
      fail($sformatf("status (line %0d) fullness %h index %0d framing %b pending %b refused %b, expected %h %0d %b 0 %b",
                     step_line[index], status[23:0], status[28:24], status[29], status[30], status[31],
                     fullness[23:0], scale_index, framing[0], refused[0]));
  endtask

  task automatic finish_run();
    longint slice_span;
    longint slices;
    int slice_cycles;
    wait_for_dut();
    while (words_taken < expect_count)
      @(posedge clk);
    waiting_on_dut = 1'b0;
    if (beats_taken != beat_count)
      fail($sformatf("script ended with %0d of %0d beats sent", beats_taken, beat_count));

    // trailing words
    ready_percent = 100;
    repeat (DRAIN_CYCLES)
      @(posedge clk);

    // More than 20 misses expected and none made: the draws are broken.
    if (misses_expected > 20.0 && draws_missed == 0)
      fail($sformatf("%0d random gap and stall draws, %0.1f misses expected, none made",
                     draws_made, misses_expected));

    $display("rawenc_tb %s seed %0d: %0d slices, %0d words checked, %0d beats sent, %0d status reads, %0d core resets, %0d ring resets, %0d first-cycle beats after a core reset",
             test_name, seed, slices_ended, words_checked, beats_taken, status_reads, core_resets,
             ring_resets, first_cycle_offers);

    if (measure_latency) begin
      if (input_slices < 2 || latency_count < 2 || input_slices > SLICE_CAPACITY)
        fail("too few slices to measure latency and throughput");
      slice_span = last_beat_cycle[input_slices - 1] - last_beat_cycle[0];
      slices = input_slices;
      slice_cycles = int'((slice_span + slices - 2) / (slices - 1));
      $display("rawenc_tb %s: %0d cycles a slice, header latency %0d mean, %0d largest",
               test_name, slice_cycles, latency_sum / longint'(latency_count), latency_max);
      if (limit_latency && slice_span > SLICE_CYCLES_LIMIT * (slices - 1))
        fail($sformatf("%0d input cycles a slice, over %0d", slice_cycles, SLICE_CYCLES_LIMIT));
      if (test_name == "workload") begin
        $display("FIGURE slice_cycles %0d", slice_cycles);
        $display("FIGURE header_latency_cycles %0d", latency_max);
      end
    end
    $display("BENCH PASS");
    $finish(0);
  endtask

  task automatic run_step(input int index);
    int unsigned argument = step_arg[index][0];
    case (step_kind[index])
      STEP_GAPS: begin
        if (argument > 100)
          fail($sformatf("gaps %0d", argument));
        gap_percent = argument;
      end
      STEP_READY: begin
        if (argument > 100)
          fail($sformatf("ready %0d", argument));
        ready_percent = argument;
      end
      STEP_SEND: begin
        if (send_limit + argument > beat_count)
          fail($sformatf("send %0d (line %0d) runs past the %0d beats of beats.hex",
                         argument, step_line[index], beat_count));
        send_limit += argument;
        wait_for_dut();
        while (beats_taken < send_limit)
          @(posedge clk);
        waiting_on_dut = 1'b0;
      end
      STEP_WAIT_SLICES: begin
        wait_for_dut();
        while (slices_ended < argument)
          @(posedge clk);
        waiting_on_dut = 1'b0;
      end
      STEP_IDLE:
        repeat (argument)
          @(posedge clk);
      STEP_CONFIG: begin
        shift_image(argument);
        pulse_update();
        wait_not_pending();
      end
      STEP_CONFIG_NOWAIT: begin
        shift_image(argument);
        pulse_update();
      end
      STEP_UPDATE_AGAIN:
        pulse_update();
      STEP_WAIT_IDLE:
        wait_not_pending();
      STEP_STATUS:
        check_status(index);
      STEP_CORE_RESET_HOLD: begin
        core_reset_drive(1'b0);
        core_resets++;
        repeat (2)
          @(posedge clk);
      end
      STEP_CORE_RESET_RELEASE:
        core_reset_drive(1'b1);

      // The step ends no earlier than the synchronizer's second edge, so a
      // short pulse cannot let the next send put beats into the two cycles
      // before the internal reset, which the core drops.
      STEP_CORE_RESET: begin
        core_reset_drive(1'b0);
        core_resets++;
        repeat (argument)
          @(posedge clk);
        #(quarter_ns);
        rst_n = 1'b1;
        if (argument < 2)
          repeat (2 - argument)
            @(posedge clk);
      end
      STEP_RING_RESET: begin
        ring_align();
        ring_rst_n = 1'b0;
        repeat (argument)
          ring_wait();
        ring_rst_n = 1'b1;
        ring_resets++;
      end
      STEP_EXPECT_SKIP:
        expect_skip(argument);
      STEP_END:
        finish_run();
    endcase
  endtask

  // script
  initial begin : script
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    case (test_name)
      "workload", "dense", "onelane", "quality", "backpressure", "gaps", "worst", "saturate",
      "config", "framing", "core_reset", "ring_reset": ;
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    measure_latency = test_name == "workload" || test_name == "dense" || test_name == "onelane";
    limit_latency = test_name == "dense" || test_name == "onelane";
    gap_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0001 + 1);
    ready_state = 32'h85EB_CA6B ^ (seed * 32'h0001_0003 + 7);
    noise_state = 32'hC2B2_AE35 ^ (seed * 32'h0001_0007 + 13);

    case_dir = {"tests/cases/", test_name, "/"};
    load_cases();
    load_script({case_dir, "script.txt"});

    // Both resets are asserted from time zero, the ring's for four ring cycles.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      ring_wait();
    ring_rst_n = 1'b1;
    if (test_name == "ring_reset" || test_name == "config")
      check_ring_defaults();

    for (int i = 0; i < step_count; i++)
      run_step(i);
  end

endmodule
