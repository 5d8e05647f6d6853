// Iteration scheduler

module iter_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sector_full,
  input  logic             sector_start,
  output logic             swap,
  input  logic             stream_start,
  input  logic             word_written,
  input  logic             sector_end,
  output logic             pass_done,
  input  logic [4:0]       fifo_count,
  input  logic [29:0]      taps,
  input  logic [2:0]       shift,
  output logic             pass_running,
  output logic             sector_active,
  output logic [3:0]       pass_number,
  input  logic [7:0]       engine_done,
  output logic [7:0]       engine_start,
  output logic [7:0]       engine_run,
  output logic [7:0]       engine_first_pass,
  output logic [7:0]       engine_bank,
  output logic [7:0][29:0] engine_taps,
  output logic [7:0][2:0]  engine_shift
);

  localparam logic [3:0] SETTLE_CYCLES = 4'd12;
  localparam logic [6:0] DONE_WINDOW = 7'd72;
  localparam logic [8:0] START_WORDS = 9'd7;
  localparam logic [3:0] LAST_PASS_NUMBER = 4'd15;

  // Run only while the FIFO holds at most 10 beats
  // A run decision reaches the FIFO count five cycles later (scheduler, spine and engine pin registers, engine
  // output, spine and FIFO), so up to five beats are on their way when run falls. One more is kept in reserve.
  // The count still holds a beat that the port register took in the previous cycle, which only errs on the safe side.
  localparam logic [4:0] FIFO_LIMIT = 5'd10;

  logic        start_sector;
  logic        start_next;
  logic        start;
  logic        finish;
  logic        issue;
  logic        fifo_ok;
  logic        words_ready;
  logic        all_done;
  logic [3:0]  settle;
  logic        settled;
  logic        first_pass;
  logic        read_bank;
  logic        start_pulse;
  logic        run;
  logic [7:0]  done_spine;
  logic [29:0] next_taps;
  logic [2:0]  next_shift;
  logic [29:0] active_taps;
  logic [2:0]  active_shift;
  logic [5:0]  phase;
  logic [6:0]  window;
  logic [7:0]  quotient;
  logic [4:0]  remainder;
  logic        remainder_carry;
  logic [8:0]  quotient_sum;
  logic [7:0]  quotient_step;
  logic [4:0]  remainder_step;
  logic [8:0]  words_written;

  // Let the last sample words settle in the banks
  assign settled = (settle == SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n || !sector_full) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  // Decide pass starts and ends
  assign all_done = &done_spine;
  assign finish = pass_running & (window >= DONE_WINDOW) & all_done;
  assign start_sector = sector_full & settled & !sector_active;
  assign start_next = sector_active & !pass_running & (words_written > START_WORDS);
  assign start = start_sector | start_next;

  // Decide each run cycle
  // The first run cycle of a pass needs no a priori word beyond the start condition.
  assign fifo_ok = (fifo_count <= FIFO_LIMIT);
  assign words_ready = first_pass | (words_written > {1'b0, quotient});
  assign issue = fifo_ok & (start | (pass_running & !finish & words_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      run <= 1'b0;
      swap <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      start_pulse <= start;
      run <= issue;
      swap <= start_sector;
      pass_done <= finish;
    end
  end

  // Track the sector and pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      sector_active <= 1'b0;
      first_pass <= 1'b0;
      read_bank <= 1'b0;
      pass_number <= '0;
    end else begin
      if (start) begin
        pass_running <= 1'b1;
      end else if (finish) begin
        pass_running <= 1'b0;
      end

      if (start_sector) begin
        sector_active <= 1'b1;
      end else if (sector_end) begin
        sector_active <= 1'b0;
      end

      if (start_sector) begin
        first_pass <= 1'b1;
        read_bank <= !read_bank;
      end else if (start_next) begin
        first_pass <= 1'b0;
      end

      // Number the passes of the active sector, and show 0 between sectors
      if (sector_end) begin
        pass_number <= '0;
      end else if (start_next && (pass_number != LAST_PASS_NUMBER)) begin
        pass_number <= pass_number + 4'd1;
      end
    end
  end

  // Keep the taps and shift with the sector's bank
  always_ff @(posedge clk) begin
    if (sector_start) begin
      next_taps <= taps;
      next_shift <= shift;
    end
    if (start_sector) begin
      active_taps <= next_taps;
      active_shift <= next_shift;
    end
  end

  // Follow the engines' run-cycle count n
  // phase is (n + 1) mod 64 and window is t = (n + 1) div 64 for the next run cycle. quotient and remainder hold
  // A(n) = 64t + 127 divided by 18, and the quotient stops at 255, where every word is needed.
  assign remainder_carry = (remainder >= 5'd8);
  assign quotient_sum = {1'b0, quotient} + (remainder_carry ? 9'd4 : 9'd3);
  assign quotient_step = quotient_sum[8] ? 8'd255 : quotient_sum[7:0];
  assign remainder_step = remainder_carry ? remainder - 5'd8 : remainder + 5'd10;

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= issue ? 6'd2 : 6'd1;
      window <= '0;
      quotient <= 8'd7;
      remainder <= 5'd1;
    end else if (issue) begin
      phase <= phase + 6'd1;
      if (phase == 6'd63) begin
        window <= window + 7'd1;
        quotient <= quotient_step;
        remainder <= remainder_step;
      end
    end
  end

  // Count a priori words written in every engine
  always_ff @(posedge clk) begin
    if (!rst_n || finish || stream_start) begin
      words_written <= '0;
    end else if (word_written) begin
      words_written <= words_written + 9'd1;
    end
  end

  // Take the engines' done flags next to their pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_spine <= '0;
    end else begin
      done_spine <= engine_done;
    end
  end

  // Drive the control spine registers of every engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_start <= '0;
      engine_run <= '0;
    end else begin
      engine_start <= {8{start_pulse}};
      engine_run <= {8{run}};
    end
  end

  always_ff @(posedge clk) begin
    engine_first_pass <= {8{first_pass}};
    engine_bank <= {8{read_bank}};
    engine_taps <= {8{active_taps}};
    engine_shift <= {8{active_shift}};
  end

endmodule
