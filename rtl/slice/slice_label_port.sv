// Registered label stream between the union-find engine and the slice ports.
module slice_label_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_request,
  input  logic        engine_valid,
  input  logic [31:0] engine_data,
  input  logic        engine_last,
  input  logic        engine_done,
  output logic        engine_credit,
  input  logic        l_credit,
  output logic        l_request,
  output logic        l_valid,
  output logic [31:0] l_data,
  output logic        l_last,
  output logic        t_done
);

  // BOUNDARY FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_request     <= 1'b0;
      l_valid       <= 1'b0;
      l_last        <= 1'b0;
      t_done        <= 1'b0;
      engine_credit <= 1'b0;
    end else begin
      l_request     <= engine_request;
      l_valid       <= engine_valid;
      l_last        <= engine_valid && engine_last;
      t_done        <= engine_done;
      engine_credit <= l_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid)
      l_data <= engine_data;
  end

endmodule
