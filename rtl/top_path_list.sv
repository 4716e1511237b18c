// Sorted set of eight paths

module top_path_list
  import mps_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  insert,
  input  logic                                  restart,
  input  logic [ENERGY_W-1:0]                   energy,
  input  logic [BIN_W-1:0]                      bin,
  input  logic [1:0]                            partition,
  output logic [PATHS-1:0][ENERGY_W-1:0]        energies,
  output logic [PATHS-1:0][BIN_W-1:0]           bin_numbers,
  output logic [PATHS-1:0][1:0]                 partitions
);

  logic [PATHS-1:0] filled;
  logic [PATHS-1:0] above;

  // Find the paths that stay above the new one
  // A path of equal energy stays above, so a new path goes below it, and
  // restart empties the set for the first path of a job.
  for (genvar i = 0; i < PATHS; i++) begin : g_compare
    assign above[i] = ~restart & filled[i] & (energies[i] >= energy);
  end

  // Insert in order
  always_ff @(posedge clk) begin
    if (insert) begin
      if (!above[0]) begin
        energies[0] <= energy;
        bin_numbers[0] <= bin;
        partitions[0] <= partition;
      end
      for (int i = 1; i < PATHS; i++) begin
        if (!above[i]) begin
          energies[i] <= above[i-1] ? energy : energies[i-1];
          bin_numbers[i] <= above[i-1] ? bin : bin_numbers[i-1];
          partitions[i] <= above[i-1] ? partition : partitions[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      filled <= restart ? PATHS'(1) : {filled[PATHS-2:0], 1'b1};
    end
  end

endmodule
