`timescale 1ns / 1ps

module rmu_slice_scan_tb;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       start = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // 25 MHz shift clock
  always #20 core_clk = ~core_clk;

  rmu_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .t_valid    (1'b0),
    .t_type     (2'b00),
    .t_data     (32'h0),
    .t_credit   (),
    .t_done     (),
    .l_request  (),
    .l_credit   (1'b0),
    .l_valid    (),
    .l_data     (),
    .l_last     ()
  );

  scan_check #(.CHAINS(4)) check (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // RESET, THEN SHIFT
  initial begin
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    start = 1'b1;
  end

endmodule
