// Partition controller

module part_control
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TAG_W-1:0]      stage0_tag,
  input  logic [TAG_W-1:0]      stage1_tag,
  input  logic                  job_start,
  output logic                  sweep_start,
  output logic                  dump_valid,
  output logic [BIN_W-2:0]      dump_offset,
  output logic [1:0]            dump_shift,
  output logic                  dump_first_round,
  output logic                  dump_insert,
  output logic                  dump_closes_list
);

  localparam int LANE_W = $clog2(LANES);
  localparam int CHIP_COUNT_W = 10;
  localparam logic [LANE_W-1:0] LAST_LANE = LANE_W'(LANES - 1);
  localparam logic [BIN_W-2:0] PASS_STEP = (BIN_W-1)'(LANES);

  logic                     round_end;
  logic                     pass_start;
  logic                     job_first;
  logic [CHIP_COUNT_W-1:0]  chip_count;
  logic [BIN_W-2:0]         pass_offset;
  logic                     first_round;
  logic [1:0]               round_shift;
  logic [BIN_W-2:0]         round_offset;
  logic                     round_first;
  logic                     round_last_of_pass;
  logic                     round_last_of_job;
  logic                     sweep_active;
  logic [LANE_W-1:0]        sweep_lane;
  logic                     sweep_last;

  // Decode the tag at stage 0
  // Stage 1 holds the tag that stage 0 had one cycle earlier.
  assign round_end = (stage0_tag != TAG_CHIP) & (stage1_tag != TAG_IDLE);
  assign pass_start = stage0_tag == TAG_PASS;
  assign job_first = pass_start & job_start;

  // Count the chips of the round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if ((stage0_tag == TAG_ROUND) | pass_start) begin
      chip_count <= CHIP_COUNT_W'(1);
    end else if (stage0_tag == TAG_CHIP) begin
      chip_count <= chip_count + CHIP_COUNT_W'(1);
    end
  end

  // Follow pass and round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_offset <= '0;
      first_round <= 1'b0;
    end else begin
      if (job_first) begin
        pass_offset <= '0;
      end else if (pass_start) begin
        pass_offset <= pass_offset + PASS_STEP;
      end
      if (pass_start) begin
        first_round <= 1'b1;
      end else if (stage0_tag == TAG_ROUND) begin
        first_round <= 1'b0;
      end
    end
  end

  // Capture the round that ends
  // A round of 64, 128, 256 or 512 chips gives a shift of 0 to 3.
  always_ff @(posedge clk) begin
    if (round_end) begin
      round_shift <= {chip_count[9] | chip_count[8], chip_count[9] | chip_count[7]};
      round_offset <= pass_offset;
      round_first <= first_round;
      round_last_of_pass <= stage0_tag != TAG_ROUND;
      round_last_of_job <= (stage0_tag == TAG_IDLE) | job_first;
    end
  end

  // Sweep the lanes one cycle apart
  assign sweep_last = sweep_lane == LAST_LANE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      sweep_active <= 1'b0;
      sweep_lane <= '0;
    end else begin
      sweep_start <= round_end;
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_lane <= '0;
      end else if (sweep_active) begin
        sweep_active <= ~sweep_last;
        sweep_lane <= sweep_lane + LANE_W'(1);
      end
    end
  end

  // Describe each lane as it leaves the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_insert <= 1'b0;
      dump_closes_list <= 1'b0;
    end else begin
      dump_valid <= sweep_active;
      dump_insert <= sweep_active & round_last_of_pass;
      dump_closes_list <= sweep_active & round_last_of_job & sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    dump_offset <= round_offset + (BIN_W-1)'(sweep_lane);
    dump_shift <= round_shift;
    dump_first_round <= round_first;
  end

endmodule
