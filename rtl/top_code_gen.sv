// Code generator of one partition

module top_code_gen
  import mps_pkg::*;
#(
  parameter int DELAY = 0
)
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     seed_copy,
  input  logic                     seed_load,
  input  logic [LFSR_W-1:0]        seed_x,
  input  logic [LFSR_W-1:0]        seed_y,
  input  logic [23:0]              seed_code_number,
  input  logic [CODE_INDEX_W-1:0]  seed_index,
  input  logic                     pass_load,
  input  logic                     look_ahead,
  input  logic                     job_mark,
  output logic [3:0]               cg_code,
  output logic                     cg_job
);

  logic                       parity;
  logic [LFSR_W-1:0]          pending_x;
  logic [LFSR_W-1:0]          pending_y;
  logic [23:0]                pending_code_number;
  logic [CODE_INDEX_W-1:0]    pending_index;
  logic                       pending_load;
  logic [LFSR_W-1:0]          ahead_x;
  logic [LFSR_W-1:0]          ahead_y;
  logic [23:0]                ahead_code_number;
  logic [CODE_INDEX_W-1:0]    ahead_index;
  logic [1:0]                 pair_load;
  logic [1:0][LFSR_W-1:0]     pair_x;
  logic [1:0][LFSR_W-1:0]     pair_y;
  logic [1:0][23:0]           pair_code_number;
  logic [1:0][CODE_INDEX_W-1:0] pair_index;
  logic [1:0][1:0]            pair_chip;
  logic [3:0]                 code;
  logic                       job;

  // Alternate the pairs by the pass parity
  // Parity 1 is pair A, so the first pass after reset takes A.
  assign pair_load[0] = pass_load & ~parity;
  assign pair_load[1] = pass_load & parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity <= 1'b0;
    end else if (pass_load) begin
      parity <= ~parity;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pair
    top_lfsr_pair u_pair (
      .clk              (clk),
      .load             (pair_load[i]),
      .load_x           (ahead_x),
      .load_y           (ahead_y),
      .load_code_number (ahead_code_number),
      .load_index       (ahead_index),
      .x                (pair_x[i]),
      .y                (pair_y[i]),
      .code_number      (pair_code_number[i]),
      .index            (pair_index[i]),
      .chip             (pair_chip[i])
    );
  end

  // Keep the seed of the pending job
  // The decoder's staged seeds are copied one cycle after each check, and
  // the start is registered here as well, because the decoder and the job
  // control are far away. A job starts one cycle after its check at the
  // earliest, so the copy is in place when the registered start uses it.
  always_ff @(posedge clk) begin
    if (seed_copy) begin
      pending_x <= seed_x;
      pending_y <= seed_y;
      pending_code_number <= seed_code_number;
      pending_index <= seed_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_load <= 1'b0;
    end else begin
      pending_load <= seed_load;
    end
  end

  // Hold the start of the next pass
  // A job's seed replaces it one cycle after the job starts, two cycles
  // before its first pass loads. Otherwise the pass pair is copied once it
  // is LANES chips into its pass.
  always_ff @(posedge clk) begin
    if (pending_load) begin
      ahead_x <= pending_x;
      ahead_y <= pending_y;
      ahead_code_number <= pending_code_number;
      ahead_index <= pending_index;
    end else if (look_ahead) begin
      ahead_x <= pair_x[~parity];
      ahead_y <= pair_y[~parity];
      ahead_code_number <= pair_code_number[~parity];
      ahead_index <= pair_index[~parity];
    end
  end

  // Register the chips of both pairs
  always_ff @(posedge clk) begin
    code <= {pair_chip[1], pair_chip[0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job <= 1'b0;
    end else begin
      job <= job_mark;
    end
  end

  // Delay the stream to the partition's place in the chain
  if (DELAY == 0) begin : g_direct
    assign cg_code = code;
    assign cg_job = job;
  end else begin : g_delay
    logic [DELAY-1:0][3:0] code_line;
    logic [DELAY-1:0]      job_line;

    always_ff @(posedge clk) begin
      code_line <= {code_line[DELAY-2:0], code};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        job_line <= '0;
      end else begin
        job_line <= {job_line[DELAY-2:0], job};
      end
    end

    assign cg_code = code_line[DELAY-1];
    assign cg_job = job_line[DELAY-1];
  end

endmodule
