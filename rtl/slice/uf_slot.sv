// One in-flight work item of the union-find engine with its two find lanes.
module uf_slot
  import uf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 allocate,
  input  logic [15:0]          item_word,
  input  logic [5:0]           item_weight,
  input  logic [8:0]           item_first,
  input  logic [8:0]           item_second,
  input  logic                 item_pair,
  input  logic                 compress_enable,
  input  logic                 retire,
  input  node_word_t [1:0]     forward_word,
  input  logic [1:0]           forward_pending,
  input  logic [1:0]           grant,
  input  commit_broadcast_t    commit_broadcast,
  input  threshold_broadcast_t threshold_broadcast,
  output logic                 busy,
  output logic                 ready,
  output logic                 pair,
  output logic [1:0]           request,
  output logic [1:0]           request_write,
  output logic [1:0][8:0]      request_node,
  output node_word_t [1:0]     root_word,
  output logic [1:0]           pending,
  output logic [15:0]          word,
  output logic [5:0]           weight,
  output logic [8:0]           first
);

  logic       slot_clk;
  logic [1:0] found;
  logic [1:0] compress;

  rmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (busy || allocate),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // ITEM
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pair <= 1'b0;
    end else if (allocate) begin
      busy <= 1'b1;
      pair <= item_pair;
    end else if (retire) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (allocate) begin
      word <= item_word;
      weight <= item_weight;
      first <= item_first;
    end
  end

  assign ready = busy && found[0] && (found[1] || !pair) && !compress[0] && !compress[1];

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    uf_lane u_lane (
      .clk                 (slot_clk),
      .rst_n               (rst_n),
      .start               (allocate && ((lane == 0) || item_pair)),
      .start_node          ((lane == 0) ? item_first : item_second),
      .clear               (retire),
      .compress_enable     (compress_enable),
      .forward_word        (forward_word),
      .forward_pending     (forward_pending),
      .grant               (grant[lane]),
      .commit_broadcast    (commit_broadcast),
      .threshold_broadcast (threshold_broadcast),
      .request             (request[lane]),
      .request_write       (request_write[lane]),
      .request_node        (request_node[lane]),
      .found               (found[lane]),
      .compress            (compress[lane]),
      .root_word           (root_word[lane]),
      .pending             (pending[lane])
    );
  end

endmodule
