`timescale 1ns / 1ps

module rmu_scan_tb;

  logic        core_clk = 1'b0;
  logic        acc_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        acc_rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic        start = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Both clocks in phase at 25 MHz, as the tester drives them in shift.
  always #20 begin
    core_clk = ~core_clk;
    acc_clk = ~acc_clk;
  end

  rmu dut (
    .core_clk      (core_clk),
    .acc_clk       (acc_clk),
    .core_rst_n    (core_rst_n),
    .acc_rst_n     (acc_rst_n),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_check #(.CHAINS(20)) check (
    .clk      (core_clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // RESET, THEN SHIFT
  initial begin
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    acc_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    start = 1'b1;
  end

endmodule
