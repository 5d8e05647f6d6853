// Extrinsic reorder buffer

module reorder_buffer
  import det_pkg::*;
(
  input  logic                    clk,
  input  logic [SAMPLE_WIDTH-1:0] value,
  input  logic [STEP_WIDTH-1:0]   step,
  input  logic                    odd_window,
  input  logic                    load,
  output logic [SAMPLE_WIDTH-1:0] out
);

  localparam int LAST_STEP = WINDOW_LENGTH - 1;

  logic [SAMPLE_WIDTH-1:0]  entry [REORDER_DEPTH];
  logic [WINDOW_LENGTH-1:0] step_match;
  logic [REORDER_DEPTH-1:0] selected;
  logic [SAMPLE_WIDTH-1:0]  stored;

  // Decode the step
  for (genvar k = 0; k < WINDOW_LENGTH; k++) begin : g_step
    assign step_match[k] = (step == STEP_WIDTH'(k));
  end

  // Entry k serves step k in even windows and step 62 - k in odd windows
  for (genvar e = 0; e < REORDER_DEPTH; e++) begin : g_select
    assign selected[e] = odd_window ? step_match[REORDER_DEPTH - 1 - e] : step_match[e];
  end

  // Write the arriving value into the entry that is read
  always_ff @(posedge clk) begin
    for (int e = 0; e < REORDER_DEPTH; e++) begin
      if (load && selected[e]) begin
        entry[e] <= value;
      end
    end
  end

  // Read the selected entry
  always_comb begin
    stored = '0;
    for (int e = 0; e < REORDER_DEPTH; e++) begin
      stored = stored | (entry[e] & {SAMPLE_WIDTH{selected[e]}});
    end
  end

  // The last step of a window passes its value straight to the output
  always_ff @(posedge clk) begin
    out <= step_match[LAST_STEP] ? value : stored;
  end

endmodule
