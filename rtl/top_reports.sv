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
  input  logic                port_live,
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
  logic                           head;
  logic                           head_before;
  logic                           consumed;
  logic                           tail;
  logic [1:0]                     buffer_valid;
  logic [1:0][63:0]               buffer_word;
  logic [1:0]                     buffer_last;
  logic [1:0]                     buffer_free;
  logic [3:0]                     sent_type;
  logic [SLOT_W-1:0]              sent_slot;
  logic                           fill;
  logic                           take_error;
  logic                           pop;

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

  // Drive the port from two buffers
  // rpt_ready reaches the head register only. The port shows the head
  // buffer, and a transfer moves the head to the other one, so a report
  // can leave in every cycle.
  assign rpt_valid = port_live & buffer_valid[head];
  assign rpt_data = buffer_word[head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 1'b0;
    end else begin
      head <= head ^ (rpt_valid & rpt_ready);
    end
  end

  // Find the buffer that left at the last edge
  always_ff @(posedge clk) begin
    head_before <= head;
  end

  assign consumed = head ^ head_before;

  // Refill the buffers in turn, errors first
  // A buffer that left at the last edge counts as free, so the refill
  // keeps pace with one transfer per cycle.
  for (genvar i = 0; i < 2; i++) begin : g_free
    assign buffer_free[i] = ~buffer_valid[i] | (consumed & (head_before == 1'(i)));
  end

  assign fill = buffer_free[tail] & (error_wait | (queue_count != '0));
  assign take_error = fill & error_wait;
  assign pop = fill & ~error_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= '0;
      tail <= 1'b0;
    end else begin
      if (consumed) begin
        buffer_valid[head_before] <= 1'b0;
      end
      if (fill) begin
        buffer_valid[tail] <= 1'b1;
        tail <= ~tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_error) begin
      buffer_word[tail] <= {REPORT_ERROR, error_code_q, error_type_q, 52'd0};
      buffer_last[tail] <= 1'b0;
    end else if (pop) begin
      buffer_word[tail] <= queue_word[queue_read];
      buffer_last[tail] <= queue_last[queue_read];
    end
  end

  // Tell the decoder and the job control what has left
  assign sent_type = head_before ? buffer_word[1][63:60] : buffer_word[0][63:60];
  assign sent_slot = head_before ? buffer_word[1][59:55] : buffer_word[0][59:55];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_sent <= 1'b0;
      job_end_sent <= 1'b0;
      profile_sent <= 1'b0;
    end else begin
      error_sent <= consumed & (sent_type == REPORT_ERROR);
      job_end_sent <= consumed & (sent_type == REPORT_END);
      profile_sent <= consumed & buffer_last[head_before];
    end
  end

  always_ff @(posedge clk) begin
    job_end_slot <= sent_slot;
  end

  // Check the queue
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!push || queue_count != QUEUE_W'(QUEUE_DEPTH) || pop);
      assert (!error_valid || !error_wait);
      assert (!consumed || buffer_valid[head_before]);
    end
  end

endmodule
