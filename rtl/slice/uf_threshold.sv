// Merge threshold pipeline T(w, n) = min(511, 8w + ((k * R(n)) >> 9)), one result a cycle.
module uf_threshold
  import uf_pkg::*;
#(
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [11:0]            k,
  input  logic                   start,
  input  logic [8:0]             start_node,
  input  logic [9:0]             start_size,
  input  logic [5:0]             start_weight,
  input  logic [ENTRY_WIDTH-1:0] start_entry,
  output logic                   busy,
  output logic                   result_valid,
  output logic [8:0]             result_node,
  output logic [9:0]             result_size,
  output logic [ENTRY_WIDTH-1:0] result_entry,
  output logic [8:0]             result_thr
);

  logic [2:0] valid;
  logic       pipe_clk;
  logic       clock_enable;

  logic [8:0]             node [3];
  logic [9:0]             size [3];
  logic [5:0]             weight [3];
  logic [ENTRY_WIDTH-1:0] entry [3];
  logic [12:0]            recip;
  logic [12:0]            recip_stage;
  logic [18:0]            product_low;
  logic [17:0]            product_high;
  logic [15:0]            quotient;
  logic [16:0]            sum;

  assign busy = valid != 3'd0;

  assign clock_enable = start || busy;

  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'd0;
    end else begin
      valid <= {valid[1:0], start};
    end
  end

  // STAGE 0: COMMIT
  always_ff @(posedge pipe_clk) begin
    node[0] <= start_node;
    size[0] <= start_size;
    weight[0] <= start_weight;
    entry[0] <= start_entry;
    for (int stage = 1; stage < 3; stage++) begin
      node[stage] <= node[stage-1];
      size[stage] <= size[stage-1];
      weight[stage] <= weight[stage-1];
      entry[stage] <= entry[stage-1];
    end
  end

  // STAGE 1: RECIPROCAL
  uf_recip u_recip (
    .size  (size[0]),
    .recip (recip)
  );

  always_ff @(posedge pipe_clk) begin
    recip_stage <= recip;
  end

  // STAGE 2: PARTIAL PRODUCTS
  always_ff @(posedge pipe_clk) begin
    product_low <= k * recip_stage[6:0];
    product_high <= k * recip_stage[12:7];
  end

  // STAGE 3: SUM AND SATURATION
  assign quotient = 16'((25'(product_low) + {product_high, 7'd0}) >> 9);
  assign sum = 17'(quotient) + {8'd0, weight[2], 3'd0};

  assign result_valid = valid[2];
  assign result_node = node[2];
  assign result_size = size[2];
  assign result_entry = entry[2];
  assign result_thr = (sum > 17'd511) ? 9'd511 : sum[8:0];

endmodule
