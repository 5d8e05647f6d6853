// Detector datapath package

package det_pkg;

  // Trellis size
  parameter int NUM_STATES = 16;
  localparam int NUM_BRANCHES = 2 * NUM_STATES;
  localparam int NUM_TAPS = 5;

  // Word widths
  localparam int SAMPLE_WIDTH = 6;
  localparam int TAP_WIDTH = 6;
  localparam int LEVEL_WIDTH = 9;
  localparam int SHIFT_WIDTH = 3;
  localparam int CLIP_WIDTH = 5;
  localparam int SQUARE_WIDTH = 2 * CLIP_WIDTH;
  localparam int GAMMA_WIDTH = 7;
  localparam int METRIC_WIDTH = 10;
  localparam int LLR_WIDTH = 12;

  // Branch metric ceiling
  // Five branch metrics must span less than half of the 10-bit metric circle, so 5 x 102 = 510 < 512.
  localparam int GAMMA_MAX = 102;

  // Window and reorder buffer
  localparam int STEP_WIDTH = 6;
  localparam int WINDOW_LENGTH = 64;
  localparam int REORDER_DEPTH = WINDOW_LENGTH - 1;

  // Bus widths
  localparam int TAPS_BUS = NUM_TAPS * TAP_WIDTH;
  localparam int LEVELS_BUS = NUM_BRANCHES * LEVEL_WIDTH;
  localparam int GAMMA_BUS = NUM_BRANCHES * GAMMA_WIDTH;
  localparam int METRICS_BUS = NUM_STATES * METRIC_WIDTH;

  typedef logic [METRIC_WIDTH-1:0] metric_t;
  typedef logic [GAMMA_WIDTH-1:0] gamma_t;
  typedef logic signed [LEVEL_WIDTH-1:0] level_t;
  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic signed [LLR_WIDTH-1:0] llr_t;

  // Branch topology
  function automatic int branch_bit(int branch);
    return branch / NUM_STATES;
  endfunction

  function automatic int start_state(int branch);
    return branch % NUM_STATES;
  endfunction

  function automatic int end_state(int branch);
    return branch / 2;
  endfunction

  // Modulo metric compare
  // True when a is ahead of b on the metric circle, that is signed10(a - b) > 0.
  function automatic logic modulo_greater(metric_t a, metric_t b);
    metric_t difference;
    difference = a - b;
    return (difference != '0) && !difference[METRIC_WIDTH-1];
  endfunction

  // Metric relative to a reference, widened to the LLR width
  function automatic llr_t metric_offset(metric_t value, metric_t reference);
    metric_t difference;
    difference = value - reference;
    return {{(LLR_WIDTH - METRIC_WIDTH){difference[METRIC_WIDTH-1]}}, difference};
  endfunction

endpackage
