// Four-state reset check of mps_top

`timescale 1ns/1ps

module reset_x_tb;
  import mps_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = 'x;
  logic        smp_ready;
  logic        cfg_valid = 1'b0;
  logic [63:0] cfg_data = 'x;
  logic        cfg_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  int          errors = 0;
  int          hold_cycles = 6;

  mps_top dut (.*);

  always #0.4705 clk = ~clk;

  // Check control outputs after reset
  task automatic check_outputs(input int cycle);
    if ((^{smp_ready, cfg_ready, rpt_valid}) === 1'bx) begin
      errors++;
      if (errors < 10) begin
        $display("cycle %0d: unknown control output smp_ready=%b cfg_ready=%b rpt_valid=%b",
                 cycle, smp_ready, cfg_ready, rpt_valid);
      end
    end
    if ((^{dut.u_part0.cl_valid, dut.u_part0.cl_done, dut.u_part1.cl_valid, dut.u_part1.cl_done,
           dut.u_part2.cl_valid, dut.u_part2.cl_done, dut.u_part3.cl_valid, dut.u_part3.cl_done}) === 1'bx) begin
      errors++;
      $display("cycle %0d: unknown partition control output", cycle);
    end
    if (rpt_valid === 1'b1 && (^rpt_data) === 1'bx) begin
      errors++;
      $display("cycle %0d: unknown rpt_data while rpt_valid", cycle);
    end
  endtask

  initial begin
    if ($value$plusargs("hold=%d", hold_cycles)) begin
      $display("reset held for %0d cycles", hold_cycles);
    end
    if (hold_cycles == 0) begin
      rst_n = 1'b1;
    end

    // Hold reset from an unknown start
    repeat (hold_cycles) @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("reset released");

    // Watch the outputs from the first cycle a port may act
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      #0.1 check_outputs(cycle);
      @(posedge clk);
    end

    if (errors == 0) begin
      $display("RESET_X PASS: no unknown control output in 400 cycles after reset");
    end else begin
      $display("RESET_X FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end
endmodule
