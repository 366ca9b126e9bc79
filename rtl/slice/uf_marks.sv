// Marks of the pixels in regions below the minimum size, shifted in by the flatten sweep.
module uf_marks (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       shift,
  input  logic       mark_in,
  input  logic [8:0] first,
  input  logic [8:0] second,
  output logic       first_marked,
  output logic       second_marked
);

  logic         marks_clk;
  logic [511:0] marks;

  rmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (marks_clk)
  );

  // The sweep retires nodes 0 to 511 in order, so after 512 shifts node n sits at bit n.
  always_ff @(posedge marks_clk) begin
    marks <= {mark_in, marks[511:1]};
  end

  assign first_marked = marks[first];
  assign second_marked = marks[second];

endmodule
