// Job start, slots and job records

module top_job_control
  import mps_pkg::*;
#(
  localparam int JOBS = JOB_RECORDS,
  localparam int JOB_W = $clog2(JOBS)
)
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_enable,
  input  logic                          pending_valid,
  input  logic [SLOT_W-1:0]             pending_slot,
  input  logic                          pending_profile,
  input  logic [ENERGY_W-1:0]           pending_threshold,
  input  logic [7:0]                    pending_separation,
  input  logic [3:0]                    pending_fingers,
  input  logic [PASSES_W-1:0]           pending_passes,
  input  logic [PARTS-1:0][15:0]        pending_base,
  input  logic                          replay_free,
  output logic                          take,
  input  logic                          dl_first,
  input  logic                          dl_last,
  input  logic                          job_end_sent,
  input  logic [SLOT_W-1:0]             job_end_slot,
  input  logic                          profile_sent,
  input  logic [JOB_W-1:0]              record_index,
  input  logic                          record_done,
  output logic [SLOT_W-1:0]             record_slot,
  output logic [PARTS-1:0][15:0]        record_base,
  output logic [RECORD_W-1:0]           record_params
);

  logic [SLOTS-1:0]                     slot_busy;
  logic                                 profile_wait;
  logic [STAMP_W-1:0]                   cycle_count;
  logic                                 record_write;
  logic [JOB_W-1:0]                     take_index;
  logic [JOB_W-1:0]                     replay_index;
  logic [JOBS-1:0][SLOT_W-1:0]          job_slot;
  logic [JOBS-1:0][PARTS-1:0][15:0]     job_base;
  logic [JOBS-1:0][RECORD_W-1:0]        job_params;
  logic [JOBS-1:0]                      job_live;

  // Start the pending job when its slot is free and no profile is due
  assign take = pending_valid & replay_free & ~profile_wait & ~slot_busy[pending_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_busy <= '0;
      profile_wait <= 1'b0;
    end else begin
      if (job_end_sent) begin
        slot_busy[job_end_slot] <= 1'b0;
      end
      if (take) begin
        slot_busy[pending_slot] <= 1'b1;
      end
      if (take) begin
        profile_wait <= pending_profile;
      end else if (profile_sent) begin
        profile_wait <= 1'b0;
      end
    end
  end

  // Count cycles for the stamps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // Step the record pointers in job order
  // Records are written one cycle after the start, from a registered copy
  // of it, so that take does not reach the wide record enables. The pending
  // fields change at the earliest one cycle after a start.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_index <= '0;
      replay_index <= '0;
    end else begin
      if (record_write) begin
        take_index <= (take_index == JOB_W'(JOBS - 1)) ? '0 : take_index + 1'b1;
      end
      if (dl_last) begin
        replay_index <= (replay_index == JOB_W'(JOBS - 1)) ? '0 : replay_index + 1'b1;
      end
    end
  end

  // Write the record at the start and stamp it at dl_in of u_part0
  for (genvar i = 0; i < JOBS; i++) begin : g_record
    always_ff @(posedge clk) begin
      if (record_write && take_index == JOB_W'(i)) begin
        job_slot[i] <= pending_slot;
        job_base[i] <= pending_base;
        job_params[i][RECORD_THRESHOLD +: ENERGY_W] <= pending_threshold;
        job_params[i][RECORD_SEPARATION +: 8] <= pending_separation;
        job_params[i][RECORD_FINGERS +: 4] <= pending_fingers;
        job_params[i][RECORD_PASSES +: PASSES_W] <= pending_passes;
        job_params[i][RECORD_PROFILE] <= pending_profile;
      end
      if (dl_first && replay_index == JOB_W'(i)) begin
        job_params[i][RECORD_FIRST +: STAMP_W] <= cycle_count;
      end
      if (dl_last && replay_index == JOB_W'(i)) begin
        job_params[i][RECORD_LAST +: STAMP_W] <= cycle_count;
      end
    end
  end

  assign record_slot = job_slot[record_index];
  assign record_base = job_base[record_index];
  assign record_params = job_params[record_index];

  // Check that a record is written out before its entry is reused
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_live <= '0;
    end else begin
      for (int i = 0; i < JOBS; i++) begin
        if (record_write && take_index == JOB_W'(i)) begin
          job_live[i] <= 1'b1;
        end else if (record_done && record_index == JOB_W'(i)) begin
          job_live[i] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (check_enable && record_write) begin
      assert (!job_live[take_index]);
    end
  end

endmodule
