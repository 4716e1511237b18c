// Candidate reader of one partition

module top_candidate_reader
  import mps_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                check_enable,
  input  logic                cl_done,
  input  logic                cl_valid,
  input  logic [CAND_W-1:0]   cl_data,
  output logic [1:0]          cl_cmd,
  input  logic                profile_read,
  output logic                profile_valid,
  output logic                entry_valid,
  output logic                entry_first,
  output logic                entry_last,
  output logic [1:0]          entry_set,
  output logic [CAND_W-1:0]   entry_data,
  input  logic                job_mark
);

  logic               done;
  logic               answer_valid;
  logic               reading;
  logic [3:0]         pops;
  logic               pop;
  logic [2:0]         answers;
  logic [1:0]         set;
  logic [CL_LATENCY:0] answer_list;
  logic [6:0]         reuse_timer;
  logic [7:0]         jobs_due;
  logic [7:0]         lists_read;

  // Register the partition's outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      done <= cl_done;
      answer_valid <= cl_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= cl_data;
  end

  // Pop a complete list
  // The partition has updated cl_done by the time the eighth answer is
  // registered here, so the next list is looked for only after it.
  assign pop = reading & ~pops[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      pops <= '0;
    end else if (!reading) begin
      reading <= done;
      pops <= '0;
    end else begin
      if (pop) begin
        pops <= pops + 1'b1;
      end
      if (entry_valid && entry_last) begin
        reading <= 1'b0;
      end
    end
  end

  // Mark each command, to sort its answer from profile answers
  // The partition answers CL_LATENCY cycles after the command, and the
  // answer register here adds one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cl_cmd <= CL_NONE;
      answer_list <= '0;
    end else begin
      cl_cmd <= pop ? CL_LIST : (profile_read ? CL_PROFILE : CL_NONE);
      answer_list <= {answer_list[CL_LATENCY-1:0], cl_cmd == CL_LIST};
    end
  end

  // Hand each answer to the path set of its job
  // Jobs finish in order, so the lists of one partition go to the sets in
  // turn.
  assign entry_valid = answer_valid & answer_list[CL_LATENCY];
  assign entry_first = answers == 3'd0;
  assign entry_last = answers == 3'd7;
  assign entry_set = set;
  assign profile_valid = answer_valid & ~answer_list[CL_LATENCY];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answers <= '0;
      set <= '0;
    end else if (entry_valid) begin
      answers <= answers + 1'b1;
      if (entry_last) begin
        set <= (set == 2'(PATH_SETS - 1)) ? 2'd0 : set + 1'b1;
      end
    end
  end

  // Check that a list is read before the job after next can insert into it
  // No insertion of a job can come earlier than 64 cycles after its first
  // chip reaches the partition.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reuse_timer <= '0;
      jobs_due <= '0;
      lists_read <= '0;
    end else begin
      if (job_mark) begin
        reuse_timer <= 7'd64;
      end else if (reuse_timer != '0) begin
        reuse_timer <= reuse_timer - 1'b1;
      end
      if (reuse_timer == 7'd1) begin
        jobs_due <= jobs_due + 1'b1;
      end
      if (entry_valid && entry_last) begin
        lists_read <= lists_read + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (check_enable && reuse_timer == 7'd1) begin
      assert (8'(jobs_due - lists_read) <= 8'd1)
        else $error("candidate list still unread when the job after next can insert into it");
    end
  end

  // Check that profile reads never meet a list
  // A profile is read after its job's lists, and the next job waits for it.
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(pop && profile_read))
        else $error("profile read while a candidate list is being popped");
    end
  end

endmodule
