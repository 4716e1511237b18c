// Ready register of a valid/ready input port

// The hierarchy is kept so that synthesis cannot move the pins, valid and
// the reset behind open, into the logic in front of the multiplexer, where
// they would arrive late.
(* keep_hierarchy *)
module top_ready_port (
  input  logic clk,
  input  logic open,
  input  logic valid,
  input  logic ready_idle,
  input  logic ready_taken,
  output logic ready,
  output logic take
);

  // Choose the next ready by this cycle's transfer
  assign take = valid & ready;

  always_ff @(posedge clk) begin
    ready <= open & (take ? ready_taken : ready_idle);
  end

endmodule
