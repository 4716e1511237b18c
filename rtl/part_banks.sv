// Energy banks

module part_banks
  import mps_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      request_valid,
  input  logic [BIN_W-2:0]          request_offset,
  input  logic                      request_first_round,
  input  logic                      request_insert,
  input  logic                      request_closes_list,
  input  logic [ENERGY_W-1:0]       energy_on_time,
  input  logic [ENERGY_W-1:0]       energy_late,
  input  logic                      profile_read,
  input  logic [BIN_W-1:0]          profile_bin,
  output logic                      result_valid,
  output logic [BIN_W-2:0]          result_offset,
  output logic                      result_insert,
  output logic                      result_closes_list,
  output logic [3:0][ENERGY_W-1:0]  sums,
  output logic [ENERGY_W-1:0]       profile_energy
);

  logic                         update_valid;
  logic [BIN_W-2:0]             update_offset;
  logic                         update_insert;
  logic                         update_closes_list;
  logic [1:0]                   profile_bank;
  logic [3:0][ENERGY_W-1:0]     read_energy;

  // Place the four banks
  // Bank b holds the bins whose two low bits equal b, so the lane parity and
  // the sample phase pick it.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic [1:0] BANK = 2'(b);
    logic lookup;

    assign lookup = request_valid & (request_offset[0] == BANK[1]);

    part_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .lookup          (lookup),
      .lookup_read     (lookup & ~request_first_round),
      .lookup_address  (request_offset[BIN_W-2:1]),
      .energy          (BANK[0] ? energy_on_time : energy_late),
      .profile_read    (profile_read & (profile_bin[1:0] == BANK)),
      .profile_address (profile_bin[BIN_W-1:2]),
      .sum             (sums[b]),
      .read_energy     (read_energy[b])
    );
  end

  // Carry the lane description to the sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_insert <= 1'b0;
      update_closes_list <= 1'b0;
      result_valid <= 1'b0;
      result_insert <= 1'b0;
      result_closes_list <= 1'b0;
    end else begin
      update_valid <= request_valid;
      update_insert <= request_insert;
      update_closes_list <= request_closes_list;
      result_valid <= update_valid;
      result_insert <= update_insert;
      result_closes_list <= update_closes_list;
    end
  end

  always_ff @(posedge clk) begin
    update_offset <= request_offset;
    result_offset <= update_offset;
  end

  // Return the profile bin one cycle after its read
  always_ff @(posedge clk) begin
    profile_bank <= profile_bin[1:0];
  end

  assign profile_energy = read_energy[profile_bank];

endmodule
