// Reset registers

module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic port_open,
  output logic port_live
);

  logic first_n;

  // Register the pin twice
  always_ff @(posedge clk) begin
    first_n <= rst_n;
    reset_n <= first_n;
  end

  // Open the ports once both registers are high
  // The ready and valid outputs are gated with the first register as well,
  // so that they fall at the first edge that samples rst_n low, two edges
  // before the logic resets, while the pin itself drives that register only.
  assign port_open = first_n & reset_n;
  assign port_live = first_n;

endmodule
