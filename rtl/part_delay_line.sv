// Partition delay line

module part_delay_line
  import mps_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SAMPLE_W-1:0]               in_sample,
  input  logic [TAG_W-1:0]                  in_tag,
  output logic [LANES-1:0][SAMPLE_W-1:0]    stage_sample,
  output logic [LANES-1:0][TAG_W-1:0]       stage_tag,
  output logic [SAMPLE_W-1:0]               tail_sample,
  output logic [TAG_W-1:0]                  tail_tag
);

  // Take the chip at the port
  always_ff @(posedge clk) begin
    stage_sample[0] <= in_sample;
    if (!rst_n) begin
      stage_tag[0] <= TAG_IDLE;
    end else begin
      stage_tag[0] <= in_tag;
    end
  end

  // Shift along the lanes
  for (genvar k = 1; k < LANES; k++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_sample[k] <= stage_sample[k-1];
      if (!rst_n) begin
        stage_tag[k] <= TAG_IDLE;
      end else begin
        stage_tag[k] <= stage_tag[k-1];
      end
    end
  end

  // Copy the last stage for the last lane
  // The lanes despread one stage below their tap, so the last lane needs this
  // register in place of the next partition's first stage.
  always_ff @(posedge clk) begin
    tail_sample <= stage_sample[LANES-1];
    if (!rst_n) begin
      tail_tag <= TAG_IDLE;
    end else begin
      tail_tag <= stage_tag[LANES-1];
    end
  end

endmodule
