// Sample input, packer and window protection

module top_sample_input
  import mps_pkg::*;
#(
  localparam int WORD_W = 4 * SAMPLE_W,
  localparam int ADDRESS_W = $clog2(BUFFER_CHIPS / 4),
  localparam int COUNT_WORD_W = COUNT_W - 2,
  localparam int WINDOW_WORD_W = ADDRESS_W + 1
)
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      check_enable,
  input  logic                      port_open,
  input  logic                      port_live,
  input  logic                      smp_valid,
  input  logic [SAMPLE_W-1:0]       smp_data,
  output logic                      smp_ready,
  output logic [COUNT_WORD_W-1:0]   fill_word,
  output logic                      fill_step,
  output logic                      filled,
  output logic                      write_valid,
  output logic [ADDRESS_W-1:0]      write_address,
  output logic [WORD_W-1:0]         write_word,
  input  logic                      hold,
  input  logic                      window_start,
  input  logic [WINDOW_WORD_W-1:0]  window_distance,
  input  logic                      window_edge,
  input  logic                      window_end,
  output logic                      window_free,
  output logic                      window_free_next
);

  localparam int COUNT_HALF = COUNT_W / 2;
  localparam logic [COUNT_HALF-1:0] LOW_BEFORE_FULL = {{(COUNT_HALF-1){1'b1}}, 1'b0};
  localparam logic [WINDOW_WORD_W-1:0] BUFFER_WORDS = WINDOW_WORD_W'(BUFFER_CHIPS / 4);
  localparam logic [WINDOW_WORD_W-1:0] BUFFER_WORDS_LESS = BUFFER_WORDS - 1'b1;

  logic                                 take;
  logic                                 chip_valid;
  logic [SAMPLE_W-1:0]                  chip;
  logic [COUNT_W-1:0]                   count;
  logic                                 count_low_full;
  logic                                 filled_before;
  logic                                 step_taken;
  logic [2:0][SAMPLE_W-1:0]             packed_chips;
  logic [1:0]                           window_valid;
  logic [1:0][WINDOW_WORD_W-1:0]        window_distance_q;
  logic                                 window_oldest;
  logic                                 window_slot;
  logic [1:0]                           window_block;
  logic [1:0]                           window_block_step;
  logic                                 ready;
  logic                                 ready_idle;
  logic                                 ready_taken;

  // Register the port
  // The chip register follows smp_ready rather than the transfer, so that
  // smp_valid reaches only chip_valid and the ready register. A chip is
  // used only in the cycle after its transfer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_ready) begin
      chip <= smp_data;
    end
  end

  // Count the chips one cycle behind the port
  // The count leaves out the chip in the port register, which is chip
  // number count, so the pin never reaches the adder. The upper half steps
  // on a registered flag of a full lower half, which keeps the carry short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      count_low_full <= 1'b0;
      filled_before <= 1'b0;
    end else begin
      if (chip_valid) begin
        count[COUNT_HALF-1:0] <= count[COUNT_HALF-1:0] + 1'b1;
        count_low_full <= count[COUNT_HALF-1:0] == LOW_BEFORE_FULL;
        if (count_low_full) begin
          count[COUNT_W-1:COUNT_HALF] <= count[COUNT_W-1:COUNT_HALF] + 1'b1;
        end
      end
      filled_before <= filled;
    end
  end

  // Give the word being filled as the count's word plus fill_step
  assign fill_word = count[COUNT_W-1:2];
  assign fill_step = chip_valid & (count[1:0] == 2'd3);
  assign filled = filled_before | count[ADDRESS_W+2];

  // Pack four chips into a buffer word
  for (genvar i = 0; i < 3; i++) begin : g_pack
    always_ff @(posedge clk) begin
      if (chip_valid && count[1:0] == 2'(i)) begin
        packed_chips[i] <= chip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_step) begin
      write_word <= {chip, packed_chips[2], packed_chips[1], packed_chips[0]};
      write_address <= count[ADDRESS_W+1:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_step;
    end
  end

  // Keep the running and the pending window
  // A slot is released at the job's last chip, and the oldest slot is always
  // the first to go.
  assign window_free = ~&window_valid;
  assign window_free_next = window_free | window_end;
  assign window_slot = window_valid[window_oldest] ? ~window_oldest : window_oldest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= '0;
      window_oldest <= 1'b0;
    end else begin
      if (window_end) begin
        window_valid[window_oldest] <= 1'b0;
        window_oldest <= ~window_oldest;
      end
      if (window_start) begin
        window_valid[window_slot] <= 1'b1;
      end
    end
  end

  // Keep free slots loaded with the window being checked
  // The start of a window then only sets its valid bit. Each slot keeps the
  // distance from the window start to the count's word and steps it with
  // the count. A window passes its check at most one buffer behind the word
  // being filled and stops the samples once it is exactly one buffer behind,
  // so a valid slot never holds more than 1,024 words and 11 bits suffice.
  for (genvar i = 0; i < 2; i++) begin : g_load
    logic [WINDOW_WORD_W-1:0] distance_held;

    assign distance_held = window_valid[i] ? window_distance_q[i] : window_distance;

    always_ff @(posedge clk) begin
      if (fill_step) begin
        window_distance_q[i] <= distance_held + 1'b1;
      end else begin
        window_distance_q[i] <= distance_held;
      end
    end
  end

  // Test the next word against each window, for both possible words
  // The next word would overwrite a window when it lies one buffer ahead of
  // the window start. The distance never passes that point, so the window
  // length takes no part.
  for (genvar i = 0; i < 2; i++) begin : g_window
    assign window_block[i] = window_valid[i] & (window_distance_q[i] >= BUFFER_WORDS);
    assign window_block_step[i] = window_valid[i] & (window_distance_q[i] >= BUFFER_WORDS_LESS);
  end

  // Register ready for the word that the next cycle fills
  // That word is one past the count's word when the chip in the port
  // register, this cycle's transfer, or both, complete a word. Only the
  // choice between the two results waits for the pin.
  assign step_taken = chip_valid ? (count[1:0] == 2'd2) : (count[1:0] == 2'd3);
  assign ready = ~hold & ~window_edge;
  assign ready_idle = ready & ~(fill_step ? |window_block_step : |window_block);
  assign ready_taken = ready & ~((fill_step | step_taken) ? |window_block_step : |window_block);

  top_ready_port u_ready (
    .clk         (clk),
    .open        (port_open),
    .live        (port_live),
    .valid       (smp_valid),
    .ready_idle  (ready_idle),
    .ready_taken (ready_taken),
    .ready       (smp_ready),
    .take        (take)
  );

  // Check the slot bookkeeping
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!window_end || |window_valid);
      assert (!window_start || window_free);
      assert (count_low_full == &count[COUNT_HALF-1:0]);
      assert (!window_valid[0] || window_distance_q[0] <= BUFFER_WORDS);
      assert (!window_valid[1] || window_distance_q[1] <= BUFFER_WORDS);
    end
  end

endmodule
