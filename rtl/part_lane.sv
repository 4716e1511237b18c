// Correlator lane

module part_lane
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            code,
  input  logic [TAG_W-1:0]      tap_tag,
  input  logic [TAG_W-1:0]      next_tag,
  input  logic [SAMPLE_W-1:0]   next_sample,
  output logic [8*ACC_W-1:0]    sums
);

  logic lane_enable;
  logic lane_clk;
  logic pass_start;
  logic pass_parity;
  logic parity_now;
  logic code_real;
  logic code_imag;
  logic round_start;

  // Gate the lane clock
  // The gate stays open during reset so that the parity flop is cleared.
  assign lane_enable = (tap_tag != TAG_IDLE) | (next_tag != TAG_IDLE) | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Count pass starts at the tap
  assign pass_start = tap_tag == TAG_PASS;
  assign parity_now = pass_parity ^ pass_start;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pass_parity <= 1'b0;
    end else begin
      pass_parity <= parity_now;
    end
  end

  // Select the code pair of the pass at the tap
  // An odd count of pass starts selects pair A, so the first pass after reset
  // runs on pair A. The selected chip is registered here to break the code
  // broadcast, and the despread below therefore works one stage further down.
  always_ff @(posedge lane_clk) begin
    if (parity_now) begin
      code_real <= code[0];
      code_imag <= code[1];
    end else begin
      code_real <= code[2];
      code_imag <= code[3];
    end
  end

  // Despread and integrate
  assign round_start = (next_tag == TAG_ROUND) | (next_tag == TAG_PASS);

  for (genvar v = 0; v < 4; v++) begin : g_value
    logic signed [5:0] in_i;
    logic signed [5:0] in_q;
    logic signed [5:0] real_i;
    logic signed [5:0] real_q;
    logic signed [5:0] imag_i;
    logic signed [5:0] imag_q;
    logic signed [5:0] term_i;
    logic signed [5:0] term_q;
    logic signed [ACC_W-1:0] acc_i;
    logic signed [ACC_W-1:0] acc_q;
    logic signed [ACC_W-1:0] base_i;
    logic signed [ACC_W-1:0] base_q;

    assign in_i = {{2{next_sample[8*v+3]}}, next_sample[8*v +: 4]};
    assign in_q = {{2{next_sample[8*v+7]}}, next_sample[8*v+4 +: 4]};

    // Multiply by the conjugate chip
    assign real_i = code_real ? -in_i : in_i;
    assign real_q = code_real ? -in_q : in_q;
    assign imag_i = code_imag ? in_i : -in_i;
    assign imag_q = code_imag ? -in_q : in_q;
    assign term_i = real_i + imag_q;
    assign term_q = real_q + imag_i;

    // Restart the sums at a round start
    assign base_i = round_start ? '0 : acc_i;
    assign base_q = round_start ? '0 : acc_q;

    always_ff @(posedge lane_clk) begin
      acc_i <= base_i + {{(ACC_W-6){term_i[5]}}, term_i};
      acc_q <= base_q + {{(ACC_W-6){term_q[5]}}, term_q};
    end

    assign sums[ACC_W*(2*v) +: ACC_W] = acc_i;
    assign sums[ACC_W*(2*v+1) +: ACC_W] = acc_q;
  end

endmodule
