// Extrinsic link

module ext_link (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,
  input  logic [7:0]      engine_valid,
  input  logic [7:0]      engine_first,
  input  logic [7:0][5:0] engine_data,
  output logic            ext_valid,
  output logic            ext_first,
  output logic [47:0]     ext_data,
  input  logic            ext_ready,
  output logic [4:0]      fifo_count
);

  localparam int         DEPTH = 16;
  localparam logic [4:0] FULL_COUNT = 5'd16;

  logic [7:0]       spine_valid;
  logic [7:0]       spine_first;
  logic [7:0][5:0]  spine_data;
  logic             push;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [48:0]      entry [DEPTH];
  logic             ready_seen;
  logic             shown;
  logic             candidate_seen;
  logic             advance;
  logic [48:0]      candidate;
  logic             candidate_valid;
  logic             load;
  logic             valid;
  logic             first;

  // Take each engine output next to its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_first <= engine_first;
    spine_data <= engine_data;
  end

  // Write the aligned beat into the FIFO
  assign push = spine_valid[0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [48:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {spine_first[0], spine_data};
    end

    assign entry[i] = value;
  end

  // Offer the oldest beat not yet in the port register
  // The pointer and count learn one cycle late that the port register took a beat, from registered copies of
  // ext_ready and ext_valid, so the candidate skips the entry taken in the previous cycle.
  assign advance = (ready_seen | !shown) & candidate_seen;
  assign candidate = entry[read_pointer + 4'(advance)];
  assign candidate_valid = (fifo_count > 5'(advance));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      shown <= 1'b0;
      candidate_seen <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(advance);
      fifo_count <= fifo_count + 5'(push) - 5'(advance);
      shown <= ext_valid;
      candidate_seen <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_seen <= ext_ready;
  end

  // Load the port register when it is empty or its beat is taken
  // ext_ready reaches only this load enable and its own copy, which keeps the port's input path to one gate.
  assign load = ext_ready | !valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else if (load) begin
      valid <= candidate_valid;
      if (candidate_valid) begin
        first <= candidate[48];
      end
    end
  end

  // Withdraw the beat as rst_n falls
  assign ext_valid = valid & port_rst_n;
  assign ext_first = first & port_rst_n;

  always_ff @(posedge clk) begin
    if (load && candidate_valid) begin
      ext_data <= candidate[47:0];
    end
  end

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

  // Check engine alignment and FIFO room
  assert property (@(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1) (spine_valid == 8'h00) || (spine_valid == 8'hff))
    else $error("extrinsic beats of the engines are not aligned");

  assert property (@(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1) !push || (spine_first == 8'h00) || (spine_first == 8'hff))
    else $error("first markers of the engines differ");

  assert property (@(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1) !push || (fifo_count != FULL_COUNT))
    else $error("extrinsic FIFO overflow");

endmodule
