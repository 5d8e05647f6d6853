// Trellis detector engine

module det_engine
  import det_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  input  logic                      smp_valid,
  input  logic                      smp_first,
  input  logic [4*SAMPLE_WIDTH-1:0] smp_data,
  input  logic                      apr_valid,
  input  logic                      apr_first,
  input  logic [SAMPLE_WIDTH-1:0]   apr_data,
  output logic                      ext_valid,
  output logic                      ext_first,
  output logic [SAMPLE_WIDTH-1:0]   ext_data,

  input  logic [METRICS_BUS-1:0]    bnd_fwd_in,
  input  logic [METRICS_BUS-1:0]    bnd_bwd_in,
  output logic [METRICS_BUS-1:0]    bnd_fwd_out,
  output logic                      bnd_fwd_out_strobe,
  output logic [METRICS_BUS-1:0]    bnd_bwd_out,
  output logic                      bnd_bwd_out_strobe,

  input  logic                      ctl_start,
  input  logic                      ctl_first_pass,
  input  logic                      ctl_bank,
  input  logic                      ctl_run,
  input  logic [TAPS_BUS-1:0]       cfg_taps,
  input  logic [SHIFT_WIDTH-1:0]    cfg_shift,
  output logic                      sts_busy,
  output logic                      sts_done
);

  localparam int FORWARD = 0;
  localparam int ACQUISITION = 1;
  localparam int BACKWARD = 2;
  localparam int APRIORI_DELAY = 5;

  // Register the inputs
  logic                      rst_n_q;
  logic                      run_q;
  logic                      start_q;
  logic                      smp_valid_q;
  logic                      smp_first_q;
  logic [4*SAMPLE_WIDTH-1:0] smp_data_q;
  logic                      apr_valid_q;
  logic                      apr_first_q;
  logic [SAMPLE_WIDTH-1:0]   apr_data_q;
  logic [METRICS_BUS-1:0]    bnd_fwd_in_q;
  logic [METRICS_BUS-1:0]    bnd_bwd_in_q;
  logic                      first_pass_q;
  logic                      bank_q;
  logic [TAPS_BUS-1:0]       taps_q;
  logic [SHIFT_WIDTH-1:0]    shift_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      run_q <= 1'b0;
      start_q <= 1'b0;
      smp_valid_q <= 1'b0;
      apr_valid_q <= 1'b0;
    end else begin
      run_q <= ctl_run;
      start_q <= ctl_start;
      smp_valid_q <= smp_valid;
      apr_valid_q <= apr_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_first_q <= smp_first;
    smp_data_q <= smp_data;
    apr_first_q <= apr_first;
    apr_data_q <= apr_data;
    bnd_fwd_in_q <= bnd_fwd_in;
    bnd_bwd_in_q <= bnd_bwd_in;
    first_pass_q <= ctl_first_pass;
    bank_q <= ctl_bank;
    taps_q <= cfg_taps;
    shift_q <= cfg_shift;
  end

  // Gate the pipeline clock
  // Reset forces the gate open so that every gated register sees it, also during a stall.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run_q || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequence the pass
  logic                         first_pass;
  logic                         read_bank;
  logic [TAPS_BUS-1:0]          taps;
  logic [SHIFT_WIDTH-1:0]       shift;
  logic [2:0]                   reader_room;
  logic [2:0]                   reader_grant;
  logic [2:0]                   select_valid;
  logic [2:0][4:0]              select_lane;
  logic [2:0]                   select_last;
  logic                         fetch;
  logic [7:0]                   fetch_address;
  logic                         forward_load;
  logic                         window_load;
  logic                         backward_from_boundary;
  logic [2:0]                   check_spread;
  logic                         metric_write;
  logic                         metric_write_bank;
  logic [STEP_WIDTH-1:0]        metric_write_address;
  logic                         metric_read;
  logic                         metric_read_bank;
  logic [STEP_WIDTH-1:0]        metric_read_address;
  logic                         take_forward;
  logic                         take_forwarded;
  logic                         copy_forward;
  logic [STEP_WIDTH-1:0]        reorder_step;
  logic                         reorder_odd;
  logic                         reorder_load;
  logic                         forward_out_load;
  logic                         backward_out_load;

  engine_ctrl u_ctrl (
    .clk                    (clk),
    .gated_clk              (gated_clk),
    .rst_n                  (rst_n_q),
    .run                    (run_q),
    .start                  (start_q),
    .start_first_pass       (first_pass_q),
    .start_bank             (bank_q),
    .start_taps             (taps_q),
    .start_shift            (shift_q),
    .first_pass             (first_pass),
    .read_bank              (read_bank),
    .taps                   (taps),
    .shift                  (shift),
    .reader_room            (reader_room),
    .reader_grant           (reader_grant),
    .select_valid           (select_valid),
    .select_lane            (select_lane),
    .select_last            (select_last),
    .fetch                  (fetch),
    .fetch_address          (fetch_address),
    .forward_load           (forward_load),
    .window_load            (window_load),
    .backward_from_boundary (backward_from_boundary),
    .check_spread           (check_spread),
    .metric_write           (metric_write),
    .metric_write_bank      (metric_write_bank),
    .metric_write_address   (metric_write_address),
    .metric_read            (metric_read),
    .metric_read_bank       (metric_read_bank),
    .metric_read_address    (metric_read_address),
    .take_forward           (take_forward),
    .take_forwarded         (take_forwarded),
    .copy_forward           (copy_forward),
    .reorder_step           (reorder_step),
    .reorder_odd            (reorder_odd),
    .reorder_load           (reorder_load),
    .forward_out_load       (forward_out_load),
    .backward_out_load      (backward_out_load),
    .forward_out_strobe     (bnd_fwd_out_strobe),
    .backward_out_strobe    (bnd_bwd_out_strobe),
    .ext_valid              (ext_valid),
    .ext_first              (ext_first),
    .busy                   (sts_busy),
    .done                   (sts_done)
  );

  // Store samples and a priori values
  logic [107:0] sample_word;
  logic [107:0] apriori_word;

  sample_store u_samples (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .beat_valid   (smp_valid_q),
    .beat_first   (smp_first_q),
    .beat_data    (smp_data_q),
    .read_bank    (read_bank),
    .read         (fetch),
    .read_address (fetch_address),
    .read_data    (sample_word)
  );

  apriori_store u_apriori (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .value_valid  (apr_valid_q),
    .value_first  (apr_first_q),
    .value        (apr_data_q),
    .read         (fetch),
    .read_address (fetch_address),
    .read_data    (apriori_word)
  );

  // Read the streams
  logic [2:0][SAMPLE_WIDTH-1:0] sample;
  logic [2:0][SAMPLE_WIDTH-1:0] apriori;

  for (genvar reader = 0; reader < 3; reader++) begin : g_reader
    stream_reader u_reader (
      .clk          (clk),
      .gated_clk    (gated_clk),
      .rst_n        (rst_n_q),
      .run          (run_q),
      .grant        (reader_grant[reader]),
      .sample_word  (sample_word),
      .apriori_word (apriori_word),
      .select_valid (select_valid[reader]),
      .select_lane  (select_lane[reader]),
      .select_last  (select_last[reader]),
      .room         (reader_room[reader]),
      .sample       (sample[reader]),
      .apriori      (apriori[reader])
    );
  end

  // Compute branch metrics
  logic [LEVELS_BUS-1:0]       levels;
  logic [2:0][GAMMA_BUS-1:0]   gamma;

  level_table u_levels (
    .clk    (gated_clk),
    .taps   (taps),
    .levels (levels)
  );

  for (genvar reader = 0; reader < 3; reader++) begin : g_branch
    branch_metric u_branch (
      .clk        (gated_clk),
      .sample     (sample[reader]),
      .apriori    (apriori[reader]),
      .first_pass (first_pass),
      .shift      (shift),
      .levels     (levels),
      .gamma      (gamma[reader])
    );
  end

  // Run the recursions
  logic [METRICS_BUS-1:0] forward_metrics;
  logic [METRICS_BUS-1:0] forward_next;
  logic [METRICS_BUS-1:0] unused_acquisition_metrics;
  logic [METRICS_BUS-1:0] acquisition_next;
  logic [METRICS_BUS-1:0] backward_metrics;
  logic [METRICS_BUS-1:0] backward_next;
  logic [METRICS_BUS-1:0] backward_init;

  acs_recursion #(.BACKWARD(1'b0)) u_forward (
    .clk          (gated_clk),
    .gamma        (gamma[FORWARD]),
    .load         (forward_load),
    .init         (bnd_fwd_in_q),
    .check_spread (check_spread[FORWARD]),
    .metrics      (forward_metrics),
    .next_metrics (forward_next)
  );

  acs_recursion #(.BACKWARD(1'b1)) u_acquisition (
    .clk          (gated_clk),
    .gamma        (gamma[ACQUISITION]),
    .load         (window_load),
    .init         ('0),
    .check_spread (check_spread[ACQUISITION]),
    .metrics      (unused_acquisition_metrics),
    .next_metrics (acquisition_next)
  );

  // The backward recursion starts each window from the acquisition result, and the last window from the boundary.
  assign backward_init = backward_from_boundary ? bnd_bwd_in_q : acquisition_next;

  acs_recursion #(.BACKWARD(1'b1)) u_backward (
    .clk          (gated_clk),
    .gamma        (gamma[BACKWARD]),
    .load         (window_load),
    .init         (backward_init),
    .check_spread (check_spread[BACKWARD]),
    .metrics      (backward_metrics),
    .next_metrics (backward_next)
  );

  // Store the forward metrics
  logic [METRICS_BUS-1:0] alpha;

  metric_store u_metrics (
    .clk             (gated_clk),
    .write           (metric_write),
    .write_bank      (metric_write_bank),
    .write_address   (metric_write_address),
    .forward_metrics (forward_metrics),
    .read            (metric_read),
    .read_bank       (metric_read_bank),
    .read_address    (metric_read_address),
    .take_forward    (take_forward),
    .take_forwarded  (take_forwarded),
    .copy_forward    (copy_forward),
    .alpha           (alpha)
  );

  // Compute the LLR
  logic [LLR_WIDTH-1:0]                        llr;
  logic [SAMPLE_WIDTH-1:0]                     ext;
  logic [APRIORI_DELAY:1][SAMPLE_WIDTH-1:0]    apriori_delay;

  llr_unit u_llr (
    .clk   (gated_clk),
    .alpha (alpha),
    .beta  (backward_metrics),
    .gamma (gamma[BACKWARD]),
    .llr   (llr)
  );

  // Delay the backward reader's a priori value to the LLR
  always_ff @(posedge gated_clk) begin
    apriori_delay[1] <= apriori[BACKWARD];
    for (int stage = 2; stage <= APRIORI_DELAY; stage++) begin
      apriori_delay[stage] <= apriori_delay[stage-1];
    end
  end

  extrinsic_unit u_extrinsic (
    .clk        (gated_clk),
    .llr        (llr),
    .apriori    (apriori_delay[APRIORI_DELAY]),
    .first_pass (first_pass),
    .ext        (ext)
  );

  reorder_buffer u_reorder (
    .clk        (gated_clk),
    .value      (ext),
    .step       (reorder_step),
    .odd_window (reorder_odd),
    .load       (reorder_load),
    .out        (ext_data)
  );

  // Register the boundary metrics
  always_ff @(posedge gated_clk) begin
    if (forward_out_load) begin
      bnd_fwd_out <= forward_next;
    end
    if (backward_out_load) begin
      bnd_bwd_out <= backward_next;
    end
  end

  // Tie off the scan chains, which are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
