// Register port

module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_sel,
  input  logic        reg_enable,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [29:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ready,
  output logic        reg_slverr,
  input  logic        core_rst_n,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [29:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic core_running;
  logic access;
  logic fail;
  logic issue;
  logic done;
  logic ready;
  logic error;
  logic [31:0] rdata;

  // Bring the acknowledge and the core reset into this clock
  sync_cell u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_cell u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running)
  );

  // Step through the four-phase handshake
  // A new request waits for the previous acknowledge to fall, also after a reset of this port, so the core
  // sees every request rise exactly once. While the core is in reset an access, or a request still waiting,
  // ends at once with an error.
  assign access = reg_sel & reg_enable & !ready;
  assign fail = (access | request) & !core_running;
  assign issue = access & core_running & !request & !acknowledge_sync;
  assign done = request & core_running & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else begin
      ready <= fail | done;
      error <= fail | (done & response_error);
      rdata <= done ? response_rdata : '0;
      if (issue) begin
        request <= 1'b1;
      end else if (fail || done) begin
        request <= 1'b0;
      end
    end
  end

  // Clear the response as reg_rst_n falls
  // rst_n comes from the synchronizer, which the reset clears at once, while the registers clear only at the
  // next edge.
  assign reg_ready = ready & rst_n;
  assign reg_slverr = error & rst_n;
  assign reg_rdata = rdata & {32{rst_n}};

  // Hold the access for the core
  always_ff @(posedge reg_clk) begin
    if (issue) begin
      request_addr <= reg_addr;
      request_write <= reg_write;
      request_wdata <= reg_wdata;
    end
  end

endmodule
