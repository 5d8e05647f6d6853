// Branch metric unit

module branch_metric
  import det_pkg::*;
(
  input  logic                    clk,
  input  logic [SAMPLE_WIDTH-1:0] sample,
  input  logic [SAMPLE_WIDTH-1:0] apriori,
  input  logic                    first_pass,
  input  logic [SHIFT_WIDTH-1:0]  shift,
  input  logic [LEVELS_BUS-1:0]   levels,
  output logic [GAMMA_BUS-1:0]    gamma
);

  localparam int COST_WIDTH = SAMPLE_WIDTH + 1;
  localparam int CLIP_MAX = 2 ** CLIP_WIDTH - 1;

  // Squares of 0..31
  typedef logic [SQUARE_WIDTH-1:0] square_table_t [2 ** CLIP_WIDTH];

  function automatic square_table_t square_table();
    square_table_t table_value;
    for (int m = 0; m < 2 ** CLIP_WIDTH; m++) begin
      table_value[m] = SQUARE_WIDTH'(m * m);
    end
    return table_value;
  endfunction

  localparam square_table_t SQUARES = square_table();

  logic signed [COST_WIDTH-1:0] apriori_effective;
  logic [COST_WIDTH-1:0]   cost_one;
  logic [COST_WIDTH-1:0]   cost_zero;
  level_t                  sample_wide;
  level_t                  distance [NUM_BRANCHES];
  level_t                  magnitude [NUM_BRANCHES];
  logic [NUM_BRANCHES-1:0][CLIP_WIDTH-1:0] clipped_next;

  logic [NUM_BRANCHES-1:0][CLIP_WIDTH-1:0] clipped;
  logic [GAMMA_WIDTH-2:0]  budget_low [2];
  gamma_t                  budget [2];
  logic [SHIFT_WIDTH-1:0]  shift_held;

  logic [SQUARE_WIDTH-1:0] scaled [NUM_BRANCHES];
  gamma_t                  cost [NUM_BRANCHES];
  logic [GAMMA_WIDTH:0]    headroom [NUM_BRANCHES];

  // Stage 1: a priori costs
  // A first pass forces the a priori value to 0, so both costs are 0.
  assign apriori_effective = first_pass ? '0 : {apriori[SAMPLE_WIDTH-1], apriori};
  assign cost_one = apriori_effective[COST_WIDTH-1] ? -apriori_effective : '0;
  assign cost_zero = apriori_effective[COST_WIDTH-1] ? '0 : apriori_effective;

  // Stage 1: clipped distance to each level
  assign sample_wide = {{(LEVEL_WIDTH - SAMPLE_WIDTH){sample[SAMPLE_WIDTH-1]}}, sample};

  for (genvar j = 0; j < NUM_BRANCHES; j++) begin : g_distance
    assign distance[j] = sample_wide - level_t'(levels[LEVEL_WIDTH*j +: LEVEL_WIDTH]);
    assign magnitude[j] = distance[j][LEVEL_WIDTH-1] ? -distance[j] : distance[j];
    assign clipped_next[j] = (magnitude[j] > level_t'(CLIP_MAX)) ? CLIP_WIDTH'(CLIP_MAX) : magnitude[j][CLIP_WIDTH-1:0];
  end

  // The budget is 102 less the a priori cost, so the branch metric becomes max(budget - q, 0). A budget lies in
  // 70..102, so bit 6 is always set and only the low bits are held.
  always_ff @(posedge clk) begin
    budget_low[0] <= (GAMMA_WIDTH - 1)'(GAMMA_WIDTH'(GAMMA_MAX) - GAMMA_WIDTH'(cost_zero));
    budget_low[1] <= (GAMMA_WIDTH - 1)'(GAMMA_WIDTH'(GAMMA_MAX) - GAMMA_WIDTH'(cost_one));
    shift_held <= shift;
    clipped <= clipped_next;
  end

  assign budget[0] = {1'b1, budget_low[0]};
  assign budget[1] = {1'b1, budget_low[1]};

  // Stage 2: scaled square, then subtract from the budget
  // Any q above 127 exceeds every budget, so q is saturated to 7 bits before the subtraction.
  for (genvar j = 0; j < NUM_BRANCHES; j++) begin : g_gamma
    assign scaled[j] = SQUARES[clipped[j]] >> shift_held;
    assign cost[j] = (scaled[j][SQUARE_WIDTH-1:GAMMA_WIDTH] != '0) ? '1 : scaled[j][GAMMA_WIDTH-1:0];
    assign headroom[j] = {1'b0, budget[branch_bit(j)]} - {1'b0, cost[j]};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_BRANCHES; j++) begin
      gamma[GAMMA_WIDTH*j +: GAMMA_WIDTH] <= headroom[j][GAMMA_WIDTH] ? '0 : headroom[j][GAMMA_WIDTH-1:0];
    end
  end

endmodule
