// Asynchronous output FIFO from the collector in core_clk to m_axis in acc_clk.
module out_fifo (
  input  logic        core_clk,
  input  logic        acc_clk,
  input  logic        core_rst_n,
  input  logic        acc_rst_n,
  input  logic        core_reset_n,
  input  logic        acc_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        write_run,
  output logic [4:0]  write_fill,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  logic         pointer_rst_n_in;
  logic         core_pointer_rst_n;
  logic         acc_pointer_rst_n;
  logic [3:0]   write_address;
  logic [527:0] words;
  logic [4:0]   write_pointer_gray;
  logic [4:0]   read_pointer_gray;
  logic         hold;
  logic         core_active;
  logic         flushed;
  logic         stop_request;

  // POINTER RESET
  // The pointers and the state that must outlive a reset of one domain clear only while both
  // reset inputs are low together.
  assign pointer_rst_n_in = core_rst_n | acc_rst_n;

  rmu_reset_sync u_core_pointer_reset (
    .clk       (core_clk),
    .rst_n_in  (pointer_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (core_pointer_rst_n)
  );

  rmu_reset_sync u_acc_pointer_reset (
    .clk       (acc_clk),
    .rst_n_in  (pointer_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (acc_pointer_rst_n)
  );

  // CORE_CLK SIDE
  out_fifo_write u_write (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .pointer_rst_n      (core_pointer_rst_n),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_fill         (write_fill),
    .write_run          (write_run),
    .core_active        (core_active),
    .write_pointer_gray (write_pointer_gray),
    .hold               (hold),
    .read_pointer_gray  (read_pointer_gray),
    .flushed            (flushed),
    .stop_request       (stop_request)
  );

  out_fifo_memory u_memory (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_word    ({write_last, write_data}),
    .words         (words)
  );

  // ACC_CLK SIDE
  out_fifo_read u_read (
    .clk                (acc_clk),
    .rst_n              (acc_reset_n),
    .pointer_rst_n      (acc_pointer_rst_n),
    .words              (words),
    .write_pointer_gray (write_pointer_gray),
    .hold               (hold),
    .core_active        (core_active),
    .read_pointer_gray  (read_pointer_gray),
    .flushed            (flushed),
    .stop_request       (stop_request),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast)
  );

endmodule
