// Candidate and profile readout

module part_readout
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            cl_cmd,
  input  logic [CAND_W-1:0]     pop_entry,
  input  logic                  list_complete,
  input  logic [ENERGY_W-1:0]   profile_energy,
  output logic                  pop,
  output logic                  profile_read,
  output logic [BIN_W-1:0]      profile_bin,
  output logic                  cl_valid,
  output logic [CAND_W-1:0]     cl_data
);

  logic [1:0]           command;
  logic                 answer_valid;
  logic                 answer_profile;
  logic [CAND_W-1:0]    answer_entry;
  logic [BIN_W-1:0]     answer_bin;
  logic [CAND_W-1:0]    answer;

  // Register the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= CL_NONE;
    end else begin
      command <= cl_cmd;
    end
  end

  assign pop = command == CL_LIST;
  assign profile_read = command == CL_PROFILE;

  // Step through the bins of the last job
  // The pointer restarts when a list becomes complete, which is after the
  // last bank write of its job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_bin <= '0;
    end else if (list_complete) begin
      profile_bin <= '0;
    end else if (profile_read) begin
      profile_bin <= profile_bin + BIN_W'(1);
    end
  end

  // Hold the answer while the bank reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_profile <= 1'b0;
    end else begin
      answer_valid <= pop | profile_read;
      answer_profile <= profile_read;
    end
  end

  always_ff @(posedge clk) begin
    answer_entry <= pop_entry;
    answer_bin <= profile_bin;
  end

  // Drive the port
  // The data is zero whenever no answer is valid.
  assign answer = answer_profile ? {answer_bin, profile_energy} : answer_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= 1'b0;
      cl_data <= '0;
    end else begin
      cl_valid <= answer_valid;
      cl_data <= answer_valid ? answer : '0;
    end
  end

endmodule
