// Edge weight histogram whose counts become counting-sort offsets in place.
module slice_histogram (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             beat_valid,
  input  logic [3:0]       beat_edge_valid,
  input  logic [3:0][5:0]  beat_weights,
  input  logic             prefix_enable,
  output logic             prefix_last,
  output logic [1:0][10:0] offsets,
  output logic [10:0]      split,
  output logic [10:0]      edge_count
);

  localparam int BUCKETS = 64;

  logic        histogram_clk;
  logic [10:0] bucket [BUCKETS];
  logic [2:0]  increment [BUCKETS];
  logic [5:0]  prefix_step;
  logic [10:0] running_sum;

  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clear | beat_valid | prefix_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (histogram_clk)
  );

  // BUCKET INCREMENTS
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      increment[b] = 3'd0;
      for (int e = 0; e < 4; e++) begin
        if (beat_edge_valid[e] && beat_weights[e] == 6'(b))
          increment[b] = increment[b] + 3'd1;
      end
    end
  end

  // BUCKETS
  // The prefix sum rotates the buckets down one place a cycle, so bucket 0 always holds the
  // next count to add and no 64-way read is needed. After 64 steps every bucket is back in place.
  always_ff @(posedge histogram_clk) begin
    if (clear) begin
      for (int b = 0; b < BUCKETS; b++)
        bucket[b] <= 11'd0;
    end else if (prefix_enable) begin
      for (int b = 0; b < BUCKETS - 1; b++)
        bucket[b] <= bucket[b + 1];
      bucket[BUCKETS - 1] <= running_sum;
    end else if (beat_valid) begin
      for (int b = 0; b < BUCKETS; b++)
        bucket[b] <= bucket[b] + 11'(increment[b]);
    end
  end

  // PREFIX SUM
  always_ff @(posedge histogram_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_step <= 6'd0;
      running_sum <= 11'd0;
      split       <= 11'd0;
      edge_count  <= 11'd0;
    end else if (clear) begin
      prefix_step <= 6'd0;
      running_sum <= 11'd0;
    end else if (prefix_enable) begin
      prefix_step <= prefix_step + 6'd1;
      running_sum <= running_sum + bucket[0];
      if (prefix_step == 6'd32)
        split <= running_sum;
      if (prefix_last)
        edge_count <= running_sum + bucket[0];
    end
  end

  assign prefix_last = prefix_enable && prefix_step == 6'd63;

  // OFFSET READ
  // Pass 2 presents two edges a cycle in edge slots 0 and 1, so two read ports are enough.
  assign offsets[0] = bucket[beat_weights[0]];
  assign offsets[1] = bucket[beat_weights[1]];

endmodule
