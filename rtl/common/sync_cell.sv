// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Clear asynchronously so that a reset synchronizer (d tied high) asserts
  // without a clock. Tie rst_n high where no clear is wanted, and synthesis
  // then maps plain scan flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
