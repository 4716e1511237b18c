// Candidate lists

module part_candidates
  import mps_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      result_valid,
  input  logic [BIN_W-2:0]          result_offset,
  input  logic                      result_insert,
  input  logic                      result_closes_list,
  input  logic [3:0][ENERGY_W-1:0]  sums,
  input  logic                      pop,
  output logic [CAND_W-1:0]         pop_entry,
  output logic                      list_complete,
  output logic                      done
);

  logic [ENERGY_W-1:0]                  on_time;
  logic [ENERGY_W-1:0]                  late;
  logic                                 take_on_time;
  logic                                 candidate_valid;
  logic                                 candidate_closes_list;
  logic [CAND_W-1:0]                    candidate;
  logic [LIST_DEPTH-1:0][CAND_W-1:0]    sorted;
  logic                                 sorted_complete;
  logic [LIST_DEPTH-1:0][CAND_W-1:0]    held;
  logic                                 held_full;
  logic [2:0]                           read_index;
  logic                                 popped;
  logic                                 emptied;
  logic                                 move;
  logic                                 sorted_complete_next;
  logic                                 held_full_next;

  // Pick the stronger bin of the lane
  // The lane parity names the bank pair, and the on-time bin wins a tie.
  assign on_time = result_offset[0] ? sums[3] : sums[1];
  assign late = result_offset[0] ? sums[2] : sums[0];
  assign take_on_time = on_time >= late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_closes_list <= 1'b0;
    end else begin
      candidate_valid <= result_valid & result_insert;
      candidate_closes_list <= result_valid & result_closes_list;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= {result_offset, take_on_time, take_on_time ? on_time : late};
  end

  // Sort the running job
  part_list u_list (
    .clk    (clk),
    .rst_n  (rst_n),
    .insert (candidate_valid),
    .entry  (candidate),
    .clear  (move),
    .slots  (sorted)
  );

  // Move a complete list to the holding list once that is free
  // The move also happens at the last pop of the held list, so that a pop in
  // the next cycle already finds the following list.
  assign list_complete = candidate_valid & candidate_closes_list;
  assign popped = pop & held_full;
  assign emptied = popped & (read_index == 3'(LIST_DEPTH - 1));
  assign move = sorted_complete & (~held_full | emptied);

  always_ff @(posedge clk) begin
    if (move) begin
      held <= sorted;
    end
  end

  assign sorted_complete_next = list_complete | (sorted_complete & ~move);
  assign held_full_next = move | (held_full & ~emptied);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_complete <= 1'b0;
      held_full <= 1'b0;
      read_index <= '0;
      done <= 1'b0;
    end else begin
      sorted_complete <= sorted_complete_next;
      held_full <= held_full_next;
      done <= sorted_complete_next | held_full_next;
      if (popped) begin
        read_index <= read_index + 3'd1;
      end
    end
  end

  // Answer a pop from the held list
  // A pop with no held list returns zero and changes nothing.
  assign pop_entry = held_full ? held[read_index] : '0;

endmodule
