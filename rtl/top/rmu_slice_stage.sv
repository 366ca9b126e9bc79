// Register stage between the top and one slice, one flop each way.
module rmu_slice_stage #(
  parameter int TO_SLICE_WIDTH   = 1,
  parameter int FROM_SLICE_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [TO_SLICE_WIDTH-1:0]   to_slice_in,
  output logic [TO_SLICE_WIDTH-1:0]   to_slice_out,
  input  logic [FROM_SLICE_WIDTH-1:0] from_slice_in,
  output logic [FROM_SLICE_WIDTH-1:0] from_slice_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_slice_out   <= '0;
      from_slice_out <= '0;
    end else begin
      to_slice_out   <= to_slice_in;
      from_slice_out <= from_slice_in;
    end
  end

endmodule
