// Trellis detector top

module trellis_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [23:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] apr_data,
  input  logic        apr_first,
  input  logic        apr_stop,
  input  logic        apr_valid,
  output logic        apr_ready,
  output logic [47:0] ext_data,
  output logic        ext_first,
  output logic        ext_valid,
  input  logic        ext_ready,
  input  logic        reg_sel,
  input  logic        reg_enable,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  // Write data bits 31 and 30 belong to no register
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  output logic        reg_ready,
  output logic        reg_slverr,
  input  logic        scan_en,
  // Scan chains are stitched in the layout; until then only the engines read scan_in[7:0]
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  logic              core_sync_rst_n;
  logic [2:0]        core_hold;
  logic              core_rst_n;
  logic              reg_sync_rst_n;
  logic [7:0]        engine_rst_n;

  logic [7:0]        engine_smp_valid;
  logic [7:0]        engine_smp_first;
  logic [7:0][23:0]  engine_smp_data;
  logic [7:0]        engine_apr_valid;
  logic [7:0]        engine_apr_first;
  logic [7:0][5:0]   engine_apr_data;
  logic [7:0]        engine_ext_valid;
  logic [7:0]        engine_ext_first;
  logic [7:0][5:0]   engine_ext_data;
  logic [7:0]        engine_start;
  logic [7:0]        engine_run;
  logic [7:0]        engine_first_pass;
  logic [7:0]        engine_bank;
  logic [7:0][29:0]  engine_taps;
  logic [7:0][2:0]   engine_shift;
  // Each engine's last chain leaves it for the top's flops, which the layout stitches
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][3:0]   engine_scan_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]        engine_done;

  logic [6:0][159:0] boundary_fwd_out;
  logic [6:0]        boundary_fwd_strobe;
  logic [6:0][159:0] boundary_fwd_in;
  logic [6:0][159:0] boundary_bwd_out;
  logic [6:0]        boundary_bwd_strobe;
  logic [6:0][159:0] boundary_bwd_in;

  logic              sector_full;
  logic              sector_start;
  logic              swap;
  logic              smp_discarded;
  logic              smp_restarted;
  logic              link_open;
  logic              sector_end;
  logic              stream_start;
  logic              word_written;
  logic              apr_discarded;
  logic              apr_restarted;
  logic [4:0]        fifo_count;
  logic              pass_running;
  logic              sector_active;
  logic [3:0]        pass_number;
  logic [29:0]       taps;
  logic [2:0]        shift;

  logic              request;
  logic [9:0]        request_addr;
  logic              request_write;
  logic [29:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       response_rdata;
  logic              response_error;

  // The scan chains are stitched in the layout. Top chain e enters engine e's four chains from scan_in[e], and the
  // stitching then leads it through a share of the top's flops to scan_out[e], which is tied low until then.
  assign scan_out = '0;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(core_sync_rst_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .sync_rst_n(reg_sync_rst_n)
  );

  // Release the engines ahead of the top logic
  // The top logic leaves reset two cycles after the engines' pin registers, so the first sample beat meets
  // engines that are already running.
  always_ff @(posedge clk) begin
    engine_rst_n <= {8{core_sync_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!core_sync_rst_n) begin
      core_hold <= '0;
    end else begin
      core_hold <= {core_hold[1:0], 1'b1};
    end
  end

  assign core_rst_n = core_hold[2];

  // Sample stream
  sample_dist u_sample_dist (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_rst_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .swap(swap),
    .full(sector_full),
    .sector_start(sector_start),
    .beat_discarded(smp_discarded),
    .sector_restarted(smp_restarted),
    .engine_valid(engine_smp_valid),
    .engine_first(engine_smp_first),
    .engine_data(engine_smp_data)
  );

  // A priori stream
  apr_link u_apr_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_rst_n),
    .apr_valid(apr_valid),
    .apr_first(apr_first),
    .apr_stop(apr_stop),
    .apr_data(apr_data),
    .apr_ready(apr_ready),
    .open(link_open),
    .sector_end(sector_end),
    .stream_start(stream_start),
    .word_written(word_written),
    .beat_discarded(apr_discarded),
    .stream_restarted(apr_restarted),
    .engine_valid(engine_apr_valid),
    .engine_first(engine_apr_first),
    .engine_data(engine_apr_data)
  );

  // Extrinsic stream
  ext_link u_ext_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .engine_valid(engine_ext_valid),
    .engine_first(engine_ext_first),
    .engine_data(engine_ext_data),
    .ext_valid(ext_valid),
    .ext_first(ext_first),
    .ext_data(ext_data),
    .ext_ready(ext_ready),
    .fifo_count(fifo_count)
  );

  // Sector and pass sequencing
  iter_sched u_iter_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .sector_full(sector_full),
    .sector_start(sector_start),
    .swap(swap),
    .stream_start(stream_start),
    .word_written(word_written),
    .sector_end(sector_end),
    .pass_done(link_open),
    .fifo_count(fifo_count),
    .taps(taps),
    .shift(shift),
    .pass_running(pass_running),
    .sector_active(sector_active),
    .pass_number(pass_number),
    .engine_done(engine_done),
    .engine_start(engine_start),
    .engine_run(engine_run),
    .engine_first_pass(engine_first_pass),
    .engine_bank(engine_bank),
    .engine_taps(engine_taps),
    .engine_shift(engine_shift)
  );

  // Boundary metrics
  metric_exchange u_metric_exchange (
    .clk(clk),
    .scan_en(scan_en),
    .first_pass(engine_first_pass[7:1]),
    .fwd_out(boundary_fwd_out),
    .fwd_strobe(boundary_fwd_strobe),
    .bwd_out(boundary_bwd_out),
    .bwd_strobe(boundary_bwd_strobe),
    .fwd_in(boundary_fwd_in),
    .bwd_in(boundary_bwd_in)
  );

  // Register port and register file
  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(reg_sync_rst_n),
    .reg_sel(reg_sel),
    .reg_enable(reg_enable),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[29:0]),
    .reg_rdata(reg_rdata),
    .reg_ready(reg_ready),
    .reg_slverr(reg_slverr),
    .core_rst_n(core_rst_n),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .pass_running(pass_running),
    .next_full(sector_full),
    .sector_active(sector_active),
    .pass_number(pass_number),
    .sector_ended(sector_end),
    .pass_done(link_open),
    .error_events({apr_restarted, apr_discarded, smp_restarted, smp_discarded}),
    .taps(taps),
    .shift(shift)
  );

  // Engines
  // Segment e is engine u_engine<e>. Its four scan chains run one after another from scan_in[e], and sts_busy is
  // not used by the top.
  // verilator lint_off PINCONNECTEMPTY
  det_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[0][2:0], scan_in[0]}),
    .scan_out(engine_scan_out[0]),
    .smp_valid(engine_smp_valid[0]),
    .smp_first(engine_smp_first[0]),
    .smp_data(engine_smp_data[0]),
    .apr_valid(engine_apr_valid[0]),
    .apr_first(engine_apr_first[0]),
    .apr_data(engine_apr_data[0]),
    .ext_valid(engine_ext_valid[0]),
    .ext_first(engine_ext_first[0]),
    .ext_data(engine_ext_data[0]),
    .bnd_fwd_in('0),
    .bnd_bwd_in(boundary_bwd_in[0]),
    .bnd_fwd_out(boundary_fwd_out[0]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[0]),
    .bnd_bwd_out(),
    .bnd_bwd_out_strobe(),
    .ctl_start(engine_start[0]),
    .ctl_first_pass(engine_first_pass[0]),
    .ctl_bank(engine_bank[0]),
    .ctl_run(engine_run[0]),
    .cfg_taps(engine_taps[0]),
    .cfg_shift(engine_shift[0]),
    .sts_busy(),
    .sts_done(engine_done[0])
  );

  det_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[1][2:0], scan_in[1]}),
    .scan_out(engine_scan_out[1]),
    .smp_valid(engine_smp_valid[1]),
    .smp_first(engine_smp_first[1]),
    .smp_data(engine_smp_data[1]),
    .apr_valid(engine_apr_valid[1]),
    .apr_first(engine_apr_first[1]),
    .apr_data(engine_apr_data[1]),
    .ext_valid(engine_ext_valid[1]),
    .ext_first(engine_ext_first[1]),
    .ext_data(engine_ext_data[1]),
    .bnd_fwd_in(boundary_fwd_in[0]),
    .bnd_bwd_in(boundary_bwd_in[1]),
    .bnd_fwd_out(boundary_fwd_out[1]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[1]),
    .bnd_bwd_out(boundary_bwd_out[0]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[0]),
    .ctl_start(engine_start[1]),
    .ctl_first_pass(engine_first_pass[1]),
    .ctl_bank(engine_bank[1]),
    .ctl_run(engine_run[1]),
    .cfg_taps(engine_taps[1]),
    .cfg_shift(engine_shift[1]),
    .sts_busy(),
    .sts_done(engine_done[1])
  );

  det_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[2][2:0], scan_in[2]}),
    .scan_out(engine_scan_out[2]),
    .smp_valid(engine_smp_valid[2]),
    .smp_first(engine_smp_first[2]),
    .smp_data(engine_smp_data[2]),
    .apr_valid(engine_apr_valid[2]),
    .apr_first(engine_apr_first[2]),
    .apr_data(engine_apr_data[2]),
    .ext_valid(engine_ext_valid[2]),
    .ext_first(engine_ext_first[2]),
    .ext_data(engine_ext_data[2]),
    .bnd_fwd_in(boundary_fwd_in[1]),
    .bnd_bwd_in(boundary_bwd_in[2]),
    .bnd_fwd_out(boundary_fwd_out[2]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[2]),
    .bnd_bwd_out(boundary_bwd_out[1]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[1]),
    .ctl_start(engine_start[2]),
    .ctl_first_pass(engine_first_pass[2]),
    .ctl_bank(engine_bank[2]),
    .ctl_run(engine_run[2]),
    .cfg_taps(engine_taps[2]),
    .cfg_shift(engine_shift[2]),
    .sts_busy(),
    .sts_done(engine_done[2])
  );

  det_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[3][2:0], scan_in[3]}),
    .scan_out(engine_scan_out[3]),
    .smp_valid(engine_smp_valid[3]),
    .smp_first(engine_smp_first[3]),
    .smp_data(engine_smp_data[3]),
    .apr_valid(engine_apr_valid[3]),
    .apr_first(engine_apr_first[3]),
    .apr_data(engine_apr_data[3]),
    .ext_valid(engine_ext_valid[3]),
    .ext_first(engine_ext_first[3]),
    .ext_data(engine_ext_data[3]),
    .bnd_fwd_in(boundary_fwd_in[2]),
    .bnd_bwd_in(boundary_bwd_in[3]),
    .bnd_fwd_out(boundary_fwd_out[3]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[3]),
    .bnd_bwd_out(boundary_bwd_out[2]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[2]),
    .ctl_start(engine_start[3]),
    .ctl_first_pass(engine_first_pass[3]),
    .ctl_bank(engine_bank[3]),
    .ctl_run(engine_run[3]),
    .cfg_taps(engine_taps[3]),
    .cfg_shift(engine_shift[3]),
    .sts_busy(),
    .sts_done(engine_done[3])
  );

  det_engine u_engine4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[4][2:0], scan_in[4]}),
    .scan_out(engine_scan_out[4]),
    .smp_valid(engine_smp_valid[4]),
    .smp_first(engine_smp_first[4]),
    .smp_data(engine_smp_data[4]),
    .apr_valid(engine_apr_valid[4]),
    .apr_first(engine_apr_first[4]),
    .apr_data(engine_apr_data[4]),
    .ext_valid(engine_ext_valid[4]),
    .ext_first(engine_ext_first[4]),
    .ext_data(engine_ext_data[4]),
    .bnd_fwd_in(boundary_fwd_in[3]),
    .bnd_bwd_in(boundary_bwd_in[4]),
    .bnd_fwd_out(boundary_fwd_out[4]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[4]),
    .bnd_bwd_out(boundary_bwd_out[3]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[3]),
    .ctl_start(engine_start[4]),
    .ctl_first_pass(engine_first_pass[4]),
    .ctl_bank(engine_bank[4]),
    .ctl_run(engine_run[4]),
    .cfg_taps(engine_taps[4]),
    .cfg_shift(engine_shift[4]),
    .sts_busy(),
    .sts_done(engine_done[4])
  );

  det_engine u_engine5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[5][2:0], scan_in[5]}),
    .scan_out(engine_scan_out[5]),
    .smp_valid(engine_smp_valid[5]),
    .smp_first(engine_smp_first[5]),
    .smp_data(engine_smp_data[5]),
    .apr_valid(engine_apr_valid[5]),
    .apr_first(engine_apr_first[5]),
    .apr_data(engine_apr_data[5]),
    .ext_valid(engine_ext_valid[5]),
    .ext_first(engine_ext_first[5]),
    .ext_data(engine_ext_data[5]),
    .bnd_fwd_in(boundary_fwd_in[4]),
    .bnd_bwd_in(boundary_bwd_in[5]),
    .bnd_fwd_out(boundary_fwd_out[5]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[5]),
    .bnd_bwd_out(boundary_bwd_out[4]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[4]),
    .ctl_start(engine_start[5]),
    .ctl_first_pass(engine_first_pass[5]),
    .ctl_bank(engine_bank[5]),
    .ctl_run(engine_run[5]),
    .cfg_taps(engine_taps[5]),
    .cfg_shift(engine_shift[5]),
    .sts_busy(),
    .sts_done(engine_done[5])
  );

  det_engine u_engine6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[6][2:0], scan_in[6]}),
    .scan_out(engine_scan_out[6]),
    .smp_valid(engine_smp_valid[6]),
    .smp_first(engine_smp_first[6]),
    .smp_data(engine_smp_data[6]),
    .apr_valid(engine_apr_valid[6]),
    .apr_first(engine_apr_first[6]),
    .apr_data(engine_apr_data[6]),
    .ext_valid(engine_ext_valid[6]),
    .ext_first(engine_ext_first[6]),
    .ext_data(engine_ext_data[6]),
    .bnd_fwd_in(boundary_fwd_in[5]),
    .bnd_bwd_in(boundary_bwd_in[6]),
    .bnd_fwd_out(boundary_fwd_out[6]),
    .bnd_fwd_out_strobe(boundary_fwd_strobe[6]),
    .bnd_bwd_out(boundary_bwd_out[5]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[5]),
    .ctl_start(engine_start[6]),
    .ctl_first_pass(engine_first_pass[6]),
    .ctl_bank(engine_bank[6]),
    .ctl_run(engine_run[6]),
    .cfg_taps(engine_taps[6]),
    .cfg_shift(engine_shift[6]),
    .sts_busy(),
    .sts_done(engine_done[6])
  );

  det_engine u_engine7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .scan_en(scan_en),
    .scan_in({engine_scan_out[7][2:0], scan_in[7]}),
    .scan_out(engine_scan_out[7]),
    .smp_valid(engine_smp_valid[7]),
    .smp_first(engine_smp_first[7]),
    .smp_data(engine_smp_data[7]),
    .apr_valid(engine_apr_valid[7]),
    .apr_first(engine_apr_first[7]),
    .apr_data(engine_apr_data[7]),
    .ext_valid(engine_ext_valid[7]),
    .ext_first(engine_ext_first[7]),
    .ext_data(engine_ext_data[7]),
    .bnd_fwd_in(boundary_fwd_in[6]),
    .bnd_bwd_in('0),
    .bnd_fwd_out(),
    .bnd_fwd_out_strobe(),
    .bnd_bwd_out(boundary_bwd_out[6]),
    .bnd_bwd_out_strobe(boundary_bwd_strobe[6]),
    .ctl_start(engine_start[7]),
    .ctl_first_pass(engine_first_pass[7]),
    .ctl_bank(engine_bank[7]),
    .ctl_run(engine_run[7]),
    .cfg_taps(engine_taps[7]),
    .cfg_shift(engine_shift[7]),
    .sts_busy(),
    .sts_done(engine_done[7])
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
