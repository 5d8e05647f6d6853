// Boundary metric exchange

module metric_exchange (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [6:0]        first_pass,
  input  logic [6:0][159:0] fwd_out,
  input  logic [6:0]        fwd_strobe,
  input  logic [6:0][159:0] bwd_out,
  input  logic [6:0]        bwd_strobe,
  output logic [6:0][159:0] fwd_in,
  output logic [6:0][159:0] bwd_in
);

  // Boundary k lies between engines k and k+1
  // The forward register carries engine k's metrics into the next pass of engine k+1. The backward register
  // carries engine k+1's metrics to engine k within the same pass, because they are made in slot 1 and used in
  // slot 72.
  for (genvar k = 0; k < 7; k++) begin : g_boundary
    logic         fwd_clk;
    logic         bwd_clk;
    logic [159:0] fwd_hold;
    logic [159:0] bwd_hold;

    clock_gate u_fwd_gate (
      .clk(clk),
      .enable(fwd_strobe[k]),
      .test_enable(scan_en),
      .gated_clk(fwd_clk)
    );

    clock_gate u_bwd_gate (
      .clk(clk),
      .enable(bwd_strobe[k]),
      .test_enable(scan_en),
      .gated_clk(bwd_clk)
    );

    always_ff @(posedge fwd_clk) begin
      fwd_hold <= fwd_out[k];
    end

    always_ff @(posedge bwd_clk) begin
      bwd_hold <= bwd_out[k];
    end

    // Give equal forward metrics in a first pass
    assign fwd_in[k] = first_pass[k] ? '0 : fwd_hold;
    assign bwd_in[k] = bwd_hold;
  end

endmodule
