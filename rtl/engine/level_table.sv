// Noiseless level table

module level_table
  import det_pkg::*;
(
  input  logic                  clk,
  input  logic [TAPS_BUS-1:0]   taps,
  output logic [LEVELS_BUS-1:0] levels
);

  // Each level is 2 x (sum of the taps whose symbol is +1) - (sum of all taps). The sums are taken modulo 2^9,
  // which is exact because every level lies in -160..160.
  level_t tap [NUM_TAPS];
  level_t upper_sum [8];
  level_t lower_sum [4];
  level_t total;
  level_t base [8];
  level_t level_next [NUM_BRANCHES];
  logic parity;
  logic [NUM_BRANCHES-1:0][LEVEL_WIDTH-2:0] level_high;

  // Sign-extend taps
  for (genvar i = 0; i < NUM_TAPS; i++) begin : g_tap
    assign tap[i] = {{(LEVEL_WIDTH - TAP_WIDTH){taps[TAP_WIDTH*i+TAP_WIDTH-1]}}, taps[TAP_WIDTH*i +: TAP_WIDTH]};
  end

  // Subset sums of h0..h2 (branch bits 4..2)
  assign upper_sum[0] = '0;
  assign upper_sum[1] = tap[2];
  assign upper_sum[2] = tap[1];
  assign upper_sum[3] = tap[1] + tap[2];
  assign upper_sum[4] = tap[0];
  assign upper_sum[5] = tap[0] + tap[2];
  assign upper_sum[6] = tap[0] + tap[1];
  assign upper_sum[7] = tap[0] + upper_sum[3];

  // Subset sums of h3..h4 (branch bits 1..0)
  assign lower_sum[0] = '0;
  assign lower_sum[1] = tap[4];
  assign lower_sum[2] = tap[3];
  assign lower_sum[3] = tap[3] + tap[4];

  assign total = upper_sum[7] + lower_sum[3];

  // Remove the total once per upper group
  for (genvar a = 0; a < 8; a++) begin : g_base
    assign base[a] = (upper_sum[a] <<< 1) - total;
  end

  // Add the lower taps
  for (genvar j = 0; j < NUM_BRANCHES; j++) begin : g_level
    if (j % 4 == 0) begin : g_plain
      assign level_next[j] = base[j / 4];
    end else begin : g_sum
      assign level_next[j] = base[j / 4] + (lower_sum[j % 4] <<< 1);
    end
  end

  // Every level has the parity of the tap sum in bit 0, so one register holds that bit for all of them, and
  // level_high[j] holds bits 8 to 1 of level j.
  always_ff @(posedge clk) begin
    parity <= level_next[0][0];
    for (int j = 0; j < NUM_BRANCHES; j++) begin
      level_high[j] <= level_next[j][LEVEL_WIDTH-1:1];
    end
  end

  for (genvar j = 0; j < NUM_BRANCHES; j++) begin : g_output
    assign levels[LEVEL_WIDTH*j +: LEVEL_WIDTH] = {level_high[j], parity};
  end

endmodule
