// Sample distributor

module sample_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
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

  logic        pin_valid;
  logic        pin_first;
  logic [23:0] pin_data;
  logic        ready;
  logic        ready_seen;
  logic        take;
  logic        in_sector;
  logic [2:0]  next_engine;
  logic [10:0] next_beat;
  logic        in_sector_next;
  logic [2:0]  next_engine_next;
  logic [10:0] next_beat_next;
  logic        segment_end;
  logic        sector_end;
  logic        full_next;
  logic        last_pending;
  logic [7:0]  beat_target;

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    pin_valid <= smp_valid;
    pin_first <= smp_first;
    pin_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= smp_ready;
    end
  end

  assign take = pin_valid & ready_seen;
  assign segment_end = (next_beat == LAST_SEGMENT_BEAT);
  assign sector_end = take & !pin_first & in_sector & segment_end & (next_engine == LAST_ENGINE);

  // Count beats through the segments
  always_comb begin
    in_sector_next = in_sector;
    next_engine_next = next_engine;
    next_beat_next = next_beat;
    if (take && pin_first) begin
      in_sector_next = 1'b1;
      next_engine_next = '0;
      next_beat_next = 11'd1;
    end else if (take && in_sector) begin
      if (segment_end) begin
        in_sector_next = (next_engine != LAST_ENGINE);
        next_engine_next = next_engine + 3'd1;
        next_beat_next = '0;
      end else begin
        next_beat_next = next_beat + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sector <= 1'b0;
      next_engine <= '0;
      next_beat <= '0;
    end else begin
      in_sector <= in_sector_next;
      next_engine <= next_engine_next;
      next_beat <= next_beat_next;
    end
  end

  // Close the port after a sector's last beat until its pass 0 starts
  // Ready cannot see the beat arriving in its own cycle. While only the sector's last beat is missing, ready is
  // dropped for the cycle after each cycle in which it was high, so that no beat follows the last one.
  assign full_next = (full & !swap) | sector_end;
  assign last_pending = in_sector_next & (next_engine_next == LAST_ENGINE) & (next_beat_next == LAST_SEGMENT_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      ready <= 1'b0;
    end else begin
      full <= full_next;
      ready <= !full_next & !(ready & last_pending);
    end
  end

  // Drop ready as rst_n falls
  // The registers clear only at the second edge after rst_n falls, so the port is gated by the synchronizer's
  // output, which the reset clears at once.
  assign smp_ready = ready & port_rst_n;

  // Report sector starts and dropped beats
  assign sector_start = take & pin_first;
  assign beat_discarded = take & !pin_first & !in_sector;
  assign sector_restarted = take & pin_first & in_sector;

  // Drive the spine registers of every engine
  assign beat_target = (take & (pin_first | in_sector)) ? (8'd1 << (pin_first ? 3'd0 : next_engine)) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= beat_target;
    end
  end

  always_ff @(posedge clk) begin
    engine_first <= {8{pin_first | (next_beat == '0)}};
    engine_data <= {8{pin_data}};
  end

  // Arm the checks
  // Registers hold random values until the reset has passed through its register stages, so the checks start
  // only after eight cycles with rst_n seen low.
  bit [3:0] reset_cycles;

  initial reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // Check that no beat is taken for a full bank
  assert property (@(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1) !take || !full)
    else $error("sample beat taken while the next bank holds a waiting sector");

endmodule
