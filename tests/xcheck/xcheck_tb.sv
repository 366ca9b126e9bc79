`timescale 1ns / 1ps

module xcheck_tb;

  localparam integer TileWords = 613;
  localparam integer OutputWords = 257;

  reg         core_clk = 1'b0;
  reg         acc_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         acc_rst_n = 1'b0;
  reg  [31:0] s_axis_tdata = 32'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         s_axis_tlast = 1'b0;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  reg         m_axis_tready = 1'b0;
  wire [19:0] scan_out;

  rmu dut (
    .core_clk      (core_clk),
    .acc_clk       (acc_clk),
    .core_rst_n    (core_rst_n),
    .acc_rst_n     (acc_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #4.854 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #6.024 acc_clk = ~acc_clk;
  end

  // CHECKS
  reg     checking = 1'b0;
  integer errors = 0;
  integer sent = 0;
  integer received = 0;
  integer tiles_out = 0;

  task report(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %0t ps: %0s", $time, what);
    end
  endtask

  always @(posedge core_clk)
    if (checking && ^s_axis_tready === 1'bx)
      report("s_axis_tready is X or Z");

  always @(posedge acc_clk)
    if (checking) begin
      if (^{m_axis_tvalid, m_axis_tlast} === 1'bx)
        report("m_axis_tvalid or m_axis_tlast is X or Z");
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx)
        report("m_axis_tdata is X or Z on a valid word");
    end

  // A smooth gradient with two blocks gives a few regions.
  function [31:0] tile_word(input integer index);
    integer x;
    integer y;
    reg [7:0] red;
    reg [7:0] green;
    reg [7:0] blue;
    begin
      x = (index - 1) % 34;
      y = (index - 1) / 34;
      red = 40 + 3 * x;
      green = 60 + 5 * y;
      blue = (x > 16 && y > 6) ? 8'd200 : 8'd30;
      tile_word = index == 0 ? 32'hA500_0042 : {8'h00, red, green, blue};
    end
  endfunction

  // S_AXIS
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready)
      sent = sent + 1;
    if (checking && sent < TileWords) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= tile_word(sent);
      s_axis_tlast <= sent == TileWords - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  end

  // M_AXIS
  always @(posedge acc_clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      received = received + 1;
      if (m_axis_tlast === 1'b1) begin
        if (received % OutputWords != 0)
          report("tlast on the wrong word");
        tiles_out = tiles_out + 1;
      end
    end

  // SEQUENCE
  initial begin
    #150.0;
    acc_rst_n = 1'b1;
    #7.0;
    core_rst_n = 1'b1;
    checking = 1'b1;
    m_axis_tready = 1'b1;

    while (tiles_out == 0 && $realtime < 600000.0)
      @(posedge acc_clk);
    repeat (200) @(posedge acc_clk);
    if (tiles_out != 1)
      report("the tile did not come out within 600 us");
    $display("%0d words sent, %0d received", sent, received);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL, %0d errors", errors);
    $finish;
  end

endmodule
