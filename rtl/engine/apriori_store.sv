// A priori bank and write queue

module apriori_store
  import det_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    value_valid,
  input  logic                    value_first,
  input  logic [SAMPLE_WIDTH-1:0] value,
  input  logic                    read,
  input  logic [7:0]              read_address,
  output logic [107:0]            read_data
);

  localparam int LANES = 18;
  localparam int WAIT_LIMIT = 6;

  logic [4:0]   lane;
  logic [4:0]   lane_base;
  logic [7:0]   word;
  logic [7:0]   word_base;
  logic         complete;
  logic [101:0] assembly;
  logic         queue_valid;
  logic [7:0]   queue_address;
  logic [107:0] queue_data;
  logic [2:0]   queue_wait;
  logic         write;
  logic [127:0] bank_data;
  logic [19:0]  unused_high;

  // A first value restarts the packer at position 0
  assign lane_base = value_first ? 5'd0 : lane;
  assign word_base = value_first ? 8'd0 : word;
  assign complete = value_valid && (lane_base == 5'(LANES - 1));

  // Pack 18 values per word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 5'd0;
      word <= 8'd0;
    end else if (complete) begin
      lane <= 5'd0;
      word <= word_base + 8'd1;
    end else if (value_valid) begin
      lane <= lane_base + 5'd1;
      word <= word_base;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LANES - 1; index++) begin
      if (value_valid && (lane_base == 5'(index))) begin
        assembly[6*index +: 6] <= value;
      end
    end
  end

  // Queue the completed word until a cycle without a read
  assign write = queue_valid && !read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_wait <= 3'd0;
    end else if (complete) begin
      queue_valid <= 1'b1;
      queue_wait <= 3'd0;
    end else if (write) begin
      queue_valid <= 1'b0;
    end else if (queue_valid) begin
      queue_wait <= queue_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      queue_address <= word_base;
      queue_data <= {value, assembly};
    end
  end

  sram_256x128 u_bank (
    .clk        (clk),
    .enable     (read || write),
    .write      (write),
    .address    (read ? read_address : queue_address),
    .write_data ({20'd0, queue_data}),
    .read_data  (bank_data)
  );

  assign read_data = bank_data[107:0];
  assign unused_high = bank_data[127:108];

  // Arm the checks
  // Registers hold random values until the reset has passed through its register stages, so the checks start
  // only after eight cycles with rst_n seen low.
  bit [3:0] reset_cycles;

  initial reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // The last value of a word reaches the pin two cycles before the word can first be written, so a wait of
  // WAIT_LIMIT cycles is the eighth cycle after that value.
  write_bound: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !queue_valid || write || (queue_wait < 3'(WAIT_LIMIT))
  ) else $error("a priori word not written within 8 cycles of its last value");

  queue_overflow: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !(complete && queue_valid) || write
  ) else $error("a priori word completed while the queue is full");

endmodule
