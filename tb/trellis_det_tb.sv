// Trellis detector top testbench

`timescale 1ns/1ps

module trellis_det_tb;

  localparam int SECTOR_BEATS = 9216;
  localparam int PASS_BEATS = 4608;
  localparam int MAX_SECTORS = 8;
  localparam int MAX_PASSES = 4;
  localparam int MAX_FEEDS = 32;
  localparam int MAX_PLAN = MAX_FEEDS * MAX_PASSES;
  localparam int PASS_LIMIT = 4800;
  localparam int WORD7_BEAT = 143;
  localparam int MIN_CORE_RESET = 32;
  localparam int MIN_REG_RESET = 4;

  // The link may open while the pass's last beats are still in the output FIFO and the registers around it.
  localparam int OPEN_SLACK = 40;

  // A beat that waits for the link must be taken within this many cycles of the answered pass's last extrinsic
  // beat. The done flags and the last values pass through a similar number of registers, so a few cycles suffice.
  localparam int OPEN_LIMIT = 16;

  // Holding ext_ready low with 14 beats of a pass left leaves 12 in the FIFO when the pass ends, above the 10 at
  // which run stops. With more than 16 left the engines stall before the pass is done.
  localparam int FULL_START_LEFT = 14;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_TAPS = 10'h004;
  localparam logic [9:0] ADDR_SCALE = 10'h008;
  localparam logic [9:0] ADDR_STATUS = 10'h00c;
  localparam logic [9:0] ADDR_SECTORS = 10'h010;
  localparam logic [9:0] ADDR_PASSES = 10'h014;
  localparam logic [9:0] ADDR_ERRORS = 10'h018;
  localparam logic [31:0] ID_VALUE = 32'h5444_0100;
  localparam logic [31:0] SCALE_RESET = 32'h0000_0003;
  localparam logic [31:0] TAPS_MARK = 32'h02ab_cdef;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [23:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [47:0] apr_data = '0;
  logic apr_first = 1'b0;
  logic apr_stop = 1'b0;
  logic apr_valid = 1'b0;
  wire apr_ready;
  wire [47:0] ext_data;
  wire ext_first;
  wire ext_valid;
  logic ext_ready = 1'b0;
  logic reg_sel = 1'b0;
  logic reg_enable = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_ready;
  wire reg_slverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  trellis_det dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .apr_data(apr_data),
    .apr_first(apr_first),
    .apr_stop(apr_stop),
    .apr_valid(apr_valid),
    .apr_ready(apr_ready),
    .ext_data(ext_data),
    .ext_first(ext_first),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .reg_sel(reg_sel),
    .reg_enable(reg_enable),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ready(reg_ready),
    .reg_slverr(reg_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int tests_left = 0;
  string case_name = "workload";
  int seed = 1;
  int run_sectors = 0;
  longint max_cycles = 150000;
  realtime clk_period = 1.176;
  realtime reg_period = 5.0;
  realtime reg_phase = 0.0;

  // Random numbers
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Errors
  // Each test of a run shows its own first 25 errors and gives up at its 50th.
  localparam int ERROR_LIMIT = 50;
  int error_count = 0;
  int test_error_count = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    test_error_count++;
    if (test_error_count <= 25) $display("ERROR at cycle %0d, %0.3f ns: %s", cycle, $realtime, message);
    if (test_error_count == 25) $display("further errors are counted only");
  endfunction

  task automatic finish_bench();
    $display("errors %0d", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_reg_clk();
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // Inputs change a fifth of a period after the edge and outputs are sampled at the edge. Verilator runs a
  // nonblocking assignment in a task called from an initial block as a blocking one, so the delay avoids the race.
  realtime clk_skew = 0.2;
  realtime reg_skew = 1.0;

  task automatic clk_step();
    @(posedge clk);
    #(clk_skew);
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_skew);
  endtask

  // Reference vectors
  logic [32:0] param_mem [0:3*MAX_SECTORS+1];
  logic [24:0] smp_mem [0:MAX_SECTORS*SECTOR_BEATS-1];
  logic [48:0] apr_mem [0:MAX_SECTORS*(MAX_PASSES-1)*PASS_BEATS-1];
  logic [48:0] ext_mem [0:MAX_SECTORS*MAX_PASSES*PASS_BEATS-1];

  int num_sectors = 0;
  logic [29:0] sector_taps [0:MAX_SECTORS-1];
  logic [2:0] sector_shift [0:MAX_SECTORS-1];
  int sector_passes [0:MAX_SECTORS-1];
  int apr_base [0:MAX_SECTORS-1];
  int ext_base [0:MAX_SECTORS-1];

  function automatic bit loaded33(logic [32:0] value);
    return value[32] === 1'b0 && !$isunknown(value);
  endfunction

  task automatic check_length(string name, bit last_loaded, bit next_loaded);
    if (!last_loaded) fail($sformatf("%s: fewer lines than the parameters require", name));
    if (next_loaded) fail($sformatf("%s: more lines than the parameters require", name));
  endtask

  task automatic load_case();
    string folder;
    int apr_total;
    int ext_total;
    int position;

    folder = {"tests/cases/top/", case_name, "/"};
    for (int i = 0; i <= 3 * MAX_SECTORS + 1; i++) param_mem[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_SECTORS * SECTOR_BEATS; i++) smp_mem[i] = {1'b1, 24'h0};
    for (int i = 0; i < MAX_SECTORS * (MAX_PASSES - 1) * PASS_BEATS; i++) apr_mem[i] = {1'b1, 48'h0};
    for (int i = 0; i < MAX_SECTORS * MAX_PASSES * PASS_BEATS; i++) ext_mem[i] = {1'b1, 48'h0};
    $readmemh({folder, "params.hex"}, param_mem);
    $readmemh({folder, "smp.hex"}, smp_mem);
    $readmemh({folder, "apr.hex"}, apr_mem);
    $readmemh({folder, "ext.hex"}, ext_mem);

    // Read the sector parameters
    if (!loaded33(param_mem[0]) || param_mem[0][31:0] < 1 || param_mem[0][31:0] > MAX_SECTORS) begin
      fail($sformatf("%sparams.hex: missing or bad sector count", folder));
      return;
    end
    num_sectors = int'(param_mem[0][31:0]);
    apr_total = 0;
    ext_total = 0;
    for (int s = 0; s < num_sectors; s++) begin
      if (!loaded33(param_mem[3*s+1]) || !loaded33(param_mem[3*s+2]) || !loaded33(param_mem[3*s+3])) begin
        fail($sformatf("%sparams.hex: sector %0d incomplete", folder, s));
        return;
      end
      sector_taps[s] = param_mem[3*s+1][29:0];
      sector_shift[s] = param_mem[3*s+2][2:0];
      sector_passes[s] = int'(param_mem[3*s+3][31:0]);
      if (param_mem[3*s+1][31:30] != 0 || param_mem[3*s+2][31:0] > 7 || sector_passes[s] < 1 ||
          sector_passes[s] > MAX_PASSES) begin
        fail($sformatf("%sparams.hex: sector %0d out of range", folder, s));
        return;
      end
      apr_base[s] = apr_total;
      ext_base[s] = ext_total;
      apr_total += (sector_passes[s] - 1) * PASS_BEATS;
      ext_total += sector_passes[s] * PASS_BEATS;
    end
    if (param_mem[3*num_sectors+1][32] !== 1'b1) fail($sformatf("%sparams.hex: extra lines", folder));

    // Check that every file holds exactly what the parameters ask for
    position = num_sectors * SECTOR_BEATS;
    check_length({folder, "smp.hex"}, smp_mem[position-1][24] === 1'b0,
                 position < MAX_SECTORS * SECTOR_BEATS && smp_mem[position][24] === 1'b0);
    position = ext_total;
    check_length({folder, "ext.hex"}, ext_mem[position-1][48] === 1'b0,
                 position < MAX_SECTORS * MAX_PASSES * PASS_BEATS && ext_mem[position][48] === 1'b0);
    position = apr_total == 0 ? 1 : apr_total;
    check_length({folder, "apr.hex"}, apr_mem[position-1][48] === 1'b0,
                 position < MAX_SECTORS * (MAX_PASSES - 1) * PASS_BEATS && apr_mem[position][48] === 1'b0);
    for (int i = 0; i < num_sectors * SECTOR_BEATS; i++) begin
      if (smp_mem[i][24] !== 1'b0) begin
        fail($sformatf("%ssmp.hex: line %0d missing or unreadable", folder, i));
        break;
      end
    end
    for (int i = 0; i < ext_total; i++) begin
      if (ext_mem[i][48] !== 1'b0) begin
        fail($sformatf("%sext.hex: line %0d missing or unreadable", folder, i));
        break;
      end
    end
    for (int i = 0; i < apr_total; i++) begin
      if (apr_mem[i][48] !== 1'b0) begin
        fail($sformatf("%sapr.hex: line %0d missing or unreadable", folder, i));
        break;
      end
    end
    $display("case %s: %0d sectors", case_name, num_sectors);
    for (int s = 0; s < num_sectors; s++)
      $display("  sector %0d: taps %08h shift %0d passes %0d", s, sector_taps[s], sector_shift[s], sector_passes[s]);
  endtask

  // Feeds and the expected passes
  int feed_count = 0;
  int chain_feed = -1;
  int feed_sector [0:MAX_FEEDS-1];
  int feed_prev [0:MAX_FEEDS-1];
  bit feed_config_ready [0:MAX_FEEDS-1];
  bit feed_first_taken [0:MAX_FEEDS-1];
  bit feed_samples_done [0:MAX_FEEDS-1];
  bit feed_started [0:MAX_FEEDS-1];
  bit feed_ended [0:MAX_FEEDS-1];
  longint feed_last_sample_cycle [0:MAX_FEEDS-1];
  longint feed_stop_cycle [0:MAX_FEEDS-1];
  int feed_smp_junk [0:MAX_FEEDS-1];
  int feed_smp_prefix [0:MAX_FEEDS-1];
  int feed_apr_junk [0:MAX_FEEDS-1];
  int feed_apr_prefix [0:MAX_FEEDS-1];
  int feed_apr_stop_beat [0:MAX_FEEDS-1];
  longint word7_cycle [0:MAX_PLAN-1];
  longint pass_end_cycle [0:MAX_PLAN-1];
  int pass_beats_seen [0:MAX_PLAN-1];

  int plan_feed [0:MAX_PLAN-1];
  int plan_pass [0:MAX_PLAN-1];
  int plan_count = 0;
  int plan_head = 0;
  int plan_beat = 0;

  // Figures
  bit timing_checked = 1'b1;
  longint worst_pass_cycles = 0;
  string worst_pass_name = "none";
  longint passes_timed = 0;
  longint sample_beats_taken = 0;
  longint apr_beats_taken = 0;
  longint ext_beats_taken = 0;
  longint first_sample_cycle = -1;
  longint last_ext_cycle = 0;
  longint last_progress_cycle = 0;

  // Status probes
  bit status_probes = 1'b0;
  bit probe_request = 1'b0;
  int probe_feed = 0;
  int probe_pass = 0;
  int probes_done = 0;

  // Traffic control
  bit traffic_stop = 1'b0;
  int drivers_active = 0;
  bit manual_config = 1'b0;
  bit ldpc_hold = 1'b0;
  int smp_gap_percent = 0;
  int apr_mode = 0;
  int apr_gap_percent = 0;
  int ext_mode = 0;
  int ext_low_percent = 0;
  bit ext_hold = 1'b0;

  // Reset state seen by the monitors
  bit core_in_reset = 1'b1;
  longint core_reset_edge = 0;
  longint core_release_cycle = 0;
  bit reg_in_reset = 1'b1;
  longint reg_reset_edge = 0;
  longint ext_grace_until = 3;
  realtime core_fall_time = 0.0;
  realtime reg_fall_time = 0.0;
  int core_low_edges = 0;
  int reg_low_edges = 0;
  bit [2:0] core_reset_flagged = '0;
  bit reg_reset_flagged = 1'b0;
  longint smp_first_cycle = -1;

  function automatic int plan_index(int feed, int pass);
    return feed * MAX_PASSES + pass;
  endfunction

  function automatic int queue_feed(int sector);
    int f = feed_count;
    if (f >= MAX_FEEDS) begin
      fail("too many sectors in one run");
      return MAX_FEEDS - 1;
    end
    feed_count++;
    feed_sector[f] = sector;
    feed_prev[f] = chain_feed;
    chain_feed = f;
    feed_config_ready[f] = 1'b0;
    feed_first_taken[f] = 1'b0;
    feed_samples_done[f] = 1'b0;
    feed_started[f] = 1'b0;
    feed_ended[f] = 1'b0;
    feed_last_sample_cycle[f] = -1;
    feed_stop_cycle[f] = -1;
    feed_smp_junk[f] = 0;
    feed_smp_prefix[f] = 0;
    feed_apr_junk[f] = 0;
    feed_apr_prefix[f] = 0;
    feed_apr_stop_beat[f] = -1;
    for (int p = 0; p < MAX_PASSES; p++) begin
      word7_cycle[plan_index(f, p)] = -1;
      pass_end_cycle[plan_index(f, p)] = -1;
      pass_beats_seen[plan_index(f, p)] = 0;
    end
    for (int p = 0; p < sector_passes[sector]; p++) begin
      plan_feed[plan_count] = f;
      plan_pass[plan_count] = p;
      plan_count++;
    end
    return f;
  endfunction

  // Drop every expected pass, as the LDPC decoder drops the sector in progress at a core reset
  function automatic void drop_plan();
    plan_head = plan_count;
    plan_beat = 0;
    chain_feed = -1;
    for (int f = 0; f < feed_count; f++) feed_ended[f] = 1'b1;
  endfunction

  // Loads another case between two tests of a run
  task automatic use_case(string name);
    if (name == case_name) return;
    if (plan_head < plan_count || drivers_active != 0) begin
      fail($sformatf("case %s asked for with %0d passes still expected and %0d senders running", name,
                     plan_count - plan_head, drivers_active));
      return;
    end

    // Clear the feeds and the plan, which index the old case's sectors
    feed_count = 0;
    chain_feed = -1;
    plan_count = 0;
    plan_head = 0;
    plan_beat = 0;

    case_name = name;
    load_case();
  endtask

  // Extrinsic checker
  logic ext_held = 1'b0;
  logic [48:0] ext_held_beat = '0;

  function automatic void take_ext_beat();
    int f;
    int p;
    int index;
    longint start;
    longint length;
    logic [47:0] expected;

    ext_beats_taken++;
    last_ext_cycle = cycle;
    last_progress_cycle = cycle;
    if (cycle < ext_grace_until) return;
    if (core_in_reset) begin
      fail("extrinsic beat accepted while the core is in reset");
      return;
    end
    if (plan_head >= plan_count) begin
      fail($sformatf("extrinsic beat %012h with no pass expected (ext_first %b)", ext_data, ext_first));
      return;
    end
    f = plan_feed[plan_head];
    p = plan_pass[plan_head];
    index = plan_index(f, p);
    expected = ext_mem[ext_base[feed_sector[f]] + p * PASS_BEATS + plan_beat][47:0];
    if (ext_data !== expected)
      fail($sformatf("sector %0d pass %0d beat %0d: ext_data %012h, expected %012h", feed_sector[f], p, plan_beat,
                     ext_data, expected));
    if (ext_first !== (plan_beat == 0))
      fail($sformatf("sector %0d pass %0d beat %0d: ext_first %b", feed_sector[f], p, plan_beat, ext_first));
    if (plan_beat == 0) begin
      $display("[%0d] sector %0d pass %0d: first extrinsic beat", cycle, feed_sector[f], p);
      if (p == 0) feed_started[f] = 1'b1;
    end
    if (status_probes && plan_beat == 1500) begin
      probe_feed = f;
      probe_pass = p;
      probe_request = 1'b1;
    end
    plan_beat++;
    pass_beats_seen[index] = plan_beat;
    if (plan_beat < PASS_BEATS) return;

    // Close the pass and time it from the event that let it start
    pass_end_cycle[index] = cycle;
    plan_beat = 0;
    plan_head++;
    if (p == 0) begin
      start = feed_last_sample_cycle[f];
      if (feed_prev[f] >= 0 && feed_stop_cycle[feed_prev[f]] > start) start = feed_stop_cycle[feed_prev[f]];
    end else begin
      start = pass_end_cycle[plan_index(f, p - 1)];
      if (word7_cycle[index] > start) start = word7_cycle[index];
      if (word7_cycle[index] < 0) start = -1;
    end
    if (start < 0) begin
      fail($sformatf("sector %0d pass %0d ended before its start event", feed_sector[f], p));
      return;
    end
    length = cycle - start;
    passes_timed++;
    $display("[%0d] sector %0d pass %0d: last extrinsic beat, %0d cycles from its start event", cycle,
             feed_sector[f], p, length);
    if (timing_checked) begin
      if (length > worst_pass_cycles) begin
        worst_pass_cycles = length;
        worst_pass_name = $sformatf("sector %0d pass %0d", feed_sector[f], p);
      end
      if (length > PASS_LIMIT)
        fail($sformatf("sector %0d pass %0d took %0d cycles, limit %0d", feed_sector[f], p, length, PASS_LIMIT));
    end
  endfunction

  // Monitors at the clock edge
  int smp_refused = 0;

  function automatic bit sector_waiting();
    for (int f = 0; f < feed_count; f++)
      if (feed_samples_done[f] && !feed_started[f] && !feed_ended[f]) return 1'b1;
    return 1'b0;
  endfunction

  // Note each reset fall, whichever task drives it
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_low_edges = 0;
    core_reset_flagged = '0;
  end

  always @(negedge reg_rst_n) begin
    reg_fall_time = $realtime;
    reg_low_edges = 0;
    reg_reset_flagged = 1'b0;
  end

  // A reset held low from time zero is judged from the third edge, as the flops start unknown. Once a reset has
  // fallen, every edge while it is low is judged.
  function automatic bit core_reset_judged();
    if (rst_n !== 1'b0) return 1'b0;
    if (core_fall_time > 0.0) return core_fall_time < $realtime;
    return cycle >= 3;
  endfunction

  function automatic bit reg_reset_judged();
    if (reg_rst_n !== 1'b0) return 1'b0;
    if (reg_fall_time > 0.0) return reg_fall_time < $realtime;
    return reg_cycle >= 3;
  endfunction

  always @(posedge clk) begin
    // Readies and valid in reset
    if (rst_n === 1'b0) core_low_edges++;
    // Report each output once a reset, at its first bad edge
    if (core_reset_judged()) begin
      if (smp_ready !== 1'b0 && !core_reset_flagged[0]) begin
        core_reset_flagged[0] = 1'b1;
        fail($sformatf("smp_ready %b at clk edge %0d of the core reset", smp_ready, core_low_edges));
      end
      if (apr_ready !== 1'b0 && !core_reset_flagged[1]) begin
        core_reset_flagged[1] = 1'b1;
        fail($sformatf("apr_ready %b at clk edge %0d of the core reset", apr_ready, core_low_edges));
      end
      if (ext_valid !== 1'b0 && !core_reset_flagged[2]) begin
        core_reset_flagged[2] = 1'b1;
        fail($sformatf("ext_valid %b at clk edge %0d of the core reset", ext_valid, core_low_edges));
      end
    end

    // Known outputs once out of reset
    if (!core_in_reset && cycle > core_release_cycle + 4) begin
      if ($isunknown(smp_ready) || $isunknown(apr_ready) || $isunknown(ext_valid))
        fail("unknown handshake output");
      if (ext_valid === 1'b1 && ($isunknown(ext_data) || $isunknown(ext_first)))
        fail("unknown extrinsic beat");
    end

    // A beat once offered stays until it is taken
    if (ext_held && !core_in_reset && cycle >= ext_grace_until) begin
      if (ext_valid !== 1'b1) fail("ext_valid fell before the beat was taken");
      else if ({ext_first, ext_data} !== ext_held_beat) fail("extrinsic beat changed before it was taken");
    end
    ext_held <= ext_valid === 1'b1 && ext_ready !== 1'b1;
    ext_held_beat <= {ext_first, ext_data};

    if (ext_valid === 1'b1 && ext_ready === 1'b1) take_ext_beat();

    // The sample port must take beats while the next bank is free
    if (smp_valid && smp_ready !== 1'b1 && !core_in_reset && cycle > core_release_cycle + 100 && !sector_waiting())
      smp_refused++;
    else
      smp_refused = 0;
    if (smp_refused == 400) fail("smp_ready low for 400 cycles while no complete sector waits");

    if (smp_valid && smp_ready === 1'b1) begin
      sample_beats_taken++;
      last_progress_cycle = cycle;
      if (first_sample_cycle < 0) first_sample_cycle = cycle;
      if (smp_first) smp_first_cycle = cycle;
    end
    if (apr_valid && apr_ready === 1'b1) begin
      apr_beats_taken++;
      last_progress_cycle = cycle;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_low_edges++;
    if (reg_reset_judged() && reg_ready !== 1'b0 && !reg_reset_flagged) begin
      reg_reset_flagged = 1'b1;
      fail($sformatf("reg_ready %b at reg_clk edge %0d of the register-port reset", reg_ready, reg_low_edges));
    end
  end

  // Sample driver
  longint sample_take_cycle = 0;

  task automatic sample_beat(input logic [23:0] data, input logic first, output bit taken);
    smp_data = data;
    smp_first = first;
    smp_valid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge clk);
      if (smp_ready === 1'b1) begin
        taken = 1'b1;
        sample_take_cycle = cycle;
        break;
      end
      if (traffic_stop) break;
    end
    #(clk_skew);
    smp_valid = 1'b0;
    smp_first = 1'b0;
  endtask

  task automatic sample_gap();
    if (smp_gap_percent > 0 && chance(smp_gap_percent)) repeat (random_range(1, 12)) clk_step();
  endtask

  // A beat taken for a sector may not reach a bank that still holds a waiting sector
  task automatic check_sample_order(int f);
    int previous = feed_prev[f];
    if (previous >= 0 && feed_prev[previous] >= 0 && !feed_ended[feed_prev[previous]])
      fail($sformatf("sample beat of sector %0d taken while the next bank holds sector %0d",
                     feed_sector[f], feed_sector[previous]));
  endtask

  task automatic feed_samples(int f);
    int sector = feed_sector[f];
    int other = (sector + 1) % num_sectors;
    logic [23:0] data;
    bit taken;

    // Send beats without a marker, which are discarded
    for (int i = 0; i < feed_smp_junk[f]; i++) begin
      sample_gap();
      sample_beat(24'(random32()), 1'b0, taken);
      if (!taken) return;
      check_sample_order(f);
    end

    // Send the start of another sector, which the real first beat restarts
    for (int b = 0; b < feed_smp_prefix[f]; b++) begin
      sample_gap();
      data = other == sector ? 24'(random32()) : smp_mem[other * SECTOR_BEATS + b][23:0];
      sample_beat(data, b == 0, taken);
      if (!taken) return;
      check_sample_order(f);
    end

    for (int b = 0; b < SECTOR_BEATS; b++) begin
      sample_gap();
      sample_beat(smp_mem[sector * SECTOR_BEATS + b][23:0], b == 0, taken);
      if (!taken) return;
      if (b == 0) begin
        check_sample_order(f);
        feed_first_taken[f] = 1'b1;
        $display("[%0d] sector %0d: first sample beat taken", cycle, sector);
      end
    end
    feed_last_sample_cycle[f] = sample_take_cycle;
    feed_samples_done[f] = 1'b1;
    $display("[%0d] sector %0d: last sample beat taken", cycle, sector);
  endtask

  task automatic sample_process(int first_feed, int last_feed);
    drivers_active++;
    clk_step();
    for (int f = first_feed; f <= last_feed && !traffic_stop; f++) begin
      if (!feed_config_ready[f]) begin
        wait (feed_config_ready[f] || traffic_stop);
        clk_step();
      end
      if (!traffic_stop) feed_samples(f);
    end
    drivers_active--;
  endtask

  // LDPC side
  longint apr_take_cycle = 0;
  int apr_burst = 0;

  task automatic apr_beat(input logic [47:0] data, input logic first, input logic stop, input int f,
                          input int answered, output bit taken);
    longint offered;
    longint pass_end;
    offered = cycle;
    apr_data = data;
    apr_first = first;
    apr_stop = stop;
    apr_valid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge clk);
      if (apr_ready === 1'b1) begin
        taken = 1'b1;
        apr_take_cycle = cycle;
        break;
      end
      if (traffic_stop) break;
    end
    #(clk_skew);
    apr_valid = 1'b0;
    apr_first = 1'b0;
    apr_stop = 1'b0;

    // The link opens only once the answered pass is done
    if (taken && pass_beats_seen[plan_index(f, answered)] < PASS_BEATS - OPEN_SLACK)
      fail($sformatf("a priori beat taken for sector %0d after only %0d beats of pass %0d", feed_sector[f],
                     pass_beats_seen[plan_index(f, answered)], answered));

    // It opens promptly when that pass is done
    pass_end = pass_end_cycle[plan_index(f, answered)];
    if (taken && pass_end >= 0 && offered < pass_end) begin
      $display("[%0d] sector %0d: a priori beat taken %0d cycles after the last extrinsic beat of pass %0d", cycle,
               feed_sector[f], apr_take_cycle - pass_end, answered);
      if (apr_take_cycle > pass_end + OPEN_LIMIT)
        fail($sformatf("a priori beat for sector %0d taken %0d cycles after the last beat of pass %0d, limit %0d",
                       feed_sector[f], apr_take_cycle - pass_end, answered, OPEN_LIMIT));
    end
  endtask

  task automatic apr_gap();
    if (apr_mode == 1 && chance(apr_gap_percent)) begin
      repeat (random_range(1, 6)) clk_step();
    end else if (apr_mode == 2) begin
      if (apr_burst == 0) begin
        repeat (random_range(10, 120)) clk_step();
        apr_burst = random_range(1, 60);
      end
      apr_burst--;
    end
  endtask

  task automatic feed_apriori(int f);
    int sector = feed_sector[f];
    int passes = sector_passes[sector];
    int junk = feed_apr_junk[f];
    int prefix = feed_apr_prefix[f];
    bit taken;

    for (int p = 1; p <= passes; p++) begin
      while (ldpc_hold && !traffic_stop) clk_step();

      // Send beats without a marker, which the open link discards
      for (int i = 0; i < junk; i++) begin
        apr_gap();
        apr_beat({random32(), 16'(random32())}, 1'b0, 1'b0, f, p - 1, taken);
        if (!taken) return;
      end
      junk = 0;

      // End the sector after its last pass
      if (p == passes) begin
        apr_gap();
        apr_beat({random32(), 16'(random32())}, 1'b0, 1'b1, f, p - 1, taken);
        if (!taken) return;
        feed_stop_cycle[f] = apr_take_cycle;
        feed_ended[f] = 1'b1;
        $display("[%0d] sector %0d: stop beat taken", cycle, sector);
        break;
      end

      // Send a partial stream that the real first beat restarts
      for (int b = 0; b < prefix; b++) begin
        apr_gap();
        apr_beat({random32(), 16'(random32())}, b == 0, 1'b0, f, p - 1, taken);
        if (!taken) return;
      end
      prefix = 0;

      for (int b = 0; b < PASS_BEATS; b++) begin
        apr_gap();
        apr_beat(apr_mem[apr_base[sector] + (p - 1) * PASS_BEATS + b][47:0], b == 0,
                 p == 1 && b == feed_apr_stop_beat[f], f, p - 1, taken);
        if (!taken) return;
        if (b == WORD7_BEAT) word7_cycle[plan_index(f, p)] = apr_take_cycle;
      end
    end
  endtask

  task automatic ldpc_process(int first_feed, int last_feed);
    drivers_active++;
    clk_step();
    for (int f = first_feed; f <= last_feed && !traffic_stop; f++) feed_apriori(f);
    drivers_active--;
  endtask

  // Extrinsic ready
  int ext_burst = 0;

  always @(posedge clk) begin
    if (ext_hold) begin
      ext_ready <= 1'b0;
    end else if (ext_mode == 1) begin
      ext_ready <= !chance(ext_low_percent);
    end else if (ext_mode == 2) begin
      if (ext_burst == 0) begin
        ext_burst = random_range(20, 500);
        ext_ready <= !ext_ready;
      end
      ext_burst--;
    end else begin
      ext_ready <= 1'b1;
    end
  end

  // Register port
  bit reg_busy = 1'b0;
  bit reg_stop = 1'b0;
  int reg_transfer_cycles = 0;

  // Runs one access from the drive point after a reg_clk edge; the caller holds the port
  task automatic reg_transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    int waits = 0;
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    reg_sel = 1'b1;
    reg_enable = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random32();
    reg_step();
    if (!reg_stop) begin
      reg_enable = 1'b1;
      forever begin
        @(posedge reg_clk);
        waits++;
        if (reg_stop) break;
        if (reg_ready === 1'b1) begin
          done = 1'b1;
          last_progress_cycle = cycle;
          slverr = reg_slverr === 1'b1;
          rdata = reg_rdata;
          if ($isunknown(reg_slverr) || (!write && !slverr && $isunknown(reg_rdata)))
            fail($sformatf("unknown response to the access at %03h", address));
          break;
        end
        if ($isunknown(reg_ready)) fail("reg_ready unknown");
        if (waits >= 400) begin
          fail($sformatf("access at %03h got no reg_ready", address));
          break;
        end
      end
    end
    #(reg_skew);
    reg_sel = 1'b0;
    reg_enable = 1'b0;
    reg_transfer_cycles = waits + 1;
  endtask

  task automatic reg_acquire();
    @(posedge reg_clk);
    while (reg_busy || reg_in_reset) @(posedge reg_clk);
    reg_busy = 1'b1;
    #(reg_skew);
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr);
    bit done;
    reg_acquire();
    reg_transfer(write, address, data, rdata, slverr, done);
    reg_busy = 1'b0;
    if (!done) fail($sformatf("access at %03h did not end", address));
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    bit slverr;
    reg_access(1'b0, address, 32'h0, value, slverr);
    if (slverr) fail($sformatf("read of %03h ended with reg_slverr", address));
  endtask

  task automatic reg_write_ok(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    reg_access(1'b1, address, value, unused, slverr);
    if (slverr) fail($sformatf("write of %08h to %03h ended with reg_slverr", value, address));
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  task automatic reg_expect_error(input bit write, input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    reg_access(write, address, data, unused, slverr);
    if (!slverr) fail($sformatf("%s of %03h did not end with reg_slverr", write ? "write" : "read", address));
  endtask

  task automatic write_sector_config(int sector);
    reg_write_ok(ADDR_TAPS, {2'b00, sector_taps[sector]});
    reg_write_ok(ADDR_SCALE, {29'h0, sector_shift[sector]});
  endtask

  task automatic expect_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_expect(ADDR_TAPS, 32'h0, '1);
    reg_expect(ADDR_SCALE, SCALE_RESET, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
    reg_expect(ADDR_SECTORS, 32'h0, '1);
    reg_expect(ADDR_PASSES, 32'h0, '1);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
  endtask

  // Writes each sector's TAPS and SCALE once the previous sector's first beat has captured its own
  task automatic config_process(int first_feed, int last_feed);
    logic [31:0] unused;
    bit error_taps;
    bit error_scale;
    drivers_active++;
    for (int f = first_feed; f <= last_feed && !traffic_stop; f++) begin
      if (f > first_feed) wait (feed_first_taken[f - 1] || traffic_stop);
      if (traffic_stop) break;
      reg_access(1'b1, ADDR_TAPS, {2'b00, sector_taps[feed_sector[f]]}, unused, error_taps);
      reg_access(1'b1, ADDR_SCALE, {29'h0, sector_shift[feed_sector[f]]}, unused, error_scale);
      if ((error_taps || error_scale) && !traffic_stop) fail("sector configuration write ended with reg_slverr");
      feed_config_ready[f] = 1'b1;
    end
    drivers_active--;
  endtask

  // Reads STATUS in the middle of a pass
  task automatic status_process();
    logic [31:0] value;
    int f;
    int p;
    int next;
    bit full_before;
    bit full_after;
    forever begin
      wait (probe_request);
      probe_request = 1'b0;
      f = probe_feed;
      p = probe_pass;
      next = f + 1 < feed_count && feed_prev[f + 1] == f ? f + 1 : -1;
      full_before = next >= 0 && feed_samples_done[next] && cycle > feed_last_sample_cycle[next] + 40;
      reg_read(ADDR_STATUS, value);
      full_after = next >= 0 && feed_samples_done[next];
      if (pass_beats_seen[plan_index(f, p)] > PASS_BEATS - 200 || core_in_reset) continue;
      probes_done++;
      if (value[0] !== 1'b1 || value[2] !== 1'b1 || value[7:4] !== 4'(p > 15 ? 15 : p) || value[31:8] !== 0 ||
          value[3] !== 1'b0)
        fail($sformatf("STATUS %08h in sector %0d pass %0d", value, feed_sector[f], p));
      if (full_before && value[1] !== 1'b1) fail($sformatf("STATUS %08h: next bank full not shown", value));
      if (!full_after && value[1] !== 1'b0) fail($sformatf("STATUS %08h: next bank full with no sector", value));
    end
  endtask

  // Traffic
  task automatic start_traffic(int first_feed, int last_feed);
    traffic_stop = 1'b0;
    fork
      sample_process(first_feed, last_feed);
      ldpc_process(first_feed, last_feed);
    join_none
    if (!manual_config) begin
      fork
        config_process(first_feed, last_feed);
      join_none
    end
    #0;
  endtask

  task automatic wait_traffic(int last_feed);
    while (!(feed_ended[last_feed] && plan_head >= plan_count) && test_error_count < ERROR_LIMIT) begin
      @(posedge clk);
      if (cycle > last_progress_cycle + 30000) begin
        fail($sformatf("no beat moved for 30000 cycles (%0d passes left)", plan_count - plan_head));
        break;
      end
    end
    wait (drivers_active == 0 || test_error_count >= ERROR_LIMIT);
    repeat (200) @(posedge clk);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (drivers_active == 0);
    @(posedge clk);
  endtask

  task automatic wait_ext_beats(int f, int p, int beats);
    while (pass_beats_seen[plan_index(f, p)] < beats && test_error_count < ERROR_LIMIT) begin
      @(posedge clk);
      if (cycle > last_progress_cycle + 30000) begin
        fail("no progress while waiting for extrinsic beats");
        break;
      end
    end
  endtask

  task automatic wait_sample_beats(int f);
    wait (feed_first_taken[f] || test_error_count >= ERROR_LIMIT);
  endtask

  // Resets
  // A reset is asserted either at the drive point or at a random point within the cycle, and always released at a
  // drive point, so the caller can start an access in the first cycle after it.
  task automatic core_reset_assert(bit mid_cycle);
    traffic_stop = 1'b1;
    if (mid_cycle) #(clk_period * (0.1 + 0.8 * real'(random32() % 1000) / 1000.0));
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cycle;
    drop_plan();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    $display("[%0d] core reset released", cycle);
  endtask

  // Holds rst_n low for cycles clock edges from the drive point, or one more from within a cycle
  task automatic core_reset(int cycles, bit mid_cycle);
    @(posedge clk);
    if (!mid_cycle) #(clk_skew);
    core_reset_assert(mid_cycle);
    $display("[%0d] core reset for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk);
    if (mid_cycle) @(posedge clk);
    #(clk_skew);
    core_reset_release();
  endtask

  task automatic reg_reset_assert(bit mid_cycle);
    reg_stop = 1'b1;
    if (mid_cycle) #(reg_period * (0.1 + 0.8 * real'(random32() % 1000) / 1000.0));
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    reg_reset_edge = reg_cycle;
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_stop = 1'b0;
  endtask

  task automatic wait_settled(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Resets at power-up, both held low from time zero. A later test of the run finds both released and the block
  // idle, and only lets it settle.
  task automatic power_up(int core_cycles, int reg_cycles);
    if (!core_in_reset && !reg_in_reset) begin
      wait_settled(20);
      return;
    end
    fork
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        #(reg_skew);
        reg_reset_release();
      end
      begin
        repeat (core_cycles) @(posedge clk);
        #(clk_skew);
        core_reset_release();
      end
    join
    wait_settled(20);
  endtask

  // Leaves the block idle with both resets released for the run's next test
  task automatic next_test(string name);
    // A test that failed may leave traffic and passes in flight, which both resets clear
    if (test_error_count > 0) begin
      $display("[%0d] test %s failed; both resets before test %s", cycle, test_name, name);
      core_reset(MIN_CORE_RESET, 1'b0);
      stop_traffic();
      reg_step();
      reg_reset_assert(1'b0);
      repeat (MIN_REG_RESET) @(posedge reg_clk);
      reg_step();
      reg_reset_release();
      reg_busy = 1'b0;
      wait_settled(100);
    end

    // Check that the block is idle
    if (plan_head < plan_count) fail($sformatf("%0d passes still expected before test %s", plan_count - plan_head,
                                               name));
    if (drivers_active != 0 || reg_busy || core_in_reset || reg_in_reset)
      fail($sformatf("block not idle before test %s: %0d senders, port busy %b, resets %b%b", name, drivers_active,
                     reg_busy, rst_n, reg_rst_n));

    // Restore the traffic settings
    traffic_stop = 1'b0;
    manual_config = 1'b0;
    ldpc_hold = 1'b0;
    ext_hold = 1'b0;
    timing_checked = 1'b1;
    status_probes = 1'b0;
    smp_gap_percent = 0;
    apr_mode = 0;
    ext_mode = 0;

    test_name = name;
    test_error_count = 0;
    $display("[%0d] test %s", cycle, test_name);
  endtask

  // Tests
  task automatic test_workload();
    int first_feed;
    int last_feed;
    int passes;
    real throughput;

    power_up(40, 6);
    expect_reset_values();
    status_probes = 1'b1;
    passes = 0;
    first_feed = feed_count;
    for (int s = 0; s < (run_sectors > 0 ? run_sectors : num_sectors); s++) begin
      last_feed = queue_feed(s % num_sectors);
      passes += sector_passes[s % num_sectors];
    end
    start_traffic(first_feed, last_feed);
    wait_traffic(last_feed);

    // Check the counters after the last sector
    reg_expect(ADDR_SECTORS, last_feed - first_feed + 1, '1);
    reg_expect(ADDR_PASSES, passes, '1);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ff0f);
    if (probes_done == 0) fail("no STATUS probe was made during a pass");

    throughput = real'(sample_beats_taken) / real'(last_ext_cycle - first_sample_cycle + 1);
    $display("throughput %0.3f sample beats per cycle over %0d cycles (%0d sectors, %0d passes)", throughput,
             last_ext_cycle - first_sample_cycle + 1, last_feed - first_feed + 1, passes);
    $display("worst pass %0s of %0d timed passes", worst_pass_name, passes_timed);
    $display("FIGURE pass_cycles %0d", worst_pass_cycles);
  endtask

  task automatic test_backpressure();
    int first_feed;
    int last_feed;
    timing_checked = 1'b0;
    power_up(40, 6);
    smp_gap_percent = 20;
    if (seed % 2 == 1) begin
      apr_mode = 2;
      ext_mode = 1;
      ext_low_percent = 35;
    end else begin
      apr_mode = 1;
      apr_gap_percent = 40;
      ext_mode = 2;
    end
    first_feed = feed_count;
    for (int s = 0; s < (run_sectors > 0 ? run_sectors : 2); s++) last_feed = queue_feed((s + seed / 2) % num_sectors);
    start_traffic(first_feed, last_feed);
    wait_traffic(last_feed);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
  endtask

  // Holds ext_ready low over a pass's last beats until the next pass has started, so that pass starts with a full
  // extrinsic FIFO and must wait before its first run cycle
  task automatic test_full_start();
    int f;
    longint deadline;
    timing_checked = 1'b0;
    power_up(40, 6);
    f = queue_feed(0);
    if (sector_passes[feed_sector[f]] < 2) fail("the case needs a sector with a second pass");
    start_traffic(f, f);
    wait_ext_beats(f, 0, PASS_BEATS - FULL_START_LEFT);
    ext_hold = 1'b1;
    $display("[%0d] ext_ready held low with %0d beats of pass 0 left", cycle,
             PASS_BEATS - pass_beats_seen[plan_index(f, 0)]);

    // Release it once the next pass has been given its first words
    deadline = cycle + 20000;
    while (word7_cycle[plan_index(f, 1)] < 0 && cycle < deadline && test_error_count < ERROR_LIMIT) clk_step();
    if (word7_cycle[plan_index(f, 1)] < 0) fail("a priori word 7 of pass 1 not taken while ext_ready was low");
    repeat (64) clk_step();
    ext_hold = 1'b0;
    $display("[%0d] ext_ready released", cycle);
    wait_traffic(f);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
  endtask

  task automatic test_registers();
    logic [31:0] taps;
    int f0;
    int f1;

    power_up(40, 6);
    $display("[%0d] reset values", cycle);
    expect_reset_values();

    // Read and write the RW registers
    $display("[%0d] read and write", cycle);
    reg_write_ok(ADDR_TAPS, 32'hffff_ffff);
    reg_expect(ADDR_TAPS, 32'h3fff_ffff, '1);
    reg_write_ok(ADDR_TAPS, 32'h1234_5678);
    reg_expect(ADDR_TAPS, 32'h1234_5678 & 32'h3fff_ffff, '1);
    reg_write_ok(ADDR_SCALE, 32'hffff_ffff);
    reg_expect(ADDR_SCALE, 32'h7, '1);
    reg_write_ok(ADDR_SCALE, 32'h0000_0005);
    reg_expect(ADDR_SCALE, 32'h5, '1);
    taps = 32'h2a5a_5a5a & 32'h3fff_ffff;
    reg_write_ok(ADDR_TAPS, taps);

    // Write the RO registers
    $display("[%0d] read-only, unaligned and unmapped accesses", cycle);
    reg_expect_error(1'b1, ADDR_ID, 32'h0);
    reg_expect_error(1'b1, ADDR_STATUS, 32'hffff_ffff);
    reg_expect_error(1'b1, ADDR_SECTORS, 32'h0000_0005);
    reg_expect_error(1'b1, ADDR_PASSES, 32'h0000_0007);
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
    reg_expect(ADDR_SECTORS, 32'h0, '1);
    reg_expect(ADDR_PASSES, 32'h0, '1);

    // Unaligned accesses
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect_error(1'b1, ADDR_TAPS + 10'(offset), 32'h0);
      reg_expect_error(1'b1, ADDR_SCALE + 10'(offset), 32'h1);
      reg_expect_error(1'b0, ADDR_ID + 10'(offset), 32'h0);
      reg_expect_error(1'b1, ADDR_ERRORS + 10'(offset), 32'hf);
    end

    // Unmapped offsets, some of them aliases of TAPS and SCALE if the decode were partial
    reg_expect_error(1'b1, 10'h01c, 32'h0);
    reg_expect_error(1'b1, 10'h024, 32'h0);
    reg_expect_error(1'b1, 10'h044, 32'h0);
    reg_expect_error(1'b1, 10'h104, 32'h0);
    reg_expect_error(1'b1, 10'h204, 32'h0);
    reg_expect_error(1'b1, 10'h208, 32'h0);
    reg_expect_error(1'b1, 10'h3fc, 32'h0);
    reg_expect_error(1'b0, 10'h01c, 32'h0);
    reg_expect_error(1'b0, 10'h204, 32'h0);
    reg_expect_error(1'b0, 10'h3fc, 32'h0);
    reg_expect(ADDR_TAPS, taps, '1);
    reg_expect(ADDR_SCALE, 32'h5, '1);

    // Discard sample beats without a marker, then clear the error bit
    $display("[%0d] ERRORS set and cleared", cycle);
    clk_step();
    for (int i = 0; i < 3; i++) begin
      bit taken;
      sample_beat(24'(random32()), 1'b0, taken);
      if (!taken) fail("sample beat without smp_first not taken");
    end
    wait_settled(20);
    reg_expect(ADDR_ERRORS, 32'h1, '1);
    reg_write_ok(ADDR_ERRORS, 32'h0);
    reg_expect(ADDR_ERRORS, 32'h1, '1);
    reg_write_ok(ADDR_ERRORS, 32'hffff_fff0);
    reg_expect(ADDR_ERRORS, 32'h1, '1);
    reg_write_ok(ADDR_ERRORS, 32'h1);
    reg_expect(ADDR_ERRORS, 32'h0, '1);

    // Change TAPS and SCALE while sectors are received and passes run
    $display("[%0d] TAPS and SCALE written during passes", cycle);
    manual_config = 1'b1;
    f0 = queue_feed(0);
    f1 = queue_feed(num_sectors > 1 ? 1 : 0);
    feed_apr_junk[f0] = 1;
    reg_write_ok(ADDR_TAPS, 32'h1555_5555);
    reg_write_ok(ADDR_SCALE, 32'h0000_0006);
    write_sector_config(feed_sector[f0]);
    feed_config_ready[f0] = 1'b1;
    ldpc_hold = 1'b1;
    start_traffic(f0, f1);
    wait_sample_beats(f0);
    reg_write_ok(ADDR_TAPS, ~{2'b00, sector_taps[feed_sector[f0]]} & 32'h3fff_ffff);
    reg_write_ok(ADDR_SCALE, {29'h0, ~sector_shift[feed_sector[f0]]});
    wait_ext_beats(f0, 0, 1000);
    reg_expect(ADDR_STATUS, 32'h0000_0005, '1);
    reg_write_ok(ADDR_TAPS, 32'h0000_0000);
    write_sector_config(feed_sector[f1]);
    feed_config_ready[f1] = 1'b1;

    // Hold the LDPC answer until the next sector is complete
    wait (feed_samples_done[f1] || test_error_count >= ERROR_LIMIT);
    wait_ext_beats(f0, 0, PASS_BEATS);
    wait_settled(100);
    reg_expect(ADDR_STATUS, 32'h0000_0006, 32'h0000_000f);
    reg_expect(ADDR_PASSES, 32'h1, '1);
    ldpc_hold = 1'b0;
    wait_ext_beats(f0, 1, 100);
    reg_expect(ADDR_STATUS, 32'h0000_0017, '1);
    wait_sample_beats(f1);
    reg_write_ok(ADDR_TAPS, 32'h3fff_ffff);
    reg_write_ok(ADDR_SCALE, 32'h0);
    wait_traffic(f1);
    reg_expect(ADDR_TAPS, 32'h3fff_ffff, '1);
    reg_expect(ADDR_SECTORS, 32'h2, '1);
    reg_expect(ADDR_PASSES, sector_passes[feed_sector[f0]] + sector_passes[feed_sector[f1]], '1);
    reg_expect(ADDR_ERRORS, 32'h4, '1);
    reg_write_ok(ADDR_ERRORS, 32'h4);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000f);
  endtask

  // An access in the first reg_clk cycle after the core reset ends: slverr without effect, or done
  task automatic access_after_core_reset(logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    bit done;
    reg_step();
    reg_transfer(1'b1, ADDR_TAPS, value, unused, slverr, done);
    reg_busy = 1'b0;
    if (!done) fail("access after the core reset did not end");
    $display("[%0d] write in the first cycle after the core reset: %0s", cycle, slverr ? "reg_slverr" : "done");
    reg_expect(ADDR_TAPS, slverr ? 32'h0 : value & 32'h3fff_ffff, '1);
  endtask

  task automatic core_reset_with_access(int cycles, logic [31:0] value);
    fork
      begin
        reg_acquire();
      end
      core_reset(cycles, 1'b1);
    join
    access_after_core_reset(value);
  endtask

  // The write ends either normally before the reset or with reg_slverr, and the reset leaves TAPS cleared
  task automatic core_reset_in_access(int k);
    logic [31:0] unused;
    bit slverr;
    bit done;
    realtime ended;
    realtime asserted;
    reg_acquire();
    fork
      begin
        reg_transfer(1'b1, ADDR_TAPS, 32'h0aaa_0000 + k, unused, slverr, done);
        ended = $realtime;
      end
      begin
        repeat (k) @(posedge reg_clk);
        @(posedge clk);
        core_reset_assert(1'b1);
        asserted = $realtime;
        repeat (MIN_CORE_RESET) @(posedge clk);
        clk_step();
        core_reset_release();
      end
    join
    reg_busy = 1'b0;
    $display("[%0d] core reset %0d reg_clk cycles into a write, end %0.1f reg_clk cycles after it: %0s", cycle, k,
             (ended - asserted) / reg_period,
             !done ? "no end" : slverr ? "reg_slverr" : ended < asserted ? "done before the reset" : "done");
    if (!done) fail($sformatf("write %0d cycles before the core reset did not end", k));
    else if (ended < asserted && slverr) fail("write ended with reg_slverr before the core reset");
    else if (ended > asserted + 4.0 * reg_period && !slverr)
      fail($sformatf("write in progress at the core reset (cycle %0d) ended without reg_slverr", k));
    wait_settled(10);
    reg_expect(ADDR_TAPS, 32'h0, '1);
  endtask

  task automatic expect_core_cleared();
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_expect(ADDR_SCALE, SCALE_RESET, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
    reg_expect(ADDR_SECTORS, 32'h0, '1);
    reg_expect(ADDR_PASSES, 32'h0, '1);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
  endtask

  task automatic test_core_reset();
    int f;
    int g;
    power_up(40, 6);

    // Reset while a sector is received
    f = queue_feed(0);
    start_traffic(f, f);
    wait_sample_beats(f);
    repeat (3000) @(posedge clk);
    core_reset_with_access(40, 32'h0123_4567);
    stop_traffic();
    expect_core_cleared();

    // Reset in a long stall of the extrinsic stream, with the next sector arriving
    $display("[%0d] core reset in an extrinsic stall", cycle);
    f = queue_feed(0);
    g = queue_feed(num_sectors > 1 ? 1 : 0);
    start_traffic(f, g);
    wait_ext_beats(f, 0, 700);
    ext_hold = 1'b1;
    repeat (800) @(posedge clk);
    if (pass_beats_seen[plan_index(f, 0)] > 760) fail("extrinsic beats kept moving with ext_ready low");
    core_reset_with_access(48, 32'h0765_4321);
    stop_traffic();
    repeat (300) @(posedge clk);
    ext_hold = 1'b0;
    expect_core_cleared();

    // Reset the core at each reg_clk cycle of a TAPS write
    $display("[%0d] core reset during register writes", cycle);
    for (int k = 0; k < 12; k++) core_reset_in_access(k);

    // Run a whole sector after the reset
    $display("[%0d] sector after the reset", cycle);
    f = queue_feed(num_sectors > 1 ? 1 : 0);
    feed_smp_junk[f] = 2;
    start_traffic(f, f);
    wait_traffic(f);
    reg_expect(ADDR_ERRORS, 32'h1, '1);
    reg_expect(ADDR_SECTORS, 32'h1, '1);
  endtask

  // Interrupts one access with a register-port reset at reg_clk edge k of the transfer
  task automatic reg_reset_in_transfer(int k, bit write, logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    bit done;
    fork
      reg_transfer(write, address, data, unused, slverr, done);
      begin
        repeat (k) @(posedge reg_clk);
        reg_reset_assert(1'b1);
      end
    join
    if (done && slverr) fail($sformatf("access at %03h ended with reg_slverr before the reset", address));
    repeat (MIN_REG_RESET) @(posedge reg_clk);
    reg_step();
    reg_reset_release();
  endtask

  task automatic test_reg_reset();
    int f0;
    int f1;
    int length;
    logic [31:0] old_value;
    logic [31:0] interrupted;
    logic [31:0] new_value;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] scale;
    logic [31:0] unused;
    bit slverr;
    bit done;

    power_up(40, 6);
    manual_config = 1'b1;
    f0 = queue_feed(0);
    f1 = queue_feed(num_sectors > 1 ? 1 : 0);
    write_sector_config(feed_sector[f0]);
    feed_config_ready[f0] = 1'b1;
    start_traffic(f0, f1);
    wait_sample_beats(f0);
    wait_settled(500);

    // Measure one access to size the sweep
    reg_acquire();
    reg_transfer(1'b0, ADDR_ID, 32'h0, unused, slverr, done);
    length = reg_transfer_cycles;
    $display("[%0d] an access takes %0d reg_clk cycles; sweeping the reset over %0d cycles", cycle, length,
             length + 8);
    scale = {29'h0, sector_shift[feed_sector[f0]]};

    for (int k = 0; k <= length + 8; k++) begin
      old_value = 32'h0100_0000 + k;
      interrupted = 32'h2200_0000 + (k << 8);
      new_value = 32'h0300_0000 + (k << 12);
      reg_step();
      reg_transfer(1'b1, ADDR_TAPS, old_value, unused, slverr, done);
      reg_step();
      reg_transfer(1'b1, ADDR_SCALE, scale, unused, slverr, done);

      // Interrupt a write, then access in the first cycle after the reset
      reg_step();
      reg_reset_in_transfer(k, 1'b1, ADDR_TAPS, interrupted);
      if (k % 2 == 0) begin
        reg_transfer(1'b1, ADDR_TAPS, new_value, unused, slverr, done);
        if (!done || slverr) fail($sformatf("write in the first cycle after the port reset: done %b slverr %b",
                                            done, slverr));
        reg_step();
        reg_transfer(1'b0, ADDR_TAPS, 32'h0, first_read, slverr, done);
        if (first_read !== new_value) fail($sformatf("sweep %0d: TAPS reads %08h after writing %08h", k, first_read,
                                                 new_value));
      end else begin
        reg_transfer(1'b0, ADDR_TAPS, 32'h0, first_read, slverr, done);
        if (!done || slverr) fail($sformatf("read in the first cycle after the port reset: done %b slverr %b",
                                            done, slverr));
        if (first_read !== old_value && first_read !== interrupted)
          fail($sformatf("sweep %0d: TAPS reads %08h, neither %08h nor %08h", k, first_read, old_value, interrupted));
      end

      // Read again to catch a write made late or twice
      repeat (3) @(posedge reg_clk);
      reg_step();
      reg_transfer(1'b0, ADDR_TAPS, 32'h0, second_read, slverr, done);
      if (second_read !== first_read)
        fail($sformatf("sweep %0d: TAPS changed from %08h to %08h after the port reset", k, first_read,
                       second_read));
      reg_step();
      reg_transfer(1'b0, ADDR_SCALE, 32'h0, unused, slverr, done);
      if (unused !== scale) fail($sformatf("sweep %0d: SCALE changed to %08h", k, unused));

      // Interrupt a read too
      reg_step();
      reg_reset_in_transfer(k, 1'b0, ADDR_SECTORS, 32'h0);
      reg_transfer(1'b0, ADDR_TAPS, 32'h0, unused, slverr, done);
      if (unused !== second_read) fail($sformatf("sweep %0d: TAPS changed by an interrupted read", k));
    end

    // The last write before the next sector is the one that sector must use
    reg_step();
    reg_reset_in_transfer(2, 1'b1, ADDR_TAPS, 32'h3fff_ffff);
    reg_transfer(1'b1, ADDR_TAPS, {2'b00, sector_taps[feed_sector[f1]]}, unused, slverr, done);
    reg_step();
    reg_reset_in_transfer(3, 1'b1, ADDR_SCALE, 32'h7);
    reg_transfer(1'b1, ADDR_SCALE, {29'h0, sector_shift[feed_sector[f1]]}, unused, slverr, done);
    reg_busy = 1'b0;
    feed_config_ready[f1] = 1'b1;
    reg_expect(ADDR_TAPS, {2'b00, sector_taps[feed_sector[f1]]}, '1);
    reg_expect(ADDR_SCALE, {29'h0, sector_shift[feed_sector[f1]]}, '1);
    wait_traffic(f1);
    reg_expect(ADDR_SECTORS, 32'h2, '1);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
  endtask

  // Both resets at their minimum lengths from a random start state
  task automatic test_resets();
    int f;
    logic [31:0] value;
    logic [31:0] unused;
    bit slverr;
    bit done;

    // Release the port first and access at once, while the core may still be in reset
    reg_busy = 1'b1;
    fork
      begin
        repeat (MIN_REG_RESET + 1) @(posedge reg_clk);
        #(reg_skew);
        reg_reset_release();
        reg_transfer(1'b1, ADDR_TAPS, 32'h0000_0abc, unused, slverr, done);
        reg_busy = 1'b0;
        if (!done) fail("access after the power-up reset did not end");
        $display("[%0d] write in the first cycle after the port reset: %0s", cycle, slverr ? "reg_slverr" : "done");
      end
      begin
        repeat (MIN_CORE_RESET + 1) @(posedge clk);
        #(clk_skew);
        core_reset_release();
      end
    join
    wait_settled(20);
    reg_expect(ADDR_TAPS, slverr ? 32'h0 : 32'h0000_0abc, '1);

    // The first sector after reset, with beats that miss their markers
    f = queue_feed(0);
    feed_smp_junk[f] = 3;
    feed_apr_junk[f] = 2;
    start_traffic(f, f);
    wait_traffic(f);
    reg_expect(ADDR_ERRORS, 32'h5, '1);
    reg_write_ok(ADDR_ERRORS, 32'hf);
    reg_expect(ADDR_ERRORS, 32'h0, '1);

    if (seed % 2 == 1) begin
      // Core reset alone at its minimum length while a sector is received
      f = queue_feed(num_sectors > 1 ? 1 : 0);
      start_traffic(f, f);
      wait_sample_beats(f);
      repeat (random_range(100, 2000)) @(posedge clk);
      fork
        reg_acquire();
        core_reset(MIN_CORE_RESET, 1'b0);
      join
      access_after_core_reset(32'h0000_0def);
      stop_traffic();

      // Register-port reset alone at its minimum length
      reg_write_ok(ADDR_TAPS, 32'h0000_0bad);
      reg_acquire();
      reg_reset_assert(1'b0);
      repeat (MIN_REG_RESET) @(posedge reg_clk);
      #(reg_skew);
      reg_reset_release();
      reg_transfer(1'b0, ADDR_TAPS, 32'h0, value, slverr, done);
      reg_busy = 1'b0;
      if (!done || slverr || value !== 32'h0000_0bad)
        fail($sformatf("TAPS %08h (slverr %b) after the port reset alone", value, slverr));
    end else begin
      // Both resets together at their minimum lengths while a sector is received
      f = queue_feed(num_sectors > 1 ? 1 : 0);
      start_traffic(f, f);
      wait_sample_beats(f);
      repeat (random_range(100, 2000)) @(posedge clk);
      reg_acquire();
      clk_step();
      core_reset_assert(1'b0);
      reg_stop = 1'b1;
      reg_rst_n = 1'b0;
      reg_in_reset = 1'b1;
      reg_reset_edge = reg_cycle;
      $display("[%0d] both resets together", cycle);
      fork
        begin
          repeat (MIN_REG_RESET + 1) @(posedge reg_clk);
          #(reg_skew);
          reg_reset_release();
          reg_transfer(1'b0, ADDR_STATUS, 32'h0, value, slverr, done);
          reg_busy = 1'b0;
        end
        begin
          repeat (MIN_CORE_RESET) @(posedge clk);
          #(clk_skew);
          core_reset_release();
        end
      join
      stop_traffic();
      wait_settled(20);
      expect_core_cleared();
      reg_expect(ADDR_TAPS, 32'h0, '1);
    end

    // The next sector is bit exact again
    f = queue_feed(num_sectors > 1 ? 1 : 0);
    feed_smp_junk[f] = 1;
    start_traffic(f, f);
    wait_traffic(f);
    reg_expect(ADDR_ERRORS, 32'h1, '1);
  endtask

  task automatic test_markers();
    int f;
    power_up(40, 6);
    f = queue_feed(0);
    feed_smp_junk[f] = 2;
    feed_smp_prefix[f] = seed % 2 == 0 ? SECTOR_BEATS - 1 : random_range(1, 3000);
    feed_apr_junk[f] = 3;
    feed_apr_prefix[f] = random_range(1, 125);
    feed_apr_stop_beat[f] = random_range(1, PASS_BEATS - 1);
    $display("sample restart after %0d beats, a priori restart after %0d beats, apr_stop on stream beat %0d",
             feed_smp_prefix[f], feed_apr_prefix[f], feed_apr_stop_beat[f]);
    start_traffic(f, f);
    wait_traffic(f);
    reg_expect(ADDR_ERRORS, sector_passes[feed_sector[f]] > 1 ? 32'hf : 32'h7, '1);
    reg_write_ok(ADDR_ERRORS, 32'h5);
    reg_expect(ADDR_ERRORS, sector_passes[feed_sector[f]] > 1 ? 32'ha : 32'h2, '1);
  endtask

  // Holds rst_n low for its minimum length from a point within the cycle, with the senders left running
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cycle;
    repeat (MIN_CORE_RESET) @(posedge clk);
    clk_step();
    core_reset_release();
  endtask

  // A sector's first beat offered as rst_n falls waits through the reset, and the sector then runs at the
  // register reset values
  task automatic sample_beat_meets_reset(realtime delay);
    int f;
    longint taken_before;
    realtime offered;
    logic [31:0] value;

    // Configure values that the reset clears, then settle with both banks empty
    reg_write_ok(ADDR_TAPS, 32'h010c_82c6);
    reg_write_ok(ADDR_SCALE, 32'h0000_0005);
    wait_settled(100);
    if (smp_ready !== 1'b1) fail("smp_ready low with both banks empty");

    f = queue_feed(0);
    feed_config_ready[f] = 1'b1;
    traffic_stop = 1'b0;
    fork
      sample_process(f, f);
      ldpc_process(f, f);
    join_none

    // Drop rst_n within the cycle in which the first beat is offered
    wait (smp_valid === 1'b1);
    offered = $realtime;
    taken_before = sample_beats_taken;
    #(delay);
    $display("[%0d] core reset %0.3f ns after the first sample beat was offered", cycle, $realtime - offered);
    core_reset_pulse();
    if (sample_beats_taken != taken_before)
      fail($sformatf("%0d sample beats taken in the core reset", sample_beats_taken - taken_before));

    wait (feed_first_taken[f] || test_error_count >= ERROR_LIMIT);
    if (smp_first_cycle < core_release_cycle)
      fail($sformatf("first sample beat taken at clk edge %0d of the core reset",
                     smp_first_cycle - core_reset_edge + 1));
    else
      $display("[%0d] first sample beat taken at clk edge %0d after the release", cycle,
               smp_first_cycle - core_release_cycle + 1);

    // Check that no beat was discarded, and give up the sector if its first beat was
    wait (feed_samples_done[f] || test_error_count >= ERROR_LIMIT);
    reg_read(ADDR_ERRORS, value);
    if (value !== 32'h0) fail($sformatf("ERRORS %08h after the sector's last sample beat", value));
    if (value[0] !== 1'b0) begin
      stop_traffic();
      drop_plan();
      return;
    end

    wait_traffic(f);
    reg_expect(ADDR_ERRORS, 32'h0, '1);
    reg_expect(ADDR_SECTORS, 32'h1, '1);
    reg_expect(ADDR_PASSES, sector_passes[feed_sector[f]], '1);
  endtask

  // The link open as rst_n falls, with the answer's first beat just offered. In one variant apr_ready is high at
  // the edge before the offer, in the other it would be high at the edge after it.
  task automatic apriori_beat_meets_reset(bit high_before, realtime delay);
    int f;
    longint deadline;
    longint taken_before;

    f = queue_feed(0);
    write_sector_config(feed_sector[f]);
    feed_config_ready[f] = 1'b1;
    ldpc_hold = 1'b1;
    start_traffic(f, f);
    wait_ext_beats(f, 0, PASS_BEATS);

    // Wait for the link to open
    deadline = cycle + 200;
    do @(posedge clk); while (apr_ready !== 1'b1 && cycle < deadline && test_error_count < ERROR_LIMIT);
    if (apr_ready !== 1'b1) begin
      fail("a priori link did not open after pass 0");
      ldpc_hold = 1'b0;
      stop_traffic();
      return;
    end
    if (!high_before) @(posedge clk);

    // Offer the first beat of the next stream and drop rst_n within the cycle
    #(clk_skew);
    apr_data = apr_mem[apr_base[feed_sector[f]]][47:0];
    apr_first = 1'b1;
    apr_stop = 1'b0;
    apr_valid = 1'b1;
    taken_before = apr_beats_taken;
    #(delay);
    $display("[%0d] core reset %0.3f ns after an a priori beat was offered, apr_ready %0s", cycle, delay,
             high_before ? "high before the offer" : "due after the offer");
    core_reset_assert(1'b0);
    repeat (MIN_CORE_RESET) @(posedge clk);
    clk_step();
    if (apr_beats_taken != taken_before)
      fail($sformatf("%0d a priori beats taken in the core reset", apr_beats_taken - taken_before));

    // Drop the sector, as the LDPC decoder does after a core reset
    apr_valid = 1'b0;
    apr_first = 1'b0;
    core_reset_release();
    ldpc_hold = 1'b0;
    stop_traffic();
    wait_settled(100);
  endtask

  // ext_valid high as rst_n falls, with the FIFO full behind a low ext_ready or with beats flowing
  task automatic extrinsic_meets_reset(bit stalled, realtime delay);
    int f;
    longint deadline;

    f = queue_feed(0);
    write_sector_config(feed_sector[f]);
    feed_config_ready[f] = 1'b1;
    start_traffic(f, f);
    wait_ext_beats(f, 0, 1000);
    if (stalled) begin
      ext_hold = 1'b1;
      repeat (64) @(posedge clk);
    end

    // Wait for an edge with a beat shown
    deadline = cycle + 200;
    do @(posedge clk); while (ext_valid !== 1'b1 && cycle < deadline && test_error_count < ERROR_LIMIT);
    if (ext_valid !== 1'b1) fail("ext_valid not high before the core reset");
    #(clk_skew + delay);
    $display("[%0d] core reset %0.3f ns after the drive point, ext_valid high and ext_ready %0s", cycle, delay,
             stalled ? "held low" : "high");
    core_reset_assert(1'b0);
    repeat (MIN_CORE_RESET) @(posedge clk);
    clk_step();
    core_reset_release();
    ext_hold = 1'b0;
    stop_traffic();
    wait_settled(100);
  endtask

  task automatic test_beat_reset();
    realtime delay;
    power_up(40, 6);
    manual_config = 1'b1;
    if (sector_taps[0] != 0 || sector_shift[0] != SCALE_RESET[2:0] || sector_passes[0] < 2) begin
      fail("the case's first sector must be at the register reset values and have a second pass");
      return;
    end

    // Reset with the link open or with extrinsic beats shown
    apriori_beat_meets_reset(1'b1, 0.001 * real'(random_range(1, 500)));
    apriori_beat_meets_reset(1'b0, 0.001 * real'(random_range(1, 500)));
    extrinsic_meets_reset(1'b1, 0.001 * real'(random_range(1, 500)));
    extrinsic_meets_reset(1'b0, 0.001 * real'(random_range(1, 500)));

    // Reset with a sector's first beat offered, at both ends of the window and twice within it
    for (int k = 0; k < 4; k++) begin
      delay = k == 0 ? 0.001 : k == 1 ? 0.5 : 0.001 * real'(random_range(2, 499));
      sample_beat_meets_reset(delay);
    end
  endtask

  // reg_ready that rose at edge R0 must be low at R1 when reg_rst_n falls between them
  task automatic test_reg_ready_reset();
    realtime delay;
    realtime rose;
    int waits;

    power_up(40, 6);
    for (int point = 0; point <= 5; point++) begin
      delay = 1.25 + 0.25 * point;
      reg_acquire();
      reg_sel = 1'b1;
      reg_enable = 1'b0;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
      reg_wdata = random32();
      reg_step();
      reg_enable = 1'b1;

      // Find R0 by the flop's output just after each edge
      waits = 0;
      do begin
        @(posedge reg_clk);
        rose = $realtime;
        #(0.01);
        waits++;
      end while (reg_ready !== 1'b1 && waits < 400);
      if (reg_ready !== 1'b1) begin
        fail("read of ID got no reg_ready");
        reg_sel = 1'b0;
        reg_enable = 1'b0;
        reg_busy = 1'b0;
        continue;
      end

      #(rose + delay - $realtime);
      reg_reset_assert(1'b0);
      $display("[%0d] reg_rst_n falls %0.3f ns after reg_ready rose", cycle, $realtime - rose);
      @(posedge reg_clk);
      if (reg_ready !== 1'b0)
        fail($sformatf("reg_ready %b at R1, with reg_rst_n low since %0.3f ns after R0", reg_ready, delay));
      #(reg_skew);
      reg_sel = 1'b0;
      reg_enable = 1'b0;
      repeat (MIN_REG_RESET - 1) @(posedge reg_clk);
      reg_step();
      reg_reset_release();
      reg_busy = 1'b0;
      reg_expect(ADDR_ID, ID_VALUE, '1);
    end
  endtask

  // One read of TAPS with rst_n falling delay after its setup edge R0
  task automatic read_meets_reset(realtime delay, inout int normal, inout int errors);
    logic [31:0] value;
    bit slverr;
    bit done;
    realtime asserted;
    realtime ended;

    reg_write_ok(ADDR_TAPS, TAPS_MARK);
    reg_acquire();
    fork
      begin
        reg_transfer(1'b0, ADDR_TAPS, 32'h0, value, slverr, done);
        ended = $realtime - reg_skew;
      end
      begin
        @(posedge reg_clk);
        #(delay);
        core_reset_assert(1'b0);
        asserted = $realtime;
        repeat (MIN_CORE_RESET) @(posedge clk);
        clk_step();
        core_reset_release();
      end
    join
    reg_busy = 1'b0;

    // Judge the end
    $display("[%0d] rst_n %0.2f ns after R0: %0s", cycle, delay,
             !done ? "no end" : slverr ? "reg_slverr" : $sformatf("rdata %08h, %0.2f ns from the fall", value,
                                                                 ended - asserted));
    if (!done) fail($sformatf("read of TAPS with rst_n falling %0.2f ns after R0 did not end", delay));
    else if (slverr) errors++;
    else if (value !== TAPS_MARK)
      fail($sformatf("read of TAPS with rst_n falling %0.2f ns after R0 ended normally with %08h", delay, value));
    else if (ended > asserted + 4.0 * reg_period)
      fail($sformatf("read of TAPS ended normally %0.2f ns after rst_n fell", ended - asserted));
    else normal++;

    // The reset leaves TAPS cleared
    wait_settled(40);
    reg_expect(ADDR_TAPS, 32'h0, '1);
  endtask

  // A read of TAPS with rst_n falling at each quarter nanosecond of the access
  task automatic test_read_reset();
    logic [31:0] value;
    bit slverr;
    bit done;
    int points;
    int normal;
    int errors;

    power_up(40, 6);

    // Measure one read to size the sweep
    reg_write_ok(ADDR_TAPS, TAPS_MARK);
    reg_acquire();
    reg_transfer(1'b0, ADDR_TAPS, 32'h0, value, slverr, done);
    reg_busy = 1'b0;
    if (!done || slverr || value !== TAPS_MARK)
      fail($sformatf("read of TAPS before the sweep: %08h slverr %b", value, slverr));
    points = int'(real'(reg_transfer_cycles) * reg_period / 0.25) + 1;
    $display("[%0d] a read takes %0d reg_clk edges; sweeping rst_n over %0d points from 0 to %0.2f ns after R0",
             cycle, reg_transfer_cycles, points, 0.25 * (points - 1));

    // Visit the points coarse to fine, so that a run cut short still spans the access
    normal = 0;
    errors = 0;
    for (int stride = 8; stride >= 1 && test_error_count < ERROR_LIMIT; stride /= 2) begin
      for (int point = 0; point < points && test_error_count < ERROR_LIMIT; point += stride) begin
        if (stride < 8 && point % (2 * stride) == 0) continue;
        read_meets_reset(0.25 * point, normal, errors);
      end
    end

    $display("read of TAPS across a core reset: %0d points, %0d ended normally with %08h, %0d with reg_slverr",
             points, normal, TAPS_MARK, errors);
    if (normal == 0 || errors == 0) fail("the sweep did not see both a normal end and a reg_slverr end");
  endtask

  // Watchdog
  initial begin
    wait (cycle > 0);
    forever begin
      @(posedge clk);
      if (cycle > last_progress_cycle + 40000) fail("watchdog: nothing moved for 40000 cycles");
      if (cycle >= max_cycles) fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      if (cycle >= max_cycles || cycle > last_progress_cycle + 40000) finish_bench();

      // A test that gives up ends the run unless another test follows
      if (test_error_count >= ERROR_LIMIT && tests_left == 0) finish_bench();
    end
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "resets": test_resets();
      "markers": test_markers();
      "full_start": test_full_start();
      "beat_reset": begin
        use_case("reset");
        test_beat_reset();
      end
      "reg_ready_reset": test_reg_ready_reset();
      "read_reset": test_read_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int value;
    real period;
    string tests[$];

    // Read the run's settings
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("case=%s", case_name)) begin end
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("sectors=%d", value)) run_sectors = value;
    if (test_name == "beat_reset" || test_name == "core_reset") max_cycles = 400000;
    if ($value$plusargs("max_cycles=%d", value)) max_cycles = value;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    rng = 32'h9e37_79b9 ^ (seed * 32'h0001_0dcd);
    void'(random32());

    // Keep reg_clk within 1% of 5.0 ns and move its phase per run
    reg_period = 4.96 + 0.001 * real'(random32() % 81);
    reg_phase = 0.001 * real'(random32() % 5000);
    if ($value$plusargs("reg_period_ns=%f", period)) reg_period = period;
    clk_skew = 0.2 * clk_period;
    reg_skew = 0.2 * reg_period;
    $display("test %s, case %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns, phase %0.3f ns", test_name, case_name,
             seed, clk_period, reg_period, reg_phase);

    load_case();
    if (error_count > 0) finish_bench();

    fork
      run_clk();
      run_reg_clk();
      status_process();
    join_none

    // Tests of the run
    case (test_name)
      "core_reset": tests = '{"core_reset", "read_reset", "beat_reset"};
      "reg_reset": tests = '{"reg_reset", "reg_ready_reset"};
      default: tests = '{test_name};
    endcase
    foreach (tests[i]) begin
      if (i > 0) next_test(tests[i]);
      tests_left = tests.size() - 1 - i;
      run_test(tests[i]);
    end
    if (plan_head < plan_count) fail($sformatf("%0d passes still expected at the end", plan_count - plan_head));
    $display("[%0d] %0d sample, %0d a priori and %0d extrinsic beats", cycle, sample_beats_taken, apr_beats_taken,
             ext_beats_taken);
    finish_bench();
  end

endmodule
