// Energy unit

module part_energy
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [BIN_W-2:0]      in_offset,
  input  logic [1:0]            in_shift,
  input  logic                  in_first_round,
  input  logic                  in_insert,
  input  logic                  in_closes_list,
  input  logic [8*ACC_W-1:0]    in_sums,
  output logic                  request_valid,
  output logic [BIN_W-2:0]      request_offset,
  output logic                  request_first_round,
  output logic                  request_insert,
  output logic                  request_closes_list,
  output logic [ENERGY_W-1:0]   energy_on_time,
  output logic [ENERGY_W-1:0]   energy_late
);

  localparam int MAG_W = 11;

  typedef logic [ENERGY_W-1:0] word_t;

  logic [7:0][MAG_W-1:0]     magnitude;
  word_t                     square_sum [8];
  word_t                     square_carry [8];
  word_t                     phase_sum [2];
  word_t                     phase_carry [2];
  logic                      mag_valid;
  logic [BIN_W-2:0]          mag_offset;
  logic                      mag_first_round;
  logic                      mag_insert;
  logic                      mag_closes_list;
  logic                      square_valid;
  logic [BIN_W-2:0]          square_offset;
  logic                      square_first_round;
  logic                      square_insert;
  logic                      square_closes_list;

  // Add three words into a sum word and a carry word
  // All words are taken modulo 2^24, which is exact because no energy
  // reaches 2^24.
  function automatic word_t csa_sum(word_t a, word_t b, word_t c);
    return a ^ b ^ c;
  endfunction

  function automatic word_t csa_carry(word_t a, word_t b, word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Scale by the round length and take the magnitude
  // A round of N chips sums to at most 16 x N, so every shifted value lies
  // within -1024 .. 1024 and its magnitude fits in 11 bits.
  for (genvar n = 0; n < 8; n++) begin : g_scale
    logic signed [ACC_W-1:0] value;
    logic signed [ACC_W-1:0] scaled;

    assign value = in_sums[ACC_W*n +: ACC_W];
    assign scaled = value >>> in_shift;

    always_ff @(posedge clk) begin
      magnitude[n] <= MAG_W'(scaled[ACC_W-1] ? -scaled : scaled);
    end
  end

  // Square each magnitude in carry-save form
  // Row i holds the diagonal bit and the cross products with the higher bits,
  // which a plain multiplier would form twice. Eleven rows reduce to two in
  // five levels of carry-save adders.
  for (genvar n = 0; n < 8; n++) begin : g_square
    word_t row [MAG_W];
    word_t level1 [8];
    word_t level2 [6];
    word_t level3 [4];
    word_t level4 [3];

    for (genvar i = 0; i < MAG_W; i++) begin : g_row
      assign row[i] = magnitude[n][i] ? ENERGY_W'({magnitude[n] >> (i + 1), 2'b01} << (2 * i)) : '0;
    end

    for (genvar j = 0; j < 3; j++) begin : g_level1
      assign level1[2*j] = csa_sum(row[3*j], row[3*j+1], row[3*j+2]);
      assign level1[2*j+1] = csa_carry(row[3*j], row[3*j+1], row[3*j+2]);
    end
    assign level1[6] = row[9];
    assign level1[7] = row[10];

    for (genvar j = 0; j < 2; j++) begin : g_level2
      assign level2[2*j] = csa_sum(level1[3*j], level1[3*j+1], level1[3*j+2]);
      assign level2[2*j+1] = csa_carry(level1[3*j], level1[3*j+1], level1[3*j+2]);
    end
    assign level2[4] = level1[6];
    assign level2[5] = level1[7];

    for (genvar j = 0; j < 2; j++) begin : g_level3
      assign level3[2*j] = csa_sum(level2[3*j], level2[3*j+1], level2[3*j+2]);
      assign level3[2*j+1] = csa_carry(level2[3*j], level2[3*j+1], level2[3*j+2]);
    end

    assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    always_ff @(posedge clk) begin
      square_sum[n] <= csa_sum(level4[0], level4[1], level4[2]);
      square_carry[n] <= csa_carry(level4[0], level4[1], level4[2]);
    end
  end

  // Add the four squares of each sample phase in carry-save form
  // Values 0 and 1 are antenna 0 on-time I and Q, 2 and 3 its late sample,
  // 4 to 7 the same for antenna 1, so phase 1 (on-time) takes values 0, 1, 4
  // and 5.
  for (genvar h = 0; h < 2; h++) begin : g_phase
    localparam int FIRST = h == 1 ? 0 : 2;
    word_t term [8];
    word_t level1 [6];
    word_t level2 [4];
    word_t level3 [3];

    for (genvar j = 0; j < 2; j++) begin : g_term
      assign term[4*j] = square_sum[FIRST + 4*j];
      assign term[4*j+1] = square_carry[FIRST + 4*j];
      assign term[4*j+2] = square_sum[FIRST + 4*j + 1];
      assign term[4*j+3] = square_carry[FIRST + 4*j + 1];
    end

    for (genvar j = 0; j < 2; j++) begin : g_level1
      assign level1[2*j] = csa_sum(term[3*j], term[3*j+1], term[3*j+2]);
      assign level1[2*j+1] = csa_carry(term[3*j], term[3*j+1], term[3*j+2]);
    end
    assign level1[4] = term[6];
    assign level1[5] = term[7];

    for (genvar j = 0; j < 2; j++) begin : g_level2
      assign level2[2*j] = csa_sum(level1[3*j], level1[3*j+1], level1[3*j+2]);
      assign level2[2*j+1] = csa_carry(level1[3*j], level1[3*j+1], level1[3*j+2]);
    end

    assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];

    always_ff @(posedge clk) begin
      phase_sum[h] <= csa_sum(level3[0], level3[1], level3[2]);
      phase_carry[h] <= csa_carry(level3[0], level3[1], level3[2]);
    end
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    energy_on_time <= phase_sum[1] + phase_carry[1];
    energy_late <= phase_sum[0] + phase_carry[0];
  end

  // Carry the lane description along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_insert <= 1'b0;
      mag_closes_list <= 1'b0;
      square_valid <= 1'b0;
      square_insert <= 1'b0;
      square_closes_list <= 1'b0;
      request_valid <= 1'b0;
      request_insert <= 1'b0;
      request_closes_list <= 1'b0;
    end else begin
      mag_valid <= in_valid;
      mag_insert <= in_insert;
      mag_closes_list <= in_closes_list;
      square_valid <= mag_valid;
      square_insert <= mag_insert;
      square_closes_list <= mag_closes_list;
      request_valid <= square_valid;
      request_insert <= square_insert;
      request_closes_list <= square_closes_list;
    end
  end

  always_ff @(posedge clk) begin
    mag_offset <= in_offset;
    mag_first_round <= in_first_round;
    square_offset <= mag_offset;
    square_first_round <= mag_first_round;
    request_offset <= square_offset;
    request_first_round <= square_first_round;
  end

endmodule
