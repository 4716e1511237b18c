// Correlator partition

module mps_part
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SAMPLE_W-1:0]   dl_in_sample,
  input  logic [TAG_W-1:0]      dl_in_tag,
  output logic [SAMPLE_W-1:0]   dl_out_sample,
  output logic [TAG_W-1:0]      dl_out_tag,
  input  logic [3:0]            cg_code,
  input  logic                  cg_job,
  input  logic [1:0]            cl_cmd,
  output logic                  cl_valid,
  output logic [CAND_W-1:0]     cl_data,
  output logic                  cl_done,
  input  logic                  scan_en,
  // Scan insertion connects the chains to scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Check the lane count
  if (LANES != 24 && LANES != 32 && LANES != 40 && LANES != 48) begin : g_lanes_check
    $error("LANES must be 24, 32, 40 or 48");
  end

  logic                                 reset_n;
  logic [3:0]                           code;
  logic                                 job_start;
  logic [LANES-1:0][SAMPLE_W-1:0]       stage_sample;
  logic [LANES-1:0][TAG_W-1:0]          stage_tag;
  logic [SAMPLE_W-1:0]                  tail_sample;
  logic [TAG_W-1:0]                     tail_tag;
  logic [LANES-1:0][8*ACC_W-1:0]        lane_sums;
  logic                                 sweep_start;
  logic                                 dump_valid;
  logic [BIN_W-2:0]                     dump_offset;
  logic [1:0]                           dump_shift;
  logic                                 dump_first_round;
  logic                                 dump_insert;
  logic                                 dump_closes_list;
  logic [8*ACC_W-1:0]                   dump_sums;
  logic                                 request_valid;
  logic [BIN_W-2:0]                     request_offset;
  logic                                 request_first_round;
  logic                                 request_insert;
  logic                                 request_closes_list;
  logic [ENERGY_W-1:0]                  energy_on_time;
  logic [ENERGY_W-1:0]                  energy_late;
  logic                                 result_valid;
  logic [BIN_W-2:0]                     result_offset;
  logic                                 result_insert;
  logic                                 result_closes_list;
  logic [3:0][ENERGY_W-1:0]             bank_sums;
  logic                                 pop;
  logic [CAND_W-1:0]                    pop_entry;
  logic                                 list_complete;
  logic                                 profile_read;
  logic [BIN_W-1:0]                     profile_bin;
  logic [ENERGY_W-1:0]                  profile_energy;

  // Register reset and code at the boundary
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    code <= cg_code;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= cg_job;
    end
  end

  // Delay line
  part_delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_sample    (dl_in_sample),
    .in_tag       (dl_in_tag),
    .stage_sample (stage_sample),
    .stage_tag    (stage_tag),
    .tail_sample  (tail_sample),
    .tail_tag     (tail_tag)
  );

  assign dl_out_sample = stage_sample[LANES-1];
  assign dl_out_tag = stage_tag[LANES-1];

  // Lanes
  // scan_en reaches the lane clock gates without a register, because a
  // registered copy would keep idle lanes gated in the first shift cycle.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [TAG_W-1:0]     next_tag;
    logic [SAMPLE_W-1:0]  next_sample;

    if (k == LANES - 1) begin : g_tail
      assign next_tag = tail_tag;
      assign next_sample = tail_sample;
    end else begin : g_stage
      assign next_tag = stage_tag[k+1];
      assign next_sample = stage_sample[k+1];
    end

    part_lane u_lane (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .code        (code),
      .tap_tag     (stage_tag[k]),
      .next_tag    (next_tag),
      .next_sample (next_sample),
      .sums        (lane_sums[k])
    );
  end

  // Controller
  part_control u_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .stage0_tag       (stage_tag[0]),
    .stage1_tag       (stage_tag[1]),
    .job_start        (job_start),
    .sweep_start      (sweep_start),
    .dump_valid       (dump_valid),
    .dump_offset      (dump_offset),
    .dump_shift       (dump_shift),
    .dump_first_round (dump_first_round),
    .dump_insert      (dump_insert),
    .dump_closes_list (dump_closes_list)
  );

  // Collector
  part_collector u_collector (
    .clk         (clk),
    .sweep_start (sweep_start),
    .lane_sums   (lane_sums),
    .sums        (dump_sums)
  );

  // Energy unit
  part_energy u_energy (
    .clk                 (clk),
    .rst_n               (reset_n),
    .in_valid            (dump_valid),
    .in_offset           (dump_offset),
    .in_shift            (dump_shift),
    .in_first_round      (dump_first_round),
    .in_insert           (dump_insert),
    .in_closes_list      (dump_closes_list),
    .in_sums             (dump_sums),
    .request_valid       (request_valid),
    .request_offset      (request_offset),
    .request_first_round (request_first_round),
    .request_insert      (request_insert),
    .request_closes_list (request_closes_list),
    .energy_on_time      (energy_on_time),
    .energy_late         (energy_late)
  );

  // Banks
  part_banks u_banks (
    .clk                 (clk),
    .rst_n               (reset_n),
    .request_valid       (request_valid),
    .request_offset      (request_offset),
    .request_first_round (request_first_round),
    .request_insert      (request_insert),
    .request_closes_list (request_closes_list),
    .energy_on_time      (energy_on_time),
    .energy_late         (energy_late),
    .profile_read        (profile_read),
    .profile_bin         (profile_bin),
    .result_valid        (result_valid),
    .result_offset       (result_offset),
    .result_insert       (result_insert),
    .result_closes_list  (result_closes_list),
    .sums                (bank_sums),
    .profile_energy      (profile_energy)
  );

  // Candidate lists
  part_candidates u_candidates (
    .clk                (clk),
    .rst_n              (reset_n),
    .result_valid       (result_valid),
    .result_offset      (result_offset),
    .result_insert      (result_insert),
    .result_closes_list (result_closes_list),
    .sums               (bank_sums),
    .pop                (pop),
    .pop_entry          (pop_entry),
    .list_complete      (list_complete),
    .done               (cl_done)
  );

  // Readout
  part_readout u_readout (
    .clk            (clk),
    .rst_n          (reset_n),
    .cl_cmd         (cl_cmd),
    .pop_entry      (pop_entry),
    .list_complete  (list_complete),
    .profile_energy (profile_energy),
    .pop            (pop),
    .profile_read   (profile_read),
    .profile_bin    (profile_bin),
    .cl_valid       (cl_valid),
    .cl_data        (cl_data)
  );

  // Scan stand-in
  // Scan insertion in the flow connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
