// Energy bank

module part_bank
  import mps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lookup,
  input  logic                  lookup_read,
  input  logic [7:0]            lookup_address,
  input  logic [ENERGY_W-1:0]   energy,
  input  logic                  profile_read,
  input  logic [7:0]            profile_address,
  output logic [ENERGY_W-1:0]   sum,
  output logic [ENERGY_W-1:0]   read_energy
);

  logic                 update;
  logic                 read_done;
  logic [7:0]           update_address;
  logic                 sum_valid;
  logic [7:0]           sum_address;
  logic                 write_valid;
  logic [7:0]           write_address;
  logic [ENERGY_W-1:0]  stored;
  logic [ENERGY_W:0]    total;
  logic                 ram_enable;
  logic [7:0]           ram_address;
  // The top byte of each word is written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Follow the update through read, add and write
  // The bank reads every second cycle at most, so the write goes to the cycle
  // after the next possible read, three cycles after its own read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      read_done <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      update <= lookup;
      read_done <= lookup_read;
      sum_valid <= update;
      write_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= lookup_address;
    sum_address <= update_address;
    write_address <= sum_address;
  end

  // Add the new energy and saturate
  // The read data is used only after a cycle with a read, because the macro
  // does not keep it otherwise.
  assign stored = read_done ? ram_read_data[ENERGY_W-1:0] : '0;
  assign total = {1'b0, stored} + {1'b0, energy};

  always_ff @(posedge clk) begin
    if (update) begin
      sum <= total[ENERGY_W] ? '1 : total[ENERGY_W-1:0];
    end
  end

  // Share the port between update, write and profile read
  assign ram_enable = lookup_read | write_valid | profile_read;

  always_comb begin
    if (write_valid) begin
      ram_address = write_address;
    end else if (lookup_read) begin
      ram_address = lookup_address;
    end else begin
      ram_address = profile_address;
    end
  end

  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data ({{(32-ENERGY_W){1'b0}}, sum}),
    .read_data  (ram_read_data)
  );

  assign read_energy = ram_read_data[ENERGY_W-1:0];

endmodule
