// Grants one access a cycle on a node bank, table writes first and then lanes from the oldest slot.
module uf_bank_arbiter
  import uf_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                       table_request,
  input  logic [8:0]                 table_node,
  input  node_word_t                 table_word,
  input  logic [SLOTS-1:0]           older,
  input  logic [2*SLOTS-1:0]         lane_request,
  input  logic [2*SLOTS-1:0]         lane_write,
  input  logic [2*SLOTS-1:0][8:0]    lane_node,
  input  logic [2*SLOTS-1:0][8:0]    lane_root,
  output logic                       table_grant,
  output logic [2*SLOTS-1:0]         lane_grant,
  output logic                       access_valid,
  output logic                       access_write,
  output logic [8:0]                 access_node,
  output node_word_t                 access_word
);

  logic [2*SLOTS-1:0] older_lane;
  logic [2*SLOTS-1:0] upper;
  logic [2*SLOTS-1:0] pick;

  // AGE ORDER
  // Lanes of the head slot and above come first, then the ones that wrapped around.
  always_comb begin
    for (int j = 0; j < 2 * SLOTS; j++) begin
      older_lane[j] = older[j / 2];
    end
  end

  assign upper = lane_request & older_lane;
  assign pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (lane_request & (~lane_request + 1'b1));

  assign table_grant = table_request;
  assign lane_grant = table_request ? '0 : pick;

  // SELECTED ACCESS
  // The lane pick is one-hot, so the lane fields are merged by AND-OR.
  always_comb begin
    access_valid = table_request || (lane_request != '0);
    access_write = table_request;
    access_node = table_request ? table_node : 9'd0;
    access_word = table_request ? table_word : node_word_t'(0);
    if (!table_request) begin
      for (int j = 0; j < 2 * SLOTS; j++) begin
        access_write = access_write | (pick[j] & lane_write[j]);
        access_node = access_node | ({9{pick[j]}} & lane_node[j]);
        access_word.parent = access_word.parent | ({9{pick[j]}} & lane_root[j]);
      end
    end
  end

endmodule
