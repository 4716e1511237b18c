// Scrambling-code LFSR pair

module top_lfsr_pair
  import mps_pkg::*;
(
  input  logic                     clk,
  input  logic                     load,
  input  logic [LFSR_W-1:0]        load_x,
  input  logic [LFSR_W-1:0]        load_y,
  input  logic [23:0]              load_code_number,
  input  logic [CODE_INDEX_W-1:0]  load_index,
  output logic [LFSR_W-1:0]        x,
  output logic [LFSR_W-1:0]        y,
  output logic [23:0]              code_number,
  output logic [CODE_INDEX_W-1:0]  index,
  output logic [1:0]               chip
);

  localparam logic [CODE_INDEX_W-1:0] LAST_INDEX = CODE_INDEX_W'(FRAME_CHIPS - 1);

  logic c1;
  logic c2;
  logic c2_even;

  // Step once a cycle and restart the frame after its last index
  always_ff @(posedge clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      code_number <= load_code_number;
      index <= load_index;
    end else if (index == LAST_INDEX) begin
      x <= {1'b1, code_number};
      y <= '1;
      index <= '0;
    end else begin
      x <= {x[3] ^ x[0], x[LFSR_W-1:1]};
      y <= {y[3] ^ y[2] ^ y[1] ^ y[0], y[LFSR_W-1:1]};
      index <= index + 1'b1;
    end
  end

  // Form the chip
  // The imaginary part at an odd index uses c2 of the even index before it.
  assign c1 = x[0] ^ y[0];
  assign c2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];

  always_ff @(posedge clk) begin
    c2_even <= c2;
  end

  assign chip = {c1 ^ (index[0] ? ~c2_even : c2), c1};

endmodule
