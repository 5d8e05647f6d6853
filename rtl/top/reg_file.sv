// Register file

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [29:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  input  logic        pass_running,
  input  logic        next_full,
  input  logic        sector_active,
  input  logic [3:0]  pass_number,
  input  logic        sector_ended,
  input  logic        pass_done,
  input  logic [3:0]  error_events,
  output logic [29:0] taps,
  output logic [2:0]  shift
);

  localparam logic [31:0] ID_VALUE = 32'h5444_0100;
  localparam logic [2:0]  SHIFT_RESET = 3'd3;

  localparam logic [2:0] ID_INDEX = 3'd0;
  localparam logic [2:0] TAPS_INDEX = 3'd1;
  localparam logic [2:0] SCALE_INDEX = 3'd2;
  localparam logic [2:0] STATUS_INDEX = 3'd3;
  localparam logic [2:0] SECTORS_INDEX = 3'd4;
  localparam logic [2:0] PASSES_INDEX = 3'd5;
  localparam logic [2:0] ERRORS_INDEX = 3'd6;

  logic        request_sync;
  logic        access;
  logic [2:0]  index;
  logic        address_ok;
  logic        writable;
  logic        error;
  logic        write_enable;
  logic [31:0] read_value;
  logic [31:0] sectors;
  logic [31:0] passes;
  logic [3:0]  errors;
  logic [3:0]  errors_cleared;

  // Take a new request once
  // Address, direction and write data come from the register port and stay stable while the request is high.
  // The core reset clears the acknowledge while the request may still be high, so no access is taken in reset,
  // and the response of an access taken before it stays as it was.
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  assign access = request_sync & !acknowledge & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Decode the register map
  assign index = request_addr[4:2];
  assign address_ok = (request_addr[9:5] == '0) & (request_addr[1:0] == '0) & (index != 3'd7);

  always_comb begin
    read_value = '0;
    writable = 1'b0;
    case (index)
      ID_INDEX: begin
        read_value = ID_VALUE;
      end
      TAPS_INDEX: begin
        read_value = {2'b00, taps};
        writable = 1'b1;
      end
      SCALE_INDEX: begin
        read_value = {29'd0, shift};
        writable = 1'b1;
      end
      STATUS_INDEX: begin
        read_value = {24'd0, pass_number, 1'b0, sector_active, next_full, pass_running};
      end
      SECTORS_INDEX: begin
        read_value = sectors;
      end
      PASSES_INDEX: begin
        read_value = passes;
      end
      ERRORS_INDEX: begin
        read_value = {28'd0, errors};
        writable = 1'b1;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  assign error = !address_ok | (request_write & !writable);
  assign write_enable = access & request_write & !error;

  // Hold the response while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= request_write ? '0 : read_value;
      response_error <= error;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps <= '0;
      shift <= SHIFT_RESET;
    end else if (write_enable) begin
      if (index == TAPS_INDEX) begin
        taps <= request_wdata[29:0];
      end
      if (index == SCALE_INDEX) begin
        shift <= request_wdata[2:0];
      end
    end
  end

  // Clear error bits by writing ones
  // An event in the same cycle as the clear keeps its bit set.
  assign errors_cleared = (write_enable && (index == ERRORS_INDEX)) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_cleared) | error_events;
    end
  end

  // Count ended sectors and finished passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sectors <= '0;
      passes <= '0;
    end else begin
      sectors <= sectors + 32'(sector_ended);
      passes <= passes + 32'(pass_done);
    end
  end

endmodule
