// Forward metric store

module metric_store
  import det_pkg::*;
(
  input  logic                   clk,
  input  logic                   write,
  input  logic                   write_bank,
  input  logic [STEP_WIDTH-1:0]  write_address,
  input  logic [METRICS_BUS-1:0] forward_metrics,
  input  logic                   read,
  input  logic                   read_bank,
  input  logic [STEP_WIDTH-1:0]  read_address,
  input  logic                   take_forward,
  input  logic                   take_forwarded,
  input  logic                   copy_forward,
  output logic [METRICS_BUS-1:0] alpha
);

  logic [1:0][255:0]         bank_data;
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [1:0][STEP_WIDTH-1:0] bank_address;
  logic [METRICS_BUS-1:0]    forwarded;
  logic [METRICS_BUS-1:0]    stored;
  logic [2*(256-METRICS_BUS)-1:0] unused_high;

  // Write one bank and read the other
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write && (write_bank == 1'(bank));
    assign bank_enable[bank] = bank_write[bank] || (read && (read_bank == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? write_address : read_address;

    sram_64x256 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data ({(256 - METRICS_BUS)'(0), forward_metrics}),
      .read_data  (bank_data[bank])
    );
  end

  assign stored = bank_data[read_bank][METRICS_BUS-1:0];
  assign unused_high = {bank_data[1][255:METRICS_BUS], bank_data[0][255:METRICS_BUS]};

  // The last two metrics of a window are still being written when the next slot must read them. The one of step 63
  // is taken straight from the forward register, the one of step 62 from a copy made one step earlier.
  always_ff @(posedge clk) begin
    if (copy_forward) begin
      forwarded <= forward_metrics;
    end
  end

  // Capture the metrics for the LLR step that follows
  always_ff @(posedge clk) begin
    if (take_forward) begin
      alpha <= forward_metrics;
    end else if (take_forwarded) begin
      alpha <= forwarded;
    end else begin
      alpha <= stored;
    end
  end

endmodule
