// LLR unit

module llr_unit
  import det_pkg::*;
(
  input  logic                   clk,
  input  logic [METRICS_BUS-1:0] alpha,
  input  logic [METRICS_BUS-1:0] beta,
  input  logic [GAMMA_BUS-1:0]   gamma,
  output logic [LLR_WIDTH-1:0]   llr
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = NUM_STATES / GROUPS;

  llr_t alpha_offset [NUM_STATES];
  llr_t beta_offset [NUM_STATES];
  llr_t sum [NUM_BRANCHES];
  llr_t partial [2][GROUPS];
  llr_t best [2];

  // Larger of two sums
  function automatic llr_t larger(llr_t a, llr_t b);
    return (a > b) ? a : b;
  endfunction

  // Stage 1: metrics relative to state 0
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_offset
    assign alpha_offset[s] = metric_offset(alpha[METRIC_WIDTH*s +: METRIC_WIDTH], alpha[METRIC_WIDTH-1:0]);
    assign beta_offset[s] = metric_offset(beta[METRIC_WIDTH*s +: METRIC_WIDTH], beta[METRIC_WIDTH-1:0]);
  end

  // Stage 1: branch sums
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_BRANCHES; j++) begin
      sum[j] <= alpha_offset[start_state(j)]
              + llr_t'({1'b0, gamma[GAMMA_WIDTH*j +: GAMMA_WIDTH]})
              + beta_offset[end_state(j)];
    end
  end

  // Stage 2: four maxima of four sums per bit value
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[b][g] <= larger(larger(sum[NUM_STATES*b + GROUP_SIZE*g], sum[NUM_STATES*b + GROUP_SIZE*g + 1]),
                                larger(sum[NUM_STATES*b + GROUP_SIZE*g + 2], sum[NUM_STATES*b + GROUP_SIZE*g + 3]));
      end
    end
  end

  // Stage 3: final maxima and their difference
  for (genvar b = 0; b < 2; b++) begin : g_best
    assign best[b] = larger(larger(partial[b][0], partial[b][1]), larger(partial[b][2], partial[b][3]));
  end

  always_ff @(posedge clk) begin
    llr <= best[1] - best[0];
  end

endmodule
