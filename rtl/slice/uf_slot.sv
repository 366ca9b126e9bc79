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
  input  logic [1:0]           bank_at_root,
  input  logic [1:0]           bank_found,
  input  logic [1:0][8:0]      bank_parent,
  input  node_word_t [1:0]     bank_root_word,
  input  logic [1:0]           bank_pending,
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
  logic       clock_enable;
  logic [1:0] found;
  logic [1:0] compress;

  assign clock_enable = busy || allocate;

  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable | ~rst_n),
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
  for (genvar side = 0; side < 2; side++) begin : g_lane
    logic       lane_request;
    logic       lane_request_write;
    logic [8:0] lane_request_node;
    logic       lane_found;
    logic       lane_compress;
    node_word_t lane_root_word;
    logic       lane_pending;
    logic       lane_start;
    logic [8:0] lane_start_node;

    // Icarus needs the genvar kept out of the port expressions.
    assign lane_start = allocate && ((side == 0) || item_pair);
    assign lane_start_node = (side == 0) ? item_first : item_second;

    uf_lane u_lane (
      .clk                 (slot_clk),
      .rst_n               (rst_n),
      .start               (lane_start),
      .start_node          (lane_start_node),
      .clear               (retire),
      .compress_enable     (compress_enable),
      .bank_at_root        (bank_at_root),
      .bank_found          (bank_found),
      .bank_parent         (bank_parent),
      .bank_root_word      (bank_root_word),
      .bank_pending        (bank_pending),
      .grant               (grant[side]),
      .commit_broadcast    (commit_broadcast),
      .threshold_broadcast (threshold_broadcast),
      .request             (lane_request),
      .request_write       (lane_request_write),
      .request_node        (lane_request_node),
      .found               (lane_found),
      .compress            (lane_compress),
      .root_word           (lane_root_word),
      .pending             (lane_pending)
    );

    assign request[side] = lane_request;
    assign request_write[side] = lane_request_write;
    assign request_node[side] = lane_request_node;
    assign found[side] = lane_found;
    assign compress[side] = lane_compress;
    assign root_word[side] = lane_root_word;
    assign pending[side] = lane_pending;
  end

endmodule
