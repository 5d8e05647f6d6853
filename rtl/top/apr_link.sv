// A priori link

module apr_link (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apr_valid,
  input  logic            apr_first,
  input  logic            apr_stop,
  input  logic [47:0]     apr_data,
  output logic            apr_ready,
  input  logic            open,
  output logic            sector_end,
  output logic            stream_start,
  output logic            word_written,
  output logic            beat_discarded,
  output logic            stream_restarted,
  output logic [7:0]      engine_valid,
  output logic [7:0]      engine_first,
  output logic [7:0][5:0] engine_data
);

  localparam logic [12:0] LAST_POSITION = 13'd4607;
  localparam logic [4:0]  LAST_LANE = 5'd17;
  localparam int          AGE_STAGES = 11;

  typedef enum logic [1:0] {
    CLOSED,
    WAIT_FIRST,
    STREAM
  } link_state_t;

  link_state_t state;
  link_state_t state_next;

  logic                  accept;
  logic                  take_stop;
  logic                  take_first;
  logic                  take_value;
  logic                  stream_end;
  logic [12:0]           position;
  logic [4:0]            lane;
  logic                  forward_valid;
  logic                  forward_first;
  logic                  forward_word;
  logic [47:0]           forward_data;
  logic                  word_at_pin;
  logic [AGE_STAGES-1:0] word_age;

  // Classify the beat at the port
  // A stop ends the sector only in place of a first beat. Inside a stream it is an ordinary beat.
  assign accept = apr_valid & apr_ready;
  assign take_stop = accept & apr_stop & (state == WAIT_FIRST);
  assign take_first = accept & apr_first & !take_stop;
  assign take_value = accept & !take_stop & (apr_first | (state == STREAM));
  assign stream_end = take_value & !apr_first & (position == LAST_POSITION);

  always_comb begin
    state_next = state;
    if (open) begin
      state_next = WAIT_FIRST;
    end else if (take_stop || stream_end) begin
      state_next = CLOSED;
    end else if (take_first) begin
      state_next = STREAM;
    end
  end

  // Open and close the link
  // The ready register looks at the beat being accepted, so the link closes right after a stream's last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      apr_ready <= 1'b0;
    end else begin
      state <= state_next;
      apr_ready <= (state_next != CLOSED);
    end
  end

  // Count positions and word lanes
  always_ff @(posedge clk) begin
    if (take_first) begin
      position <= 13'd1;
      lane <= 5'd1;
    end else if (take_value) begin
      position <= position + 13'd1;
      lane <= (lane == LAST_LANE) ? 5'd0 : lane + 5'd1;
    end
  end

  // Report stops and dropped or restarting beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_end <= 1'b0;
      beat_discarded <= 1'b0;
      stream_restarted <= 1'b0;
    end else begin
      sector_end <= take_stop;
      beat_discarded <= accept & (state == WAIT_FIRST) & !apr_first & !apr_stop;
      stream_restarted <= accept & (state == STREAM) & apr_first;
    end
  end

  // Register the beat at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= take_value;
    end
  end

  always_ff @(posedge clk) begin
    forward_first <= apr_first;
    forward_word <= !apr_first & (lane == LAST_LANE);
    forward_data <= apr_data;
  end

  assign stream_start = forward_valid & forward_first;

  // Drive the spine registers of every engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= {8{forward_valid}};
    end
  end

  always_ff @(posedge clk) begin
    engine_first <= {8{forward_first}};
    engine_data <= forward_data;
  end

  // Age each completed word before it counts as written
  // A word counts 12 cycles after its last value reaches the engine pins, which covers the engine's pin
  // register, packer and write queue. A restarted stream drops the words still ageing.
  always_ff @(posedge clk) begin
    if (!rst_n || stream_start) begin
      word_at_pin <= 1'b0;
      word_age <= '0;
    end else begin
      word_at_pin <= forward_valid & forward_word;
      word_age <= {word_age[AGE_STAGES-2:0], word_at_pin};
    end
  end

  assign word_written = word_age[AGE_STAGES-1];

endmodule
