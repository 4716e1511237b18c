// Single-port 256x128 SRAM model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Write and read old data
  // Without ce_in the output is scrambled, so no reader can rely on it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {rd_out[126:0], rd_out[127]} ^ {4{32'h9e37_79b9}};
    end
  end

endmodule
