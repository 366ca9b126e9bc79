// Output FIFO storage: sixteen clock-gated words of data and tlast in flops.
module out_fifo_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [3:0]   write_address,
  input  logic [32:0]  write_word,
  output logic [527:0] words
);

  genvar i;

  generate
  for (i = 0; i < 16; i++) begin : gen_word
    logic word_clk;
    logic [32:0] word;

    rmu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_enable & (write_address == i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_word;
    end

    assign words[33 * i +: 33] = word;
  end
  endgenerate

endmodule
