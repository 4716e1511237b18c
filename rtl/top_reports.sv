// Report queue and output port

module top_reports
  import mps_pkg::*;
#(
  localparam int QUEUE_DEPTH = 4,
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH + 1),
  localparam int POINTER_W = $clog2(QUEUE_DEPTH)
)
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                check_enable,
  input  logic                port_open,
  input  logic                push,
  input  logic [63:0]         push_word,
  input  logic                push_last,
  output logic [QUEUE_W-1:0]  queue_count,
  input  logic                error_valid,
  input  logic [3:0]          error_code,
  input  logic [3:0]          error_type,
  output logic                rpt_valid,
  output logic [63:0]         rpt_data,
  input  logic                rpt_ready,
  output logic                error_sent,
  output logic                job_end_sent,
  output logic [SLOT_W-1:0]   job_end_slot,
  output logic                profile_sent
);

  logic [QUEUE_DEPTH-1:0][63:0]   queue_word;
  logic [QUEUE_DEPTH-1:0]         queue_last;
  logic [POINTER_W-1:0]           queue_write;
  logic [POINTER_W-1:0]           queue_read;
  logic                           error_wait;
  logic [3:0]                     error_code_q;
  logic [3:0]                     error_type_q;
  logic                           load;
  logic                           take_error;
  logic                           pop;
  logic                           sent;
  logic                           rpt_last;

  // Queue the words of the job reports
  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[queue_write] <= push_word;
      queue_last[queue_write] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_W'(push) - QUEUE_W'(pop);
    end
  end

  // Hold one error report
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_wait <= 1'b0;
    end else if (error_valid) begin
      error_wait <= 1'b1;
    end else if (take_error) begin
      error_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_code_q <= error_code;
      error_type_q <= error_type;
    end
  end

  // Load the port register when it is empty or taken, errors first
  assign load = ~rpt_valid | rpt_ready;
  assign take_error = load & error_wait;
  assign pop = load & ~error_wait & (queue_count != '0);

  always_ff @(posedge clk) begin
    rpt_valid <= port_open & (~load | error_wait | (queue_count != '0));
  end

  always_ff @(posedge clk) begin
    if (take_error) begin
      rpt_data <= {REPORT_ERROR, error_code_q, error_type_q, 52'd0};
      rpt_last <= 1'b0;
    end else if (pop) begin
      rpt_data <= queue_word[queue_read];
      rpt_last <= queue_last[queue_read];
    end
  end

  // Tell the decoder and the job control what has left
  assign sent = rpt_valid & rpt_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_sent <= 1'b0;
      job_end_sent <= 1'b0;
      profile_sent <= 1'b0;
    end else begin
      error_sent <= sent & (rpt_data[63:60] == REPORT_ERROR);
      job_end_sent <= sent & (rpt_data[63:60] == REPORT_END);
      profile_sent <= sent & rpt_last;
    end
  end

  always_ff @(posedge clk) begin
    job_end_slot <= rpt_data[59:55];
  end

  // Check the queue
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!push || queue_count != QUEUE_W'(QUEUE_DEPTH) || pop);
      assert (!error_valid || !error_wait);
    end
  end

endmodule
