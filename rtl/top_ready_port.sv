// Ready register of a valid/ready input port

// The hierarchy is kept so that synthesis cannot move valid into the logic
// in front of the multiplexer, where it would arrive late.
(* keep_hierarchy *)
module top_ready_port (
  input  logic clk,
  input  logic open,
  input  logic live,
  input  logic valid,
  input  logic ready_idle,
  input  logic ready_taken,
  output logic ready,
  output logic take
);

  logic registered_ready;

  // Choose the next ready by this cycle's transfer
  assign ready = registered_ready & live;
  assign take = valid & ready;

  always_ff @(posedge clk) begin
    registered_ready <= open & (take ? ready_taken : ready_idle);
  end

endmodule
