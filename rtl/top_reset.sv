// Reset registers

module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic port_open
);

  logic first_n;

  // Register the pin twice
  always_ff @(posedge clk) begin
    first_n <= rst_n;
    reset_n <= first_n;
  end

  // Open the ports only when the pin and both registers are high
  // The pin itself is included so that the ready and valid outputs fall at
  // the first edge that samples rst_n low, two edges before the logic resets.
  assign port_open = rst_n & first_n & reset_n;

endmodule
