// A priori link

module apr_link (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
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

  logic                  pin_valid;
  logic                  pin_first;
  logic                  pin_stop;
  logic [47:0]           pin_data;
  logic                  ready;
  logic                  ready_seen;
  logic                  take;
  logic                  take_stop;
  logic                  take_first;
  logic                  take_value;
  logic                  stream_end;
  logic [12:0]           position;
  logic [12:0]           position_next;
  logic [4:0]            lane;
  logic                  forward_word;
  logic                  may_close;
  logic                  word_at_pin;
  logic [AGE_STAGES-1:0] word_age;

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    pin_valid <= apr_valid;
    pin_first <= apr_first;
    pin_stop <= apr_stop;
    pin_data <= apr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= apr_ready;
    end
  end

  // Classify the beat
  // A stop ends the sector only in place of a first beat. Inside a stream it is an ordinary beat.
  assign take = pin_valid & ready_seen;
  assign take_stop = take & pin_stop & (state == WAIT_FIRST);
  assign take_first = take & pin_first & !take_stop;
  assign take_value = take & !take_stop & (pin_first | (state == STREAM));
  assign stream_end = take_value & !pin_first & (position == LAST_POSITION);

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

  // Count positions and word lanes
  always_comb begin
    position_next = position;
    if (take_first) begin
      position_next = 13'd1;
    end else if (take_value) begin
      position_next = position + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    position <= position_next;
    if (take_first) begin
      lane <= 5'd1;
    end else if (take_value) begin
      lane <= (lane == LAST_LANE) ? 5'd0 : lane + 5'd1;
    end
  end

  // Open and close the link
  // Ready cannot see the beat arriving in its own cycle. Whenever that beat could close the link (any beat while
  // a first beat is expected, the last beat of a stream), ready is dropped for the following cycle.
  assign may_close = (state_next == WAIT_FIRST) | ((state_next == STREAM) & (position_next == LAST_POSITION));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      ready <= (state_next != CLOSED) & !(ready & may_close);
    end
  end

  // Drop ready as rst_n falls
  assign apr_ready = ready & port_rst_n;

  // Report stops and dropped or restarting beats
  assign sector_end = take_stop;
  assign beat_discarded = take & (state == WAIT_FIRST) & !pin_first & !pin_stop;
  assign stream_restarted = take & (state == STREAM) & pin_first;

  // Drive the spine registers of every engine
  assign stream_start = take_value & pin_first;
  assign forward_word = !pin_first & (lane == LAST_LANE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= {8{take_value}};
    end
  end

  always_ff @(posedge clk) begin
    engine_first <= {8{pin_first}};
    engine_data <= pin_data;
  end

  // Age each completed word before it counts as written
  // A word counts 12 cycles after its last value reaches the engine pins, which covers the engine's pin
  // register, packer and write queue. A restarted stream drops the words still ageing.
  always_ff @(posedge clk) begin
    if (!rst_n || stream_start) begin
      word_at_pin <= 1'b0;
      word_age <= '0;
    end else begin
      word_at_pin <= take_value & forward_word;
      word_age <= {word_age[AGE_STAGES-2:0], word_at_pin};
    end
  end

  assign word_written = word_age[AGE_STAGES-1];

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

  // Check that no beat is taken while the link is closed
  assert property (@(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1) !take || (state != CLOSED))
    else $error("a priori beat taken while the link is closed");

endmodule
