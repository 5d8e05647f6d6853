// Sample distributor

module sample_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             smp_valid,
  input  logic             smp_first,
  input  logic [23:0]      smp_data,
  output logic             smp_ready,
  input  logic             swap,
  output logic             full,
  output logic             sector_start,
  output logic             beat_discarded,
  output logic             sector_restarted,
  output logic [7:0]       engine_valid,
  output logic [7:0]       engine_first,
  output logic [7:0][23:0] engine_data
);

  localparam logic [10:0] LAST_SEGMENT_BEAT = 11'd1151;
  localparam logic [2:0]  LAST_ENGINE = 3'd7;

  logic        accept;
  logic        in_sector;
  logic [2:0]  next_engine;
  logic [10:0] next_beat;
  logic        segment_end;
  logic        sector_end;
  logic        full_next;
  logic        beat_valid;
  logic        beat_first;
  logic [2:0]  beat_engine;
  logic [23:0] beat_data;
  logic [7:0]  beat_target;

  assign accept = smp_valid & smp_ready;
  assign segment_end = (next_beat == LAST_SEGMENT_BEAT);
  assign sector_end = accept & !smp_first & in_sector & segment_end & (next_engine == LAST_ENGINE);

  // Close the port after a sector's last beat until its pass 0 starts
  // The ready register looks at the beat being accepted, so no beat of the next sector slips in.
  assign full_next = (full & !swap) | sector_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      full <= full_next;
      smp_ready <= !full_next;
    end
  end

  // Count beats through the segments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sector <= 1'b0;
      next_engine <= '0;
      next_beat <= '0;
    end else if (accept && smp_first) begin
      in_sector <= 1'b1;
      next_engine <= '0;
      next_beat <= 11'd1;
    end else if (accept && in_sector) begin
      if (segment_end) begin
        in_sector <= (next_engine != LAST_ENGINE);
        next_engine <= next_engine + 3'd1;
        next_beat <= '0;
      end else begin
        next_beat <= next_beat + 11'd1;
      end
    end
  end

  // Report sector starts and dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_start <= 1'b0;
      beat_discarded <= 1'b0;
      sector_restarted <= 1'b0;
    end else begin
      sector_start <= accept & smp_first;
      beat_discarded <= accept & !smp_first & !in_sector;
      sector_restarted <= accept & smp_first & in_sector;
    end
  end

  // Register the beat at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept & (smp_first | in_sector);
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= smp_first | (next_beat == '0);
    beat_engine <= smp_first ? '0 : next_engine;
    beat_data <= smp_data;
  end

  // Drive the spine registers of every engine
  assign beat_target = beat_valid ? (8'd1 << beat_engine) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= beat_target;
    end
  end

  always_ff @(posedge clk) begin
    engine_first <= {8{beat_first}};
    engine_data <= {8{beat_data}};
  end

endmodule
