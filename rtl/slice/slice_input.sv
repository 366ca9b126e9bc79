// Tile-stream receive flops and the eight-beat pass-2 input buffer.
module slice_input (
  input  logic        clk,
  input  logic        front_clk,
  input  logic        rst_n,
  input  logic        t_valid,
  input  logic [1:0]  t_type,
  input  logic [27:0] t_data,
  output logic        t_credit,
  output logic        in_valid,
  output logic [1:0]  in_type,
  output logic [27:0] in_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [27:0] head_data
);

  localparam int         DEPTH      = 8;
  localparam logic [1:0] TYPE_PASS2 = 2'd3;

  logic [27:0] entry [DEPTH];
  logic [3:0]  fill;
  logic        push;

  // BOUNDARY FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      t_credit <= 1'b0;
    end else begin
      in_valid <= t_valid;
      t_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    in_type <= t_type;
    in_data <= t_data;
  end

  // PASS-2 BUFFER
  // Entries shift towards entry 0 on a pop, so the head is always a flop and the scatter's
  // admission logic starts from a register.
  assign push       = in_valid && in_type == TYPE_PASS2;
  assign head_valid = fill != 4'd0;
  assign head_data  = entry[0];

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n)
      fill <= 4'd0;
    else
      fill <= fill + {3'd0, push} - {3'd0, pop};
  end

  always_ff @(posedge front_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (i < DEPTH - 1 && 4'(i + 1) < fill)
          entry[i] <= entry[(i + 1) % DEPTH];
        else if (push && 4'(i + 1) == fill)
          entry[i] <= in_data;
      end else if (push && 4'(i) == fill) begin
        entry[i] <= in_data;
      end
    end
  end

endmodule
