// Sorted candidate list

module part_list
  import mps_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  insert,
  input  logic [CAND_W-1:0]                     entry,
  input  logic                                  clear,
  output logic [LIST_DEPTH-1:0][CAND_W-1:0]     slots
);

  logic [LIST_DEPTH-1:0]  filled;
  logic [LIST_DEPTH-1:0]  above;

  // Find the entries that stay above the new one
  // An entry of equal energy stays above, so a new entry goes below it.
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_compare
    assign above[i] = filled[i] & (slots[i][ENERGY_W-1:0] >= entry[ENERGY_W-1:0]);
  end

  // Insert in order
  always_ff @(posedge clk) begin
    if (insert) begin
      if (!above[0]) begin
        slots[0] <= entry;
      end
      for (int i = 1; i < LIST_DEPTH; i++) begin
        if (!above[i]) begin
          slots[i] <= above[i-1] ? entry : slots[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (clear) begin
      filled <= '0;
    end else if (insert) begin
      filled <= {filled[LIST_DEPTH-2:0], 1'b1};
    end
  end

endmodule
