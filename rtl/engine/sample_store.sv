// Sample banks and write packer

module sample_store
  import det_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic [4*SAMPLE_WIDTH-1:0] beat_data,
  input  logic                      read_bank,
  input  logic                      read,
  input  logic [7:0]                read_address,
  output logic [107:0]              read_data
);

  localparam int LANES = 18;
  localparam int BEAT_LANES = 4;

  logic [4:0]         fill;
  logic [4:0]         base;
  logic [7:0]         word;
  logic [7:0]         word_base;
  logic               complete;
  logic [107:0]       assembly;
  logic [107:0]       merged;
  logic               write_valid;
  logic [7:0]         write_address;
  logic [107:0]       write_data;
  logic               data_bank;
  logic [1:0][127:0]  bank_data;
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_address;
  logic [39:0]        unused_high;

  // A first beat restarts the packer at position 0 and drops a partial word
  assign base = beat_first ? 5'd0 : fill;
  assign word_base = beat_first ? 8'd0 : word;
  assign complete = beat_valid && (base + 5'(BEAT_LANES) >= 5'(LANES));

  // Merge the beat into the word being packed
  always_comb begin
    merged = assembly;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < BEAT_LANES; index++) begin
        if (5'(lane) == base + 5'(index)) begin
          merged[6*lane +: 6] = beat_data[6*index +: 6];
        end
      end
    end
  end

  // Pack four samples per beat into 18 lanes
  // A beat that starts at lane 16 completes its word with two samples and opens the next word with the other two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 5'd0;
      word <= 8'd0;
    end else if (beat_valid && complete) begin
      fill <= base + 5'(BEAT_LANES) - 5'(LANES);
      word <= word_base + 8'd1;
    end else if (beat_valid) begin
      fill <= base + 5'(BEAT_LANES);
      word <= word_base;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && complete) begin
      assembly[5:0] <= beat_data[6*(BEAT_LANES-2) +: 6];
      assembly[11:6] <= beat_data[6*(BEAT_LANES-1) +: 6];
    end else if (beat_valid) begin
      assembly <= merged;
    end
  end

  // Hold the completed word for one cycle
  // The bank being written is never the one that the readers use, so the word is written in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      write_address <= word_base;
      write_data <= merged;
    end
  end

  // Write the bank that is not read
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_valid && (read_bank != 1'(bank));
    assign bank_enable[bank] = bank_write[bank] || (read && (read_bank == 1'(bank)));
    assign bank_address[bank] = (read_bank == 1'(bank)) ? read_address : write_address;

    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data ({20'd0, write_data}),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    data_bank <= read_bank;
  end

  assign read_data = bank_data[data_bank][107:0];
  assign unused_high = {bank_data[1][127:108], bank_data[0][127:108]};

endmodule
