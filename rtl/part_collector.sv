// Lane collector

module part_collector
  import mps_pkg::*;
(
  input  logic                              clk,
  input  logic                              sweep_start,
  input  logic [LANES-1:0][8*ACC_W-1:0]     lane_sums,
  output logic [8*ACC_W-1:0]                sums
);

  localparam int GROUPS = LANES / 8;

  logic [LANES-1:0]                 token;
  logic [GROUPS-1:0][8*ACC_W-1:0]   group_sums;
  logic [8*ACC_W-1:0]               chosen;

  // Pass a one-hot token along the lanes
  // Lane k holds its finished sums in the cycle in which token[k] is set.
  assign token[0] = sweep_start;

  always_ff @(posedge clk) begin
    token[LANES-1:1] <= token[LANES-2:0];
  end

  // Select one lane of each group of eight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [8*ACC_W-1:0] picked;

    always_comb begin
      picked = '0;
      for (int i = 0; i < 8; i++) begin
        picked = picked | (lane_sums[8*g+i] & {8*ACC_W{token[8*g+i]}});
      end
    end

    always_ff @(posedge clk) begin
      group_sums[g] <= picked;
    end
  end

  // Merge the groups
  // A group without the token holds zeros, so an OR selects the one with it.
  always_comb begin
    chosen = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen = chosen | group_sums[g];
    end
  end

  always_ff @(posedge clk) begin
    sums <= chosen;
  end

endmodule
