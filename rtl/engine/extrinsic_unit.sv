// Extrinsic value unit

module extrinsic_unit
  import det_pkg::*;
(
  input  logic                    clk,
  input  logic [LLR_WIDTH-1:0]    llr,
  input  logic [SAMPLE_WIDTH-1:0] apriori,
  input  logic                    first_pass,
  output logic [SAMPLE_WIDTH-1:0] ext
);

  localparam int DIFFERENCE_WIDTH = LLR_WIDTH + 1;

  typedef logic signed [DIFFERENCE_WIDTH-1:0] difference_t;

  localparam difference_t EXT_MAX = difference_t'(2 ** (SAMPLE_WIDTH - 1) - 1);
  localparam difference_t EXT_MIN = difference_t'(-(2 ** (SAMPLE_WIDTH - 1)));

  difference_t apriori_effective;
  difference_t difference;

  // Remove the a priori value, which a first pass forces to 0
  assign apriori_effective = first_pass ? '0 : difference_t'(sample_t'(apriori));
  assign difference = difference_t'(llr_t'(llr)) - apriori_effective;

  // Saturate to the sample range
  always_ff @(posedge clk) begin
    if (difference > EXT_MAX) begin
      ext <= SAMPLE_WIDTH'(EXT_MAX);
    end else if (difference < EXT_MIN) begin
      ext <= SAMPLE_WIDTH'(EXT_MIN);
    end else begin
      ext <= difference[SAMPLE_WIDTH-1:0];
    end
  end

endmodule
