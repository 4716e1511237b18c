// Replay of the running job into the delay line

module top_replay
  import mps_pkg::*;
#(
  localparam int WORD_W = 4 * SAMPLE_W,
  localparam int ADDRESS_W = $clog2(BUFFER_CHIPS / 4),
  localparam int CHIP_W = ADDRESS_W + 2
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  start,
  input  logic [CHIP_W-1:0]     start_chip,
  input  logic [CHIP_W-1:0]     pass_last,
  input  logic [1:0]            length_code,
  input  logic [PASSES_W-1:0]   passes_last,
  output logic                  free,
  output logic                  read_valid,
  output logic [ADDRESS_W-1:0]  read_address,
  input  logic [WORD_W-1:0]     read_word,
  output logic                  pass_load,
  output logic                  look_ahead,
  output logic                  job_mark,
  output logic                  window_end,
  output logic [SAMPLE_W-1:0]   dl_sample,
  output logic [TAG_W-1:0]      dl_tag,
  output logic                  dl_first,
  output logic                  dl_last
);

  localparam logic [CHIP_W-1:0] LOOK_AHEAD_CHIP = CHIP_W'(LANES + 1);

  logic                 active;
  logic [CHIP_W-1:0]    first_address;
  logic [CHIP_W-1:0]    last_position;
  logic [PASSES_W-1:0]  last_pass;
  logic [1:0]           code;
  logic [CHIP_W-1:0]    address;
  logic [CHIP_W-1:0]    position;
  logic [PASSES_W-1:0]  pass;
  logic [8:0]           round_mask;
  logic                 round_start;
  logic                 pass_end;
  logic                 pass_final;
  logic                 chip_last;
  logic [TAG_W-1:0]     tag;
  logic                 chip_first;
  logic                 chip_ahead;
  logic [2:0][TAG_W-1:0] stage_tag;
  logic [2:0]           stage_first;
  logic [2:0]           stage_last;
  logic [1:0]           stage_ahead;
  logic [2:0][1:0]      stage_lane;

  // Walk the window pass by pass
  // The end of a pass and the last pass are registered one chip ahead,
  // because free starts the next job through a wide fan-out.
  assign chip_last = active & pass_end & pass_final;
  assign free = ~active | chip_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (free) begin
      active <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      if (start) begin
        first_address <= start_chip;
        last_position <= pass_last;
        last_pass <= passes_last;
        code <= length_code;
        address <= start_chip;
        position <= '0;
        pass <= '0;
        pass_end <= 1'b0;
        pass_final <= passes_last == '0;
      end
    end else if (pass_end) begin
      address <= first_address;
      position <= '0;
      pass <= pass + 1'b1;
      pass_end <= 1'b0;
      pass_final <= pass + 1'b1 == last_pass;
    end else begin
      address <= address + 1'b1;
      position <= position + 1'b1;
      pass_end <= position + 1'b1 == last_position;
    end
  end

  // Tag the chip
  // A round is N chips, 64 << code, and every pass starts a round.
  assign round_mask = {code == 2'd3, code >= 2'd2, code != 2'd0, 6'h3f};

  assign round_start = (position[8:0] & round_mask) == '0;
  assign tag = !active ? TAG_IDLE
             : (position == '0) ? TAG_PASS
             : round_start ? TAG_ROUND
             : TAG_CHIP;

  assign chip_first = active & (position == '0) & (pass == '0);
  assign chip_ahead = active & (position == LOOK_AHEAD_CHIP);

  // Read a word at every fourth chip
  assign read_valid = active & (address[1:0] == 2'd0);
  assign read_address = address[CHIP_W-1:2];

  // Follow the chip through the SRAM read
  // The word is in read_word three cycles after its read, so the chip reaches
  // the delay line four cycles after it is issued.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_tag <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_ahead <= '0;
      dl_tag <= TAG_IDLE;
      dl_first <= 1'b0;
      dl_last <= 1'b0;
    end else begin
      stage_tag <= {stage_tag[1:0], tag};
      stage_first <= {stage_first[1:0], chip_first};
      stage_last <= {stage_last[1:0], chip_last};
      stage_ahead <= {stage_ahead[0], chip_ahead};
      dl_tag <= stage_tag[2];
      dl_first <= stage_first[2];
      dl_last <= stage_last[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= {stage_lane[1:0], address[1:0]};
  end

  // Select the chip from its word
  // Idle cycles carry zeros, so nothing unknown enters the delay line.
  always_ff @(posedge clk) begin
    if (stage_tag[2] == TAG_IDLE) begin
      dl_sample <= '0;
    end else begin
      dl_sample <= read_word[stage_lane[2]*SAMPLE_W +: SAMPLE_W];
    end
  end

  // Time the code generators and the window release
  // Pairs load two cycles before their first chip reaches dl_in, and the
  // look-ahead copies the pass pair when it holds the next pass's start.
  assign pass_load = stage_tag[1] == TAG_PASS;
  assign look_ahead = stage_ahead[1];
  assign job_mark = stage_first[2];
  assign window_end = stage_last[2];

endmodule
