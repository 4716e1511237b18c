// Path table

module top_path_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic        read_done,
  output logic [63:0] read_data
);

  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [63:0]  data;
  logic         read_issued;
  logic         read_due;
  logic [63:0]  ram_data;

  // Give the port to the peak sorter first
  assign read_grant = read_valid & ~write_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      read_issued <= 1'b0;
      read_due <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable <= write_valid | read_valid;
      read_issued <= read_grant;
      read_due <= read_issued;
      read_done <= read_due;
    end
  end

  always_ff @(posedge clk) begin
    write <= write_valid;
    address <= write_valid ? write_address : read_address;
    if (write_valid) begin
      data <= write_data;
    end
  end

  // SRAM
  sram_256x64 u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (data),
    .read_data  (ram_data)
  );

  // Register the word read
  always_ff @(posedge clk) begin
    if (read_due) begin
      read_data <= ram_data;
    end
  end

endmodule
