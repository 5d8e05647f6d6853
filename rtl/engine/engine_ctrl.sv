// Engine pass control

module engine_ctrl
  import det_pkg::*;
(
  input  logic                         clk,
  input  logic                         gated_clk,
  input  logic                         rst_n,
  input  logic                         run,
  input  logic                         start,
  input  logic                         start_first_pass,
  input  logic                         start_bank,
  input  logic [TAPS_BUS-1:0]          start_taps,
  input  logic [SHIFT_WIDTH-1:0]       start_shift,

  output logic                         first_pass,
  output logic                         read_bank,
  output logic [TAPS_BUS-1:0]          taps,
  output logic [SHIFT_WIDTH-1:0]       shift,

  input  logic [2:0]                   reader_room,
  output logic [2:0]                   reader_grant,
  output logic [2:0]                   select_valid,
  output logic [2:0][4:0]              select_lane,
  output logic [2:0]                   select_last,
  output logic                         fetch,
  output logic [7:0]                   fetch_address,

  output logic                         forward_load,
  output logic                         window_load,
  output logic                         backward_from_boundary,
  output logic [2:0]                   check_spread,

  output logic                         metric_write,
  output logic                         metric_write_bank,
  output logic [STEP_WIDTH-1:0]        metric_write_address,
  output logic                         metric_read,
  output logic                         metric_read_bank,
  output logic [STEP_WIDTH-1:0]        metric_read_address,
  output logic                         take_forward,
  output logic                         take_forwarded,
  output logic                         copy_forward,

  output logic [STEP_WIDTH-1:0]        reorder_step,
  output logic                         reorder_odd,
  output logic                         reorder_load,

  output logic                         forward_out_load,
  output logic                         backward_out_load,
  output logic                         forward_out_strobe,
  output logic                         backward_out_strobe,
  output logic                         ext_valid,
  output logic                         ext_first,
  output logic                         busy,
  output logic                         done
);

  // Number the readers
  localparam int FORWARD = 0;
  localparam int ACQUISITION = 1;
  localparam int BACKWARD = 2;
  localparam int LANES = 18;

  // Run-cycle count
  // The counter holds run cycle n plus RUN_BASE, so that its upper bits give slot t + 1 and its lower bits step k
  // for every ACS step n = FIRST_STEP + 64t + k.
  localparam int FIRST_STEP = 7;
  localparam int COUNT_WIDTH = 13;
  localparam int SLOT_WIDTH = COUNT_WIDTH - STEP_WIDTH;
  localparam int RUN_BASE = WINDOW_LENGTH - FIRST_STEP;
  localparam int LAST_STEP = WINDOW_LENGTH - 1;
  localparam int OUTPUT_DELAY = 5;
  localparam int LAST_POSITION = 72 * WINDOW_LENGTH - 1;
  localparam int FIRST_OUTPUT_RUN = FIRST_STEP + 2 * WINDOW_LENGTH - 1 + OUTPUT_DELAY - 1;
  localparam int LAST_RUN = FIRST_OUTPUT_RUN + 1 + LAST_POSITION;
  localparam int LOOKAHEAD = 9;

  typedef logic [COUNT_WIDTH-1:0] count_t;
  typedef logic [SLOT_WIDTH-1:0] slot_t;

  // Check the slot field (t + 1) of each recursion
  function automatic logic active(int reader, slot_t slot);
    case (reader)
      FORWARD: return (slot >= 1) && (slot <= 72);
      ACQUISITION: return (slot >= 1) && (slot <= 71);
      default: return (slot >= 2) && (slot <= 73);
    endcase
  endfunction

  // Step a position by one lane
  function automatic logic [12:0] position_up(logic [12:0] position);
    if (position[4:0] == 5'(LANES - 1)) begin
      return {position[12:5] + 8'd1, 5'd0};
    end
    return {position[12:5], position[4:0] + 5'd1};
  endfunction

  function automatic logic [12:0] position_down(logic [12:0] position);
    if (position[4:0] == 5'd0) begin
      return {position[12:5] - 8'd1, 5'(LANES - 1)};
    end
    return {position[12:5], position[4:0] - 5'd1};
  endfunction

  // A reverse reader jumps 127 positions (7 words and 1 lane) from a window's first position to the next window's
  // last position.
  function automatic logic [12:0] position_jump(logic [12:0] position);
    if (position[4:0] == 5'(LANES - 1)) begin
      return {position[12:5] + 8'd8, 5'd0};
    end
    return {position[12:5] + 8'd7, position[4:0] + 5'd1};
  endfunction

  function automatic logic [12:0] position_at(int position);
    return {8'(position / LANES), 5'(position % LANES)};
  endfunction

  function automatic logic [4:0] lane_at(int position);
    return 5'(position % LANES);
  endfunction

  logic        bank_held;
  logic        running;
  logic        pass_on;
  logic        restart;
  logic        last;
  count_t      count;
  count_t      count_next;
  count_t      reorder_count;
  slot_t       next_slot;
  slot_t       reorder_slot;
  logic [STEP_WIDTH-1:0] next_step;

  // Hold the pass configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pass <= 1'b1;
      bank_held <= 1'b0;
    end else if (start) begin
      first_pass <= start_first_pass;
      bank_held <= start_bank;
    end
  end

  // The first fetch of a pass is issued in the cycle that takes the start, before the bank register follows.
  assign read_bank = start ? start_bank : bank_held;

  always_ff @(posedge clk) begin
    if (start) begin
      taps <= start_taps;
      shift <= start_shift;
    end
  end

  // Track the pass
  // A start taken in a stall still makes the next run cycle run cycle 0, because the gated state already holds
  // its starting values.
  assign pass_on = start | running;
  assign last = running && (count == count_t'(RUN_BASE + LAST_RUN));
  assign restart = !rst_n || !pass_on || last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (run && last) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  assign busy = running;

  // Count run cycles
  assign count_next = restart ? count_t'(RUN_BASE) : count + 1'b1;

  always_ff @(posedge gated_clk) begin
    count <= count_next;
  end

  // Decode the next run cycle
  assign reorder_count = count_next - count_t'(OUTPUT_DELAY - 1);
  assign next_slot = count_next[COUNT_WIDTH-1:STEP_WIDTH];
  assign next_step = count_next[STEP_WIDTH-1:0];
  assign reorder_slot = reorder_count[COUNT_WIDTH-1:STEP_WIDTH];

  always_ff @(posedge gated_clk) begin
    forward_load <= (count_next == count_t'(RUN_BASE + FIRST_STEP - 1));
    window_load <= (next_step == STEP_WIDTH'(LAST_STEP));
    backward_from_boundary <= (next_slot == slot_t'(72));
    for (int reader = 0; reader < 3; reader++) begin
      check_spread[reader] <= active(reader, next_slot);
    end

    metric_write <= active(FORWARD, next_slot);
    metric_write_bank <= !count_next[STEP_WIDTH];
    metric_write_address <= next_step;
    metric_read <= active(BACKWARD, next_slot) && (next_step <= STEP_WIDTH'(LAST_STEP - 2));
    metric_read_bank <= count_next[STEP_WIDTH];
    metric_read_address <= STEP_WIDTH'(LAST_STEP - 2) - next_step;
    take_forward <= (next_step == STEP_WIDTH'(LAST_STEP));
    take_forwarded <= (next_step == '0);
    copy_forward <= (next_step == STEP_WIDTH'(LAST_STEP - 1));

    reorder_step <= reorder_count[STEP_WIDTH-1:0];
    reorder_odd <= reorder_count[STEP_WIDTH];
    reorder_load <= active(BACKWARD, reorder_slot);

    forward_out_load <= (count_next == count_t'(RUN_BASE + FIRST_STEP + 72 * WINDOW_LENGTH - 1));
    backward_out_load <= (count_next == count_t'(RUN_BASE + FIRST_STEP + 2 * WINDOW_LENGTH - 1));
  end

  // Register the port flags
  // These follow the gated registers that they mark, so each is set only by an edge that moves the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
      ext_first <= 1'b0;
      forward_out_strobe <= 1'b0;
      backward_out_strobe <= 1'b0;
    end else begin
      ext_valid <= run && running && (count >= count_t'(RUN_BASE + FIRST_OUTPUT_RUN)) && (count < count_t'(RUN_BASE + LAST_RUN));
      ext_first <= run && running && (count == count_t'(RUN_BASE + FIRST_OUTPUT_RUN));
      forward_out_strobe <= run && forward_out_load;
      backward_out_strobe <= run && backward_out_load;
    end
  end

  // Walk every reader's positions ahead
  // In run cycle c the generator holds step c + 9. A word whose first step it reaches becomes a fetch request in
  // run cycle c + 1, eight cycles before that step, and the lane select follows six stages later.
  count_t           ahead;
  slot_t            ahead_slot;
  logic [STEP_WIDTH-1:0] ahead_step;
  logic [2:0][12:0] ahead_position;
  logic [2:0]       ahead_valid;
  logic [2:0]       ahead_first;

  assign ahead_slot = ahead[COUNT_WIDTH-1:STEP_WIDTH];
  assign ahead_step = ahead[STEP_WIDTH-1:0];

  for (genvar reader = 0; reader < 3; reader++) begin : g_ahead
    assign ahead_valid[reader] = active(reader, ahead_slot);
  end

  assign ahead_first[FORWARD] = (ahead_position[FORWARD][4:0] == 5'd0);
  assign ahead_first[ACQUISITION] = (ahead_position[ACQUISITION][4:0] == 5'(LANES - 1)) || (ahead_step == '0);
  assign ahead_first[BACKWARD] = (ahead_position[BACKWARD][4:0] == 5'(LANES - 1)) || (ahead_step == '0);

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      ahead <= count_t'(RUN_BASE + LOOKAHEAD);
      ahead_position[FORWARD] <= position_at(LOOKAHEAD - FIRST_STEP);
      ahead_position[ACQUISITION] <= position_at(2 * WINDOW_LENGTH - 1 - (LOOKAHEAD - FIRST_STEP));
      ahead_position[BACKWARD] <= position_at(WINDOW_LENGTH - 1);
    end else begin
      ahead <= ahead + 1'b1;
      if (ahead_valid[FORWARD]) begin
        ahead_position[FORWARD] <= position_up(ahead_position[FORWARD]);
      end
      for (int reader = ACQUISITION; reader <= BACKWARD; reader++) begin
        if (ahead_valid[reader] && (ahead_step == STEP_WIDTH'(LAST_STEP))) begin
          ahead_position[reader] <= position_jump(ahead_position[reader]);
        end else if (ahead_valid[reader]) begin
          ahead_position[reader] <= position_down(ahead_position[reader]);
        end
      end
    end
  end

  // Delay the positions to the lane select
  localparam int STAGES = 6;

  logic [STAGES:1][2:0]      stage_valid;
  logic [STAGES:1][2:0]      stage_first;
  logic [STAGES:1][2:0][4:0] stage_lane;

  // Stage 1 holds step c + 8 and stage 6 step c + 3. Steps 7 and 8 are already in the line at run cycle 0, and
  // both readers that work in slot 0 start a word at step 7.
  always_ff @(posedge gated_clk) begin
    if (restart) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_lane <= '0;
      stage_valid[1][FORWARD] <= 1'b1;
      stage_valid[1][ACQUISITION] <= 1'b1;
      stage_lane[1][FORWARD] <= lane_at(1);
      stage_lane[1][ACQUISITION] <= lane_at(2 * WINDOW_LENGTH - 2);
      stage_valid[2][FORWARD] <= 1'b1;
      stage_valid[2][ACQUISITION] <= 1'b1;
      stage_first[2][FORWARD] <= 1'b1;
      stage_first[2][ACQUISITION] <= 1'b1;
      stage_lane[2][FORWARD] <= lane_at(0);
      stage_lane[2][ACQUISITION] <= lane_at(2 * WINDOW_LENGTH - 1);
    end else begin
      stage_valid[1] <= ahead_valid;
      stage_first[1] <= ahead_first;
      for (int reader = 0; reader < 3; reader++) begin
        stage_lane[1][reader] <= ahead_position[reader][4:0];
      end
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_lane[stage] <= stage_lane[stage-1];
      end
    end
  end

  assign select_valid = stage_valid[STAGES];
  assign select_lane = stage_lane[STAGES];
  assign select_last = stage_valid[STAGES] & (~stage_valid[STAGES-1] | stage_first[STAGES-1]);

  // Hold one fetch request per reader
  logic [2:0]      request_valid;
  logic [2:0][7:0] request_word;
  logic [2:0]      eligible;

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      request_valid <= '0;
      request_word <= '0;
      request_valid[FORWARD] <= 1'b1;
      request_valid[ACQUISITION] <= 1'b1;
      request_word[ACQUISITION] <= 8'((2 * WINDOW_LENGTH - 1) / LANES);
    end else begin
      for (int reader = 0; reader < 3; reader++) begin
        if (ahead_valid[reader] && ahead_first[reader]) begin
          request_valid[reader] <= 1'b1;
          request_word[reader] <= ahead_position[reader][12:5];
        end else if (reader_grant[reader]) begin
          request_valid[reader] <= 1'b0;
        end
      end
    end
  end

  // Grant one fetch per run cycle, acquisition first, then backward, then forward
  assign eligible = request_valid & reader_room;
  assign fetch = run && pass_on && (eligible != '0);
  assign reader_grant[ACQUISITION] = fetch && eligible[ACQUISITION];
  assign reader_grant[BACKWARD] = fetch && !eligible[ACQUISITION] && eligible[BACKWARD];
  assign reader_grant[FORWARD] = fetch && !eligible[ACQUISITION] && !eligible[BACKWARD];

  always_comb begin
    fetch_address = request_word[FORWARD];
    if (eligible[ACQUISITION]) begin
      fetch_address = request_word[ACQUISITION];
    end else if (eligible[BACKWARD]) begin
      fetch_address = request_word[BACKWARD];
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

  // A new request while the last one still waits means the fetch schedule has fallen behind. The restart term
  // stays in the property, because disable iff would see its value after the edge that takes the start.
  for (genvar reader = 0; reader < 3; reader++) begin : g_request_check
    request_kept: assert property (
      @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
      restart || !(run && ahead_valid[reader] && ahead_first[reader]) || !request_valid[reader] || reader_grant[reader]
    ) else $error("fetch request of reader %0d overwritten before its grant", reader);
  end

  start_idle: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !start || !running
  ) else $error("ctl_start taken while a pass is running");

endmodule
