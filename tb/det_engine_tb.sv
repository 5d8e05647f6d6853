// Engine partition testbench

`timescale 1ns/1ps

module det_engine_tb;

  localparam int POSITIONS = 4608;
  localparam int BEATS = POSITIONS / 4;
  localparam int WORD_VALUES = 18;
  localparam int WORDS = 256;
  localparam int MAX_PASSES = 4;
  localparam int SLOTS = 3;
  localparam int FIRST_VALUE_RUN = 139;
  localparam int LAST_VALUE_RUN = FIRST_VALUE_RUN + POSITIONS - 1;
  localparam int BWD_STROBE_RUN = 134;
  localparam int FWD_STROBE_RUN = 4614;
  localparam int WRITE_MARGIN = 12;
  localparam int LATE_MARGIN = 2;
  localparam int LATE_WORDS = 4;
  localparam int LATE_GAP = 4;
  localparam int RESET_CYCLES = 40;
  localparam int LATENCY_LIMIT = 141;
  localparam int PASS_LIMIT = 4800;
  localparam int MAX_ERRORS = 20;
  localparam int PASS_TIMEOUT = 40000;
  localparam int LEFTOVER_LIMIT = 4;
  localparam int LEFTOVER_IDLE = 40;

  localparam int RUN_OFF = 0;
  localparam int RUN_ON = 1;
  localparam int RUN_RANDOM = 2;
  localparam int RUN_SWEEP = 3;

  localparam int STREAM_RUN = 0;
  localparam int STREAM_SAMPLES = 1;
  localparam int STREAM_APRIORI = 2;
  localparam int STREAM_NOISE = 3;
  localparam int STREAM_SEQUENCE = 4;
  localparam int STREAMS = 5;

  // engine ports
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic smp_valid;
  logic smp_first;
  logic [23:0] smp_data;
  logic apr_valid;
  logic apr_first;
  logic [5:0] apr_data;
  wire ext_valid;
  wire ext_first;
  wire [5:0] ext_data;
  logic [159:0] bnd_fwd_in;
  logic [159:0] bnd_bwd_in;
  wire [159:0] bnd_fwd_out;
  wire bnd_fwd_out_strobe;
  wire [159:0] bnd_bwd_out;
  wire bnd_bwd_out_strobe;
  logic ctl_start;
  logic ctl_first_pass;
  logic ctl_bank;
  logic ctl_run;
  logic [29:0] cfg_taps;
  logic [2:0] cfg_shift;
  wire sts_busy;
  wire sts_done;

  det_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .apr_valid(apr_valid),
    .apr_first(apr_first),
    .apr_data(apr_data),
    .ext_valid(ext_valid),
    .ext_first(ext_first),
    .ext_data(ext_data),
    .bnd_fwd_in(bnd_fwd_in),
    .bnd_bwd_in(bnd_bwd_in),
    .bnd_fwd_out(bnd_fwd_out),
    .bnd_fwd_out_strobe(bnd_fwd_out_strobe),
    .bnd_bwd_out(bnd_bwd_out),
    .bnd_bwd_out_strobe(bnd_bwd_out_strobe),
    .ctl_start(ctl_start),
    .ctl_first_pass(ctl_first_pass),
    .ctl_bank(ctl_bank),
    .ctl_run(ctl_run),
    .cfg_taps(cfg_taps),
    .cfg_shift(cfg_shift),
    .sts_busy(sts_busy),
    .sts_done(sts_done)
  );

  // clock and cycle count
  real period_ns;
  int cycle = 0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // random streams
  // Each process draws from its own xorshift stream, so the sequences do not depend on the simulator's
  // process order or on $urandom seeding.
  logic [31:0] random_state [STREAMS];

  function automatic logic [31:0] next_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int unsigned draw(int stream, int unsigned range);
    return next_word(stream) % range;
  endfunction

  function automatic logic [159:0] noise();
    logic [159:0] value;
    for (int part = 0; part < 5; part++)
      value[32 * part +: 32] = next_word(STREAM_NOISE);
    return value;
  endfunction

  // errors and ending
  int error_count;
  bit finished;
  string test_name;
  int latency_max;
  int pass_cycles_max;
  int figure_passes;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // case vectors
  string case_folder;
  string case_name [SLOTS];
  logic [29:0] case_taps [SLOTS];
  logic [2:0] case_shift [SLOTS];
  int case_passes [SLOTS];
  logic [5:0] case_samples [SLOTS][POSITIONS];
  logic [5:0] case_apriori [SLOTS][(MAX_PASSES - 1) * POSITIONS];
  logic [159:0] case_bnd_in [SLOTS][2 * MAX_PASSES];
  logic [5:0] case_ext [SLOTS][MAX_PASSES * POSITIONS];
  logic [159:0] case_bnd_out [SLOTS][2 * MAX_PASSES];
  logic [159:0] file_values [$];

  task automatic read_hex(input string path, input int bits);
    int fd;
    int status;
    string header;
    logic [159:0] value;

    file_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    // check the generator line
    header = "";
    status = $fgets(header, fd);
    if (header.len() < 12 || header.substr(0, 11) != "// generated")
      fail($sformatf("%s does not start with the generator line", path));

    while (!$feof(fd)) begin
      value = '0;
      status = $fscanf(fd, "%h", value);
      if (status != 1)
        break;
      if (bits < 160 && (value >> bits) != 0)
        fail($sformatf("%s line %0d: value %0h wider than %0d bits", path, file_values.size() + 2, value, bits));
      file_values.push_back(value);
    end
    $fclose(fd);
  endtask

  function automatic void expect_lines(string path, int count);
    if (file_values.size() != count)
      fail($sformatf("%s holds %0d values, %0d expected", path, file_values.size(), count));
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    int passes;

    folder = {case_folder, name, "/"};
    case_name[slot] = name;

    read_hex({folder, "params.hex"}, 32);
    expect_lines({folder, "params.hex"}, 3);
    if (file_values.size() < 3) begin
      case_passes[slot] = 0;
      return;
    end
    case_taps[slot] = file_values[0][29:0];
    case_shift[slot] = file_values[1][2:0];
    passes = int'(file_values[2]);
    if (file_values[0] >= (160'd1 << 30) || file_values[1] > 7 || passes < 1 || passes > MAX_PASSES) begin
      fail($sformatf("%sparams.hex out of range", folder));
      passes = 0;
    end
    case_passes[slot] = passes;

    read_hex({folder, "samples.hex"}, 6);
    expect_lines({folder, "samples.hex"}, POSITIONS);
    foreach (file_values[index])
      if (index < POSITIONS)
        case_samples[slot][index] = file_values[index][5:0];

    read_hex({folder, "apriori.hex"}, 6);
    expect_lines({folder, "apriori.hex"}, passes > 1 ? (passes - 1) * POSITIONS : 1);
    foreach (file_values[index])
      if (passes > 1 && index < (passes - 1) * POSITIONS)
        case_apriori[slot][index] = file_values[index][5:0];

    read_hex({folder, "bnd_in.hex"}, 160);
    expect_lines({folder, "bnd_in.hex"}, 2 * passes);
    foreach (file_values[index])
      if (index < 2 * passes)
        case_bnd_in[slot][index] = file_values[index];

    read_hex({folder, "expected_ext.hex"}, 6);
    expect_lines({folder, "expected_ext.hex"}, passes * POSITIONS);
    foreach (file_values[index])
      if (index < passes * POSITIONS)
        case_ext[slot][index] = file_values[index][5:0];

    read_hex({folder, "expected_bnd.hex"}, 160);
    expect_lines({folder, "expected_bnd.hex"}, 2 * passes);
    foreach (file_values[index])
      if (index < 2 * passes)
        case_bnd_out[slot][index] = file_values[index];

    $display("case %s: %0d passes, taps %08h, shift %0d", name, passes, case_taps[slot], case_shift[slot]);
  endtask

  // sequencer requests
  int reset_requests;
  int sample_requests;
  int sample_slot;
  bit sample_gaps;
  int sample_junk;
  int leftover_beats;
  int leftover_requests;
  int apr_requests;
  int apr_slot;
  int apr_pass;
  bit apr_bursty;
  int apr_junk;
  int apr_decoys;
  int apr_limit;
  int apr_word_gap;
  int write_margin;
  int late_words;
  int start_requests;
  int start_slot;
  int start_pass_number;
  bit start_bank;
  int run_mode;
  int sweep_length [LAST_VALUE_RUN + 1];

  // environment state
  int reset_served;
  int reset_left;
  int sample_served;
  bit sample_active;
  int sample_beat;
  int sample_junk_left;
  bit sample_junk_first;
  int sample_gap_left;
  int sample_fills;
  int sample_last_beat;
  int leftover_served;
  int leftover_left;
  bit leftover_first;
  int leftover_sent;
  int apr_served;
  bit apr_active;
  int apr_position;
  int apr_junk_left;
  bit apr_junk_first;
  int apr_gap_left;
  int apr_burst_left;
  int word_done_cycle [WORDS];
  int words_written;
  int words_ready;
  int start_served;
  bit pass_open;
  int pass_slot;
  int pass_number;
  bit pass_first;
  int stall_left;
  int sweep_served;
  bit run_last;
  int late_reads;

  // monitor state, written on the falling edge
  bit checking;
  int reset_age;
  int frames;
  bit frame_valid;
  int frame_slot;
  int frame_pass;
  int frame_start;
  int next_index;
  int index_last;
  int index_before;
  int value_count;
  int fwd_strobes;
  int bwd_strobes;
  int fwd_strobe_cycle;
  int bwd_strobe_cycle;
  int end_run_cycle;
  int last_value_cycle;
  int frame_stalls;
  int frame_latency;
  bit frame_finished;
  bit frame_short_reported;
  int finished_frames;
  int abandoned_frames;
  bit ext_one_ok;
  bit ext_two_ok;
  bit strobe_one_ok;
  bit strobe_two_ok;
  bit ext_timing_reported;
  bit strobe_timing_reported;
  bit done_last;
  bit outputs_seen;
  logic [159:0] fwd_out_last;
  logic [159:0] bwd_out_last;

  function automatic int words_needed(int run_index);
    int slot_index;
    slot_index = (run_index + 1) / 64;
    if (slot_index > 70)
      return WORDS;
    return (64 * slot_index + 127) / WORD_VALUES + 1;
  endfunction

  // The forward reader fetches word 0 in run cycle 2 and word w > 0 in run cycle 18w - 1, eight cycles before the
  // step of its first position. Words 0 to 3 are fetched by no other reader before that.
  function automatic int forward_fetch(int word);
    return word == 0 ? 2 : WORD_VALUES * word - 1;
  endfunction

  function automatic int late_needed(int run_index);
    int count;
    count = 0;
    for (int word = 0; word < late_words; word++)
      if (forward_fetch(word) <= run_index)
        count = word + 1;
    return count;
  endfunction

  // A decoy has the opposite sign at full scale
  function automatic logic [5:0] decoy(logic [5:0] value);
    return value[5] ? 6'h1f : 6'h20;
  endfunction

  function automatic int burst_length();
    int pick;
    pick = draw(STREAM_RUN, 40);
    if (pick < 30)
      return 1 + draw(STREAM_RUN, 3);
    if (pick < 39)
      return 4 + draw(STREAM_RUN, 13);
    return 40 + draw(STREAM_RUN, 121);
  endfunction

  // environment: drives every engine input for the cycle that starts at this edge
  always @(posedge clk) begin : environment
    int now;
    int run_index;
    bit starting;
    bit allow;
    bit current;
    int value_index;

    now = cycle + 1;

    // reset
    if (reset_requests != reset_served) begin
      reset_served = reset_requests;
      reset_left = RESET_CYCLES;
      sample_active = 0;
      apr_active = 0;
      pass_open = 0;
      stall_left = 0;
    end
    rst_n <= reset_left == 0;
    if (reset_left > 0)
      reset_left--;

    // pass start
    starting = 0;
    if (start_requests != start_served) begin
      start_served = start_requests;
      starting = 1;
      pass_open = 1;
      pass_slot = start_slot;
      pass_number = start_pass_number;
      pass_first = start_pass_number == 0;
      sweep_served = -1;
    end
    ctl_start <= starting;
    ctl_bank <= starting ? start_bank : 1'(noise());
    cfg_taps <= starting ? case_taps[start_slot] : 30'(noise());
    cfg_shift <= starting ? case_shift[start_slot] : 3'(noise());
    ctl_first_pass <= starting ? pass_first : 1'(noise());

    // hold the boundaries while they can be used
    current = !starting && frames == start_served && frame_valid;
    if (pass_open && (!current || fwd_strobe_cycle < 0 || now <= fwd_strobe_cycle))
      bnd_fwd_in <= case_bnd_in[pass_slot][2 * pass_number];
    else
      bnd_fwd_in <= noise();
    if (pass_open && current && bwd_strobe_cycle >= 0 && now > bwd_strobe_cycle && !frame_finished)
      bnd_bwd_in <= case_bnd_in[pass_slot][2 * pass_number + 1];
    else
      bnd_bwd_in <= noise();

    // count a priori words written
    while (words_written < WORDS && word_done_cycle[words_written] >= 0
           && word_done_cycle[words_written] + write_margin <= now)
      words_written++;
    words_ready <= words_written;

    // run enable
    run_index = starting ? 0 : (frame_valid ? next_index : LAST_VALUE_RUN + 1);
    allow = 1;
    if (run_mode == RUN_OFF || reset_left > 0) begin
      allow = 0;
    end else if (stall_left > 0) begin
      allow = 0;
      stall_left--;
    end else if (run_mode == RUN_RANDOM && draw(STREAM_RUN, 12) == 0) begin
      allow = 0;
      stall_left = burst_length() - 1;
    end else if (run_mode == RUN_SWEEP && pass_open && run_index <= LAST_VALUE_RUN
                 && sweep_length[run_index] > 0 && sweep_served != run_index) begin
      allow = 0;
      sweep_served = run_index;
      stall_left = sweep_length[run_index] - 1;
    end
    if (pass_open && !pass_first && run_index <= LAST_VALUE_RUN
        && words_written < (late_words > 0 ? late_needed(run_index) : words_needed(run_index)))
      allow = 0;
    ctl_run <= allow;

    // check that each late word is fetched in the first cycle after the write queue's free cycle
    if (late_words > 0 && allow && !starting && pass_open && !pass_first)
      for (int word = 0; word < late_words; word++)
        if (run_index == forward_fetch(word)) begin
          if (!run_last && word_done_cycle[word] >= 0 && now == word_done_cycle[word] + LATE_MARGIN)
            late_reads++;
          else
            fail($sformatf("late word %0d: run index %0d driven %0d cycles after its last value, run before %b",
                           word, run_index, now - word_done_cycle[word], run_last));
        end
    run_last = allow;

    // sample beats
    if (sample_requests != sample_served) begin
      sample_served = sample_requests;
      sample_active = 1;
      sample_beat = 0;
      sample_junk_left = sample_junk;
      sample_junk_first = 1;
      sample_gap_left = 0;
    end
    if (leftover_requests != leftover_served) begin
      leftover_served = leftover_requests;
      leftover_left = leftover_beats;
      leftover_first = 1;
    end
    smp_valid <= 0;
    smp_first <= 0;
    smp_data <= 24'(noise());
    if (sample_active) begin
      if (sample_gap_left > 0) begin
        sample_gap_left--;
      end else begin
        smp_valid <= 1;
        if (sample_junk_left > 0) begin
          smp_first <= sample_junk_first;
          sample_junk_first = 0;
          sample_junk_left--;
        end else begin
          smp_first <= sample_beat == 0;
          for (int lane = 0; lane < 4; lane++)
            smp_data[6 * lane +: 6] <= case_samples[sample_slot][4 * sample_beat + lane];
          sample_beat++;
          if (sample_beat == BEATS) begin
            sample_active = 0;
            sample_fills <= sample_fills + 1;
            sample_last_beat <= now;
          end
        end
        if (sample_gaps && draw(STREAM_SAMPLES, 4) == 0)
          sample_gap_left = 1 + draw(STREAM_SAMPLES, 5);
      end
    end else if (leftover_left > 0) begin
      smp_valid <= 1;
      smp_first <= leftover_first;
      leftover_first = 0;
      leftover_left--;
      if (leftover_left == 0)
        leftover_sent <= leftover_sent + 1;
    end

    // a priori values
    if (apr_requests != apr_served) begin
      apr_served = apr_requests;
      apr_active = 1;
      apr_position = 0;
      apr_junk_left = apr_junk;
      apr_junk_first = 1;
      apr_gap_left = 0;
      apr_burst_left = 0;
      foreach (word_done_cycle[word])
        word_done_cycle[word] = -1;
      words_written = 0;
      words_ready <= 0;
    end
    apr_valid <= 0;
    apr_first <= 0;
    apr_data <= 6'(noise());
    if (apr_active) begin
      if (apr_gap_left > 0) begin
        apr_gap_left--;
      end else begin
        apr_valid <= 1;
        if (apr_junk_left > 0) begin
          apr_first <= apr_junk_first;
          apr_junk_first = 0;
          apr_junk_left--;
        end else begin
          value_index = (apr_pass - 1) * POSITIONS + apr_position;
          apr_first <= apr_position == 0;
          if (apr_position < apr_decoys)
            apr_data <= decoy(case_apriori[apr_slot][value_index]);
          else
            apr_data <= case_apriori[apr_slot][value_index];
          if (apr_position % WORD_VALUES == WORD_VALUES - 1) begin
            word_done_cycle[apr_position / WORD_VALUES] = now;
            apr_gap_left = apr_word_gap;
          end
          apr_position++;
          if (apr_position == apr_limit)
            apr_active = 0;
        end
        if (apr_bursty) begin
          if (apr_burst_left > 0) begin
            apr_burst_left--;
          end else begin
            case (draw(STREAM_APRIORI, 4))
              0: begin
                apr_burst_left = draw(STREAM_APRIORI, 200);
                apr_gap_left = 1 + draw(STREAM_APRIORI, 150);
              end
              1: begin
                apr_burst_left = 0;
                apr_gap_left = 1 + draw(STREAM_APRIORI, 4);
              end
              default: begin
                apr_burst_left = draw(STREAM_APRIORI, 40);
                apr_gap_left = 1 + draw(STREAM_APRIORI, 20);
              end
            endcase
          end
        end
      end
    end

    scan_en <= 0;
    scan_in <= 4'(noise());
  end

  // monitor: reads pins in the middle of each cycle
  always @(negedge clk) begin : monitor
    int index_now;
    bit expect_one;
    bit expect_two;
    bit fwd_one;
    bit fwd_two;
    bit bwd_one;
    bit bwd_two;
    bit settled;
    logic [5:0] expected;

    // reset
    if (!rst_n) begin
      if (frame_valid && !frame_finished)
        abandoned_frames++;
      reset_age++;
      if (reset_age >= 3)
        checking = 1;
    end else if (reset_age > 0) begin
      reset_age = 0;
      outputs_seen = 0;
    end
    settled = checking && (rst_n || reset_age >= 5);

    // pass frame and run index of this cycle
    index_now = -1;
    if (!rst_n) begin
      frame_valid = 0;
    end else begin
      if (ctl_start) begin
        if (frame_valid && !frame_finished)
          fail($sformatf("pass %0d of %s restarted before it finished", frame_pass, case_name[frame_slot]));
        frames++;
        frame_valid = 1;
        frame_slot = pass_slot;
        frame_pass = pass_number;
        frame_start = cycle;
        next_index = 0;
        value_count = 0;
        fwd_strobes = 0;
        bwd_strobes = 0;
        fwd_strobe_cycle = -1;
        bwd_strobe_cycle = -1;
        end_run_cycle = -1;
        last_value_cycle = -1;
        frame_stalls = 0;
        frame_latency = -1;
        frame_finished = 0;
        frame_short_reported = 0;
      end
      if (frame_valid && ctl_run) begin
        index_now = next_index;
        next_index++;
      end else if (frame_valid && last_value_cycle < 0) begin
        frame_stalls++;
      end
      if (index_now == BWD_STROBE_RUN)
        bwd_strobe_cycle = cycle + 2;
      if (index_now == FWD_STROBE_RUN)
        fwd_strobe_cycle = cycle + 2;
      if (index_now == LAST_VALUE_RUN)
        end_run_cycle = cycle;
    end

    // Two readings of the output timing are accepted: outputs follow the pin's run one cycle later (in the run
    // cycle itself) or two cycles later (the cycle after the loading edge). Both give 140 cycles without
    // stalls, and each output must keep to one reading for the whole run.
    expect_one = index_last >= FIRST_VALUE_RUN && index_last <= LAST_VALUE_RUN;
    expect_two = index_before >= FIRST_VALUE_RUN - 1 && index_before <= LAST_VALUE_RUN - 1;
    fwd_one = index_last == FWD_STROBE_RUN + 1;
    fwd_two = index_before == FWD_STROBE_RUN;
    bwd_one = index_last == BWD_STROBE_RUN + 1;
    bwd_two = index_before == BWD_STROBE_RUN;

    if (checking && rst_n) begin
      if ($isunknown({ext_valid, bnd_fwd_out_strobe, bnd_bwd_out_strobe, sts_busy, sts_done}))
        fail($sformatf("unknown control output: ext_valid %b, strobes %b %b, sts_busy %b, sts_done %b",
                       ext_valid, bnd_fwd_out_strobe, bnd_bwd_out_strobe, sts_busy, sts_done));

      // output timing
      if (ext_valid !== expect_one)
        ext_one_ok = 0;
      if (ext_valid !== expect_two)
        ext_two_ok = 0;
      if (!ext_one_ok && !ext_two_ok && !ext_timing_reported) begin
        ext_timing_reported = 1;
        fail($sformatf("ext_valid %b, expected %b or %b from the run history (run index %0d, %0d before)",
                       ext_valid, expect_one, expect_two, index_last, index_before));
      end
      if (bnd_fwd_out_strobe !== fwd_one || bnd_bwd_out_strobe !== bwd_one)
        strobe_one_ok = 0;
      if (bnd_fwd_out_strobe !== fwd_two || bnd_bwd_out_strobe !== bwd_two)
        strobe_two_ok = 0;
      if (!strobe_one_ok && !strobe_two_ok && !strobe_timing_reported) begin
        strobe_timing_reported = 1;
        fail($sformatf("strobes fwd %b bwd %b, expected %b %b or %b %b (run index %0d, %0d before)",
                       bnd_fwd_out_strobe, bnd_bwd_out_strobe, fwd_one, bwd_one, fwd_two, bwd_two,
                       index_last, index_before));
      end

      // extrinsic values
      if (ext_valid === 1'b1) begin
        if (!frame_valid || value_count >= POSITIONS) begin
          fail("ext_valid with no value due");
        end else begin
          expected = case_ext[frame_slot][frame_pass * POSITIONS + value_count];
          if (ext_data !== expected || ext_first !== (value_count == 0))
            fail($sformatf("%s pass %0d position %0d: ext_data %0d ext_first %b, expected %0d %b",
                           case_name[frame_slot], frame_pass, value_count, $signed(ext_data), ext_first,
                           $signed(expected), value_count == 0));
          if (value_count == 0)
            frame_latency = cycle - frame_start;
          value_count++;
          if (value_count == POSITIONS)
            last_value_cycle = cycle;
        end
      end

      // boundary outputs
      if (bnd_fwd_out_strobe === 1'b1) begin
        fwd_strobes++;
        if (!frame_valid || fwd_strobes > 1)
          fail("bnd_fwd_out_strobe with no update due");
        else if (bnd_fwd_out !== case_bnd_out[frame_slot][2 * frame_pass])
          fail($sformatf("%s pass %0d: bnd_fwd_out %040h, expected %040h", case_name[frame_slot], frame_pass,
                         bnd_fwd_out, case_bnd_out[frame_slot][2 * frame_pass]));
      end
      if (bnd_bwd_out_strobe === 1'b1) begin
        bwd_strobes++;
        if (!frame_valid || bwd_strobes > 1)
          fail("bnd_bwd_out_strobe with no update due");
        else if (bnd_bwd_out !== case_bnd_out[frame_slot][2 * frame_pass + 1])
          fail($sformatf("%s pass %0d: bnd_bwd_out %040h, expected %040h", case_name[frame_slot], frame_pass,
                         bnd_bwd_out, case_bnd_out[frame_slot][2 * frame_pass + 1]));
      end
      if (settled && outputs_seen) begin
        if (bnd_fwd_out_strobe !== 1'b1 && bnd_fwd_out !== fwd_out_last)
          fail("bnd_fwd_out changed without its strobe");
        if (bnd_bwd_out_strobe !== 1'b1 && bnd_bwd_out !== bwd_out_last)
          fail("bnd_bwd_out changed without its strobe");
      end

      // status
      if (settled) begin
        if (!frame_valid && (sts_busy !== 1'b0 || sts_done !== 1'b0))
          fail($sformatf("sts_busy %b sts_done %b after reset, before any pass", sts_busy, sts_done));
        if (frame_valid && cycle >= frame_start + 3 && last_value_cycle < 0 && (sts_busy !== 1'b1 || sts_done !== 1'b0))
          fail($sformatf("sts_busy %b sts_done %b while the pass runs", sts_busy, sts_done));
        if (frame_valid && end_run_cycle >= 0 && cycle >= end_run_cycle + 3 && sts_done !== 1'b1)
          fail("sts_done not raised after the last value left");
        if (done_last && sts_done === 1'b1 && sts_busy !== 1'b0 && !(frame_valid && cycle - frame_start <= 3))
          fail("sts_busy high while sts_done is high");
        if (done_last && sts_done === 1'b0 && !(frame_valid && cycle - frame_start >= 1 && cycle - frame_start <= 3))
          fail("sts_done fell without ctl_start");
      end

      // pass end
      if (frame_valid && end_run_cycle >= 0 && cycle >= end_run_cycle + 3 && value_count != POSITIONS
          && !frame_short_reported) begin
        frame_short_reported = 1;
        fail($sformatf("%s pass %0d gave %0d values, %0d expected", case_name[frame_slot], frame_pass,
                       value_count, POSITIONS));
      end
      if (frame_valid && !frame_finished && value_count == POSITIONS && sts_done === 1'b1) begin
        frame_finished = 1;
        finished_frames++;
        if (fwd_strobes != 1 || bwd_strobes != 1)
          fail($sformatf("%s pass %0d: %0d forward and %0d backward boundary strobes", case_name[frame_slot],
                         frame_pass, fwd_strobes, bwd_strobes));
        $display("pass %0d of %s done at cycle %0d: latency %0d, last value after %0d cycles, %0d stall cycles",
                 frame_pass, case_name[frame_slot], cycle, frame_latency, last_value_cycle - frame_start,
                 frame_stalls);
        if (frame_stalls == 0) begin
          figure_passes++;
          if (frame_latency > latency_max)
            latency_max = frame_latency;
          if (last_value_cycle - frame_start > pass_cycles_max)
            pass_cycles_max = last_value_cycle - frame_start;
        end
      end

      outputs_seen = 1;
    end

    index_before = index_last;
    index_last = index_now;
    done_last = checking && rst_n && sts_done === 1'b1;
    fwd_out_last = bnd_fwd_out;
    bwd_out_last = bnd_bwd_out;

    if (error_count >= MAX_ERRORS)
      finish_bench();
  end

  // ending
  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;

    if (frame_valid && !frame_finished)
      fail($sformatf("pass %0d of %s did not finish", frame_pass, case_name[frame_slot]));
    if (ext_one_ok && !ext_two_ok)
      $display("ext_valid followed run one cycle later throughout");
    if (ext_two_ok && !ext_one_ok)
      $display("ext_valid followed run two cycles later throughout");
    if (strobe_one_ok && !strobe_two_ok)
      $display("boundary strobes followed run one cycle later throughout");
    if (strobe_two_ok && !strobe_one_ok)
      $display("boundary strobes followed run two cycles later throughout");

    if (test_name == "workload") begin
      if (figure_passes == 0) begin
        fail("no pass without stalls to measure");
      end else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE pass_cycles %0d", pass_cycles_max);
        if (latency_max > LATENCY_LIMIT)
          fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
        if (pass_cycles_max > PASS_LIMIT)
          fail($sformatf("pass of %0d cycles over the limit of %0d", pass_cycles_max, PASS_LIMIT));
      end
    end

    $display("%0d passes finished, %0d errors", finished_frames, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // sequencer steps
  // The sequencer acts a quarter period after the rising edge. Simulators differ in whether a process woken by
  // the edge sees that edge's nonblocking updates, and here every value has settled.
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic apply_reset();
    reset_requests = reset_requests + 1;
    tick(RESET_CYCLES + 4);
    $display("reset released at cycle %0d", cycle);
  endtask

  task automatic fill_bank(input int slot, input bit gaps, input int junk);
    sample_slot = slot;
    sample_gaps = gaps;
    sample_junk = junk;
    sample_requests = sample_requests + 1;
    tick();
    $display("filling the next bank with %s from cycle %0d", case_name[slot], cycle);
  endtask

  task automatic wait_bank_written();
    int deadline;
    deadline = cycle + PASS_TIMEOUT;
    while (sample_fills != sample_requests || cycle + 1 < sample_last_beat + WRITE_MARGIN) begin
      if (cycle > deadline) begin
        fail("sample fill did not end");
        finish_bench();
      end
      tick();
    end
  endtask

  // A partial word is dropped, so the bank keeps the whole segment written before these beats.
  task automatic send_leftover();
    int deadline;
    deadline = cycle + PASS_TIMEOUT;
    leftover_requests = leftover_requests + 1;
    while (leftover_sent != leftover_requests) begin
      if (cycle > deadline) begin
        fail("leftover beats not sent");
        finish_bench();
      end
      tick();
    end
    tick(LEFTOVER_IDLE);
    $display("sent %0d beats of an unfinished segment by cycle %0d", leftover_beats, cycle);
  endtask

  task automatic stream_apriori(input int slot, input int pass, input bit bursty, input int junk);
    apr_slot = slot;
    apr_pass = pass;
    apr_bursty = bursty;
    apr_junk = junk;
    apr_requests = apr_requests + 1;
    tick(2);
  endtask

  task automatic wait_words(input int count);
    int deadline;
    deadline = cycle + PASS_TIMEOUT;
    while (words_ready < count) begin
      if (cycle > deadline) begin
        fail("a priori words not written");
        finish_bench();
      end
      tick();
    end
  endtask

  task automatic start_pass(input int slot, input int pass, input bit bank);
    start_slot = slot;
    start_pass_number = pass;
    start_bank = bank;
    start_requests = start_requests + 1;
    tick(2);
    $display("pass %0d of %s started at cycle %0d on bank %0d", pass, case_name[slot], cycle - 1, bank);
  endtask

  task automatic wait_pass_done();
    int deadline;
    deadline = cycle + PASS_TIMEOUT;
    while (finished_frames + abandoned_frames != start_requests) begin
      if (cycle > deadline) begin
        fail($sformatf("pass %0d of %s did not finish in %0d cycles", pass_number, case_name[pass_slot],
                       PASS_TIMEOUT));
        finish_bench();
      end
      tick();
    end
  endtask

  task automatic run_sector(input int slot, input bit bank, input bit bursty, input int junk_pass,
                            input int lead_words, input int next_slot);
    for (int pass = 0; pass < case_passes[slot]; pass++) begin
      if (pass == 0) begin
        wait_bank_written();
        if (leftover_beats > 0)
          send_leftover();
      end else begin
        wait_pass_done();
        stream_apriori(slot, pass, bursty, pass == junk_pass ? 50 : 0);
        wait_words(lead_words);
      end
      start_pass(slot, pass, bank);
      if (pass == 0 && next_slot >= 0) begin
        tick(100 + draw(STREAM_SEQUENCE, 2000));
        fill_bank(next_slot, 1, 1 + draw(STREAM_SEQUENCE, 40));
      end
    end
    wait_pass_done();
  endtask

  task automatic plan_sweep();
    foreach (sweep_length[index])
      sweep_length[index] = 0;

    // stall before every step of a slot, one length per slot position
    for (int slot_index = 1; slot_index <= 64; slot_index++) begin
      sweep_length[7 + 64 * slot_index + (slot_index - 1) % 64] = 1;
      sweep_length[7 + 64 * slot_index + (slot_index + 20) % 64] = 2;
      sweep_length[7 + 64 * slot_index + (slot_index + 41) % 64] = 3;
    end

    // stall around pass start, boundary strobes and the last value
    sweep_length[0] = 2;
    sweep_length[1] = 1;
    sweep_length[3] = 3;
    sweep_length[7] = 1;
    sweep_length[BWD_STROBE_RUN] = 3;
    sweep_length[BWD_STROBE_RUN + 1] = 1;
    sweep_length[FIRST_VALUE_RUN - 1] = 2;
    sweep_length[FIRST_VALUE_RUN] = 1;
    sweep_length[FWD_STROBE_RUN] = 2;
    sweep_length[FWD_STROBE_RUN + 1] = 3;
    sweep_length[LAST_VALUE_RUN - 1] = 1;
    sweep_length[LAST_VALUE_RUN] = 3;
  endtask

  // scenario
  initial begin : sequencer
    string case_choice;
    int seed;

    // set every bench variable, so that no run depends on the simulator's start values
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = 32'h9e3779b9 ^ (32'(stream + 1) * 32'h85ebca6b);
    cycle = 0;
    error_count = 0;
    finished = 0;
    latency_max = 0;
    pass_cycles_max = 0;
    figure_passes = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    smp_valid = 0;
    smp_first = 0;
    smp_data = '0;
    apr_valid = 0;
    apr_first = 0;
    apr_data = '0;
    bnd_fwd_in = '0;
    bnd_bwd_in = '0;
    ctl_start = 0;
    ctl_first_pass = 0;
    ctl_bank = 0;
    ctl_run = 0;
    cfg_taps = '0;
    cfg_shift = '0;
    reset_requests = 0;
    sample_requests = 0;
    sample_slot = 0;
    sample_gaps = 0;
    sample_junk = 0;
    leftover_beats = 0;
    leftover_requests = 0;
    apr_requests = 0;
    apr_slot = 0;
    apr_pass = 1;
    apr_bursty = 0;
    apr_junk = 0;
    apr_decoys = 0;
    apr_limit = POSITIONS;
    apr_word_gap = 0;
    write_margin = WRITE_MARGIN;
    late_words = 0;
    start_requests = 0;
    start_slot = 0;
    start_pass_number = 0;
    start_bank = 1;
    run_mode = RUN_OFF;
    foreach (sweep_length[index])
      sweep_length[index] = 0;
    reset_served = 0;
    reset_left = RESET_CYCLES;
    sample_served = 0;
    sample_active = 0;
    sample_beat = 0;
    sample_junk_left = 0;
    sample_junk_first = 0;
    sample_gap_left = 0;
    sample_fills = 0;
    sample_last_beat = 0;
    leftover_served = 0;
    leftover_left = 0;
    leftover_first = 0;
    leftover_sent = 0;
    apr_served = 0;
    apr_active = 0;
    apr_position = 0;
    apr_junk_left = 0;
    apr_junk_first = 0;
    apr_gap_left = 0;
    apr_burst_left = 0;
    foreach (word_done_cycle[word])
      word_done_cycle[word] = -1;
    words_written = 0;
    words_ready = 0;
    start_served = 0;
    pass_open = 0;
    pass_slot = 0;
    pass_number = 0;
    pass_first = 1;
    stall_left = 0;
    sweep_served = -1;
    run_last = 0;
    late_reads = 0;
    checking = 0;
    reset_age = 0;
    frames = 0;
    frame_valid = 0;
    frame_slot = 0;
    frame_pass = 0;
    frame_start = 0;
    next_index = 0;
    index_last = -1;
    index_before = -1;
    value_count = 0;
    fwd_strobes = 0;
    bwd_strobes = 0;
    fwd_strobe_cycle = -1;
    bwd_strobe_cycle = -1;
    end_run_cycle = -1;
    last_value_cycle = -1;
    frame_stalls = 0;
    frame_latency = -1;
    frame_finished = 0;
    frame_short_reported = 0;
    finished_frames = 0;
    abandoned_frames = 0;
    ext_one_ok = 1;
    ext_two_ok = 1;
    strobe_one_ok = 1;
    strobe_two_ok = 1;
    ext_timing_reported = 0;
    strobe_timing_reported = 0;
    done_last = 0;
    outputs_seen = 0;
    fwd_out_last = '0;
    bwd_out_last = '0;
    case_folder = "tests/cases/engine/";
    for (int slot = 0; slot < SLOTS; slot++) begin
      case_name[slot] = "";
      case_passes[slot] = 0;
    end

    // options
    test_name = "workload";
    case_choice = "nominal";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_choice));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("leftover=%d", leftover_beats));
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = random_state[stream] ^ (32'(seed) * 32'h27d4eb2f) | 32'h1;
    $display("test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_choice, seed, period_ns);
    if (leftover_beats < 0 || leftover_beats > LEFTOVER_LIMIT)
      fail($sformatf("a leftover of %0d beats would complete a word", leftover_beats));

    // vectors
    if (test_name == "reuse") begin
      load_case(0, "nominal");
      load_case(1, "extremes");
      load_case(2, "first");
    end else if (test_name == "boundary") begin
      case_folder = "tests/cases/engine_probes/";
      load_case(0, "boundary_1");
      load_case(1, "boundary_2");
      load_case(2, "boundary_3");
    end else if (test_name == "reset") begin
      load_case(0, case_choice);
      load_case(1, "first");
    end else begin
      load_case(0, case_choice);
    end
    if (error_count != 0)
      finish_bench();

    // initial reset with run low
    tick(RESET_CYCLES + 4);
    $display("reset released at cycle %0d", cycle);

    case (test_name)
      "workload": begin
        run_mode = RUN_ON;
        fill_bank(0, 0, 0);
        run_sector(0, 1, 0, -1, 10, -1);
        if (figure_passes != case_passes[0])
          fail($sformatf("%0d of %0d workload passes ran without stalls", figure_passes, case_passes[0]));
      end

      "case": begin
        run_mode = RUN_ON;
        fill_bank(0, 0, 0);
        run_sector(0, 1, 0, -1, 8, -1);
      end

      "stalls": begin
        run_mode = RUN_RANDOM;
        fill_bank(0, 1, 0);
        run_sector(0, 1, $test$plusargs("apriori=bursty"), -1, 8, -1);
      end

      "sweep": begin
        plan_sweep();
        run_mode = RUN_SWEEP;
        fill_bank(0, 0, 0);
        run_sector(0, 1, 0, -1, 10, -1);
      end

      "apriori": begin
        run_mode = RUN_ON;
        fill_bank(0, 0, 0);
        run_sector(0, 1, 1, 1, 8, -1);
      end

      "reuse": begin
        run_mode = RUN_ON;
        fill_bank(0, 1, 37);
        run_sector(0, 1, 0, -1, 8, 1);
        run_sector(1, 0, 0, -1, 8, 2);
        run_sector(2, 1, 0, -1, 8, -1);
      end

      "boundary": begin
        run_mode = RUN_ON;
        fill_bank(0, 1, 0);
        run_sector(0, 1, 0, -1, 8, 1);
        run_sector(1, 0, 0, -1, 8, 2);
        run_sector(2, 1, 0, -1, 8, -1);
      end

      // Read the forward reader's first four words in the first cycle they can be read. The whole stream goes in
      // first with decoys in those words, and it restarts as the pass starts with the true values, the engine
      // stalled until each word's last value has arrived. The pin register and the packer take two cycles, the
      // write queue writes in that stall cycle, and the fetch follows in the next.
      "late_apriori": begin
        run_mode = RUN_ON;
        write_margin = LATE_MARGIN;
        fill_bank(0, 0, 0);
        wait_bank_written();
        start_pass(0, 0, 1);
        for (int pass = 1; pass < case_passes[0]; pass++) begin
          wait_pass_done();
          late_words = 0;
          apr_decoys = LATE_WORDS * WORD_VALUES;
          apr_limit = POSITIONS;
          apr_word_gap = 0;
          stream_apriori(0, pass, 0, 0);
          wait_words(WORDS);
          tick(20);

          late_words = LATE_WORDS;
          apr_decoys = 0;
          apr_limit = LATE_WORDS * WORD_VALUES;
          apr_word_gap = LATE_GAP;
          late_reads = 0;
          stream_apriori(0, pass, 0, 0);
          start_pass(0, pass, 1);
          wait_pass_done();
          $display("pass %0d: %0d late words fetched three cycles after their last values", pass, late_reads);
          if (late_reads != LATE_WORDS)
            fail($sformatf("pass %0d: %0d of %0d late words checked", pass, late_reads, LATE_WORDS));
        end
        wait_pass_done();
      end

      "reset": begin
        run_mode = RUN_ON;
        fill_bank(0, 0, 0);
        wait_bank_written();
        start_pass(0, 0, 1);
        if (case_passes[0] > 1) begin
          wait_pass_done();
          stream_apriori(0, 1, 0, 0);
          wait_words(8);
          start_pass(0, 1, 1);
        end
        while (next_index < 2500 && !finished)
          tick();

        // stall for long, then reset the engine while it is stalled
        run_mode = RUN_OFF;
        tick(150);
        $display("reset during a stall at run index %0d", next_index);
        apply_reset();
        tick(60);
        run_mode = RUN_ON;
        fill_bank(1, 0, 0);
        run_sector(1, 1, 0, -1, 8, -1);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    finish_bench();
  end

  // watchdog
  initial begin : watchdog
    int limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    tick();
    wait (cycle >= limit);
    fail($sformatf("watchdog: %0d cycles", limit));
    finish_bench();
  end

endmodule
