// Add-compare-select recursion

module acs_recursion
  import det_pkg::*;
#(
  parameter bit BACKWARD = 1'b0
) (
  input  logic                   clk,
  input  logic [GAMMA_BUS-1:0]   gamma,
  input  logic                   load,
  input  logic [METRICS_BUS-1:0] init,
  input  logic                   check_spread,
  output logic [METRICS_BUS-1:0] metrics,
  output logic [METRICS_BUS-1:0] next_metrics
);

  typedef logic [NUM_STATES-1:0][1:0][METRIC_WIDTH-1:0] candidates_t;

  candidates_t candidate;

  // Forward cells take branches 2t and 2t+1 from their start states, backward cells take branches s and 16+s
  // from their end states.
  for (genvar t = 0; t < NUM_STATES; t++) begin : g_cell
    for (genvar c = 0; c < 2; c++) begin : g_candidate
      localparam int BRANCH = BACKWARD ? NUM_STATES * c + t : 2 * t + c;
      localparam int SOURCE = BACKWARD ? end_state(BRANCH) : start_state(BRANCH);

      assign candidate[t][c] = metrics[METRIC_WIDTH*SOURCE +: METRIC_WIDTH]
                             + METRIC_WIDTH'(gamma[GAMMA_WIDTH*BRANCH +: GAMMA_WIDTH]);
    end

    // Select the larger candidate, ties keep candidate 0
    assign next_metrics[METRIC_WIDTH*t +: METRIC_WIDTH] =
        modulo_greater(candidate[t][1], candidate[t][0]) ? candidate[t][1] : candidate[t][0];
  end

  always_ff @(posedge clk) begin
    metrics <= load ? init : next_metrics;
  end

  // Spread of the candidates
  // All 32 candidates must fit in less than half of the metric circle. Taken around one of them, the offsets
  // then equal the true differences, so every modulo compare above picks the true maximum.
  function automatic logic within_half_circle(candidates_t values);
    int offset;
    int lowest;
    int highest;
    lowest = 0;
    highest = 0;
    for (int t = 0; t < NUM_STATES; t++) begin
      for (int c = 0; c < 2; c++) begin
        offset = int'(signed'(metric_t'(values[t][c] - values[0][0])));
        lowest = (offset < lowest) ? offset : lowest;
        highest = (offset > highest) ? offset : highest;
      end
    end
    return (highest - lowest) < 2 ** (METRIC_WIDTH - 1);
  endfunction

  // Arm the checks
  // Registers hold random values until the reset has passed through its register stages, so the checks start
  // only after eight cycles with check_spread seen low.
  bit [3:0] quiet_cycles;

  initial quiet_cycles = 4'd0;

  always @(posedge clk) begin
    if (check_spread === 1'b0 && quiet_cycles != 4'd8) begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  // The reduction is X while any metric or branch metric bit is unknown.
  spread_check: assert property (
    @(posedge clk) disable iff (quiet_cycles != 4'd8 || check_spread !== 1'b1 || ((^{metrics, gamma}) === 1'bx))
    within_half_circle(candidate)
  ) else $error("ACS candidates span half of the metric circle or more");

endmodule
