// Sample buffer

module top_sample_buffer
  import mps_pkg::*;
#(
  localparam int WORD_W = 4 * SAMPLE_W,
  localparam int ADDRESS_W = $clog2(BUFFER_CHIPS / 4)
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  check_enable,
  input  logic                  read_valid,
  input  logic [ADDRESS_W-1:0]  read_address,
  input  logic                  write_valid,
  input  logic [ADDRESS_W-1:0]  write_address,
  input  logic [WORD_W-1:0]     write_word,
  output logic [WORD_W-1:0]     read_word
);

  logic [3:0]                 enable;
  logic                       write;
  logic [ADDRESS_W-3:0]       row;
  logic                       write_waiting;
  logic                       read_issued;
  logic                       word_due;
  logic [1:0]                 read_bank;
  logic [1:0]                 word_bank;
  logic [3:0][WORD_W-1:0]     ram_data;

  // Give the port to a replay read and hold a write that meets one
  // Words are interleaved, so word a is row a[9:2] of SRAM a[1:0].
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= '0;
      write_waiting <= 1'b0;
      read_issued <= 1'b0;
      word_due <= 1'b0;
    end else begin
      read_issued <= read_valid;
      word_due <= read_issued;
      if (read_valid) begin
        enable <= 4'b0001 << read_address[1:0];
        write_waiting <= write_waiting | write_valid;
      end else if (write_valid || write_waiting) begin
        enable <= 4'b0001 << write_address[1:0];
        write_waiting <= 1'b0;
      end else begin
        enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    write <= ~read_valid;
    row <= read_valid ? read_address[ADDRESS_W-1:2] : write_address[ADDRESS_W-1:2];
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_address[1:0];
    end
    word_bank <= read_bank;
  end

  // SRAMs
  // The packer holds the write word for at least four cycles, which covers
  // a write that waits one cycle.
  for (genvar i = 0; i < 4; i++) begin : g_ram
    sram_256x128 u_ram (
      .clk        (clk),
      .enable     (enable[i]),
      .write      (write),
      .address    (row),
      .write_data (write_word),
      .read_data  (ram_data[i])
    );
  end

  // Register the word read
  always_ff @(posedge clk) begin
    if (word_due) begin
      read_word <= ram_data[word_bank];
    end
  end

  // Check that a write waits at most one cycle
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!write_waiting || (!read_valid && !write_valid));
    end
  end

endmodule
