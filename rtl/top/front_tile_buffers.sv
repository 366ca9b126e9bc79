// Two ping-pong tile SRAMs with their read capture registers.
module front_tile_buffers (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic             write_buffer,
  input  logic [9:0]       write_address,
  input  logic [23:0]      write_data,
  input  logic             read_enable,
  input  logic             read_buffer,
  input  logic [9:0]       read_address,
  input  logic [1:0]       capture_enable,
  output logic [1:0][23:0] read_word
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_write;
    logic        bank_read;
    logic        bank_enable;
    logic [9:0]  bank_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] bank_data;   // bits 31:24 are written as zero and never read
    /* verilator lint_on UNUSEDSIGNAL */
    logic        capture_clk;
    logic [23:0] capture_word;

    // PORT SELECT
    // The receiver and the preprocessor never address one bank in the same cycle.
    // The write is given priority all the same.
    assign bank_write   = write_valid & write_buffer == 1'(bank);
    assign bank_read    = read_enable & read_buffer == 1'(bank);
    assign bank_enable  = bank_write | bank_read;
    assign bank_address = bank_write ? write_address : read_address;

    rmu_sram_1024x32 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({8'd0, write_data}),
      .read_data  (bank_data)
    );

    // READ CAPTURE
    // The macro output feeds this register with no logic in between. The register is clocked
    // only when the pipeline takes the word, and the macro holds its output until the next read.
    rmu_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk)
      capture_word <= bank_data[23:0];

    assign read_word[bank] = capture_word;
  end

endmodule
