// Sample and a priori stream reader

module stream_reader
  import det_pkg::*;
(
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst_n,
  input  logic                    run,
  input  logic                    grant,
  input  logic [107:0]            sample_word,
  input  logic [107:0]            apriori_word,
  input  logic                    select_valid,
  input  logic [4:0]              select_lane,
  input  logic                    select_last,
  output logic                    room,
  output logic [SAMPLE_WIDTH-1:0] sample,
  output logic [SAMPLE_WIDTH-1:0] apriori
);

  localparam int LANES = 18;

  logic [1:0][107:0] entry_sample;
  logic [1:0][107:0] entry_apriori;
  logic [1:0]        entry_valid;
  logic              head;
  logic              tail;
  logic              in_flight;
  logic              release_head;
  logic [1:0]        used;
  logic [31:0][5:0]  head_sample;
  logic [31:0][5:0]  head_apriori;

  // Release the head word after its last lane select
  assign release_head = run && select_valid && select_last;

  // A fetch may reuse the entry whose last lane is selected in the same cycle, because its word is captured one
  // clock later.
  assign used = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(in_flight);
  assign room = (used < 2'd2) || release_head;

  // Capture the read word in the clock cycle after the fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      entry_sample[tail] <= sample_word;
      entry_apriori[tail] <= apriori_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (in_flight) begin
        entry_valid[tail] <= 1'b1;
        tail <= !tail;
      end
      if (release_head) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  // Select the lane for the step three run cycles ahead
  // The head word is padded with zero lanes up to 32, so every value of the 5-bit lane index selects a lane.
  assign head_sample = 192'(entry_sample[head]);
  assign head_apriori = 192'(entry_apriori[head]);

  always_ff @(posedge gated_clk) begin
    if (select_valid) begin
      sample <= head_sample[select_lane];
      apriori <= head_apriori[select_lane];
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

  // Check the schedule
  lane_present: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !(run && select_valid) || entry_valid[head]
  ) else $error("lane select from a word that has not arrived");

  lane_in_word: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !(run && select_valid) || (select_lane < 5'(LANES))
  ) else $error("lane select beyond the word");

  fetch_room: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !grant || room
  ) else $error("fetch issued with no free buffer entry");

  capture_free: assert property (
    @(posedge clk) disable iff (reset_cycles != 4'd8 || rst_n !== 1'b1)
    !in_flight || !entry_valid[tail]
  ) else $error("captured word overwrites a word in use");

endmodule
