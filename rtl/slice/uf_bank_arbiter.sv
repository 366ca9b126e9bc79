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
  input  logic [3:0][2*SLOTS-1:0]    lane_request,  // for each value of bank_found
  input  logic [1:0]                 bank_found,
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

  logic [2*SLOTS-1:0]      older_lane;
  logic [3:0][2*SLOTS-1:0] upper;
  logic [3:0][2*SLOTS-1:0] pick_case;
  logic [2*SLOTS-1:0]      request;
  logic [2*SLOTS-1:0]      pick;

  // AGE ORDER
  // Lanes of the head slot and above come first, then the ones that wrapped around.
  always_comb begin
    for (int j = 0; j < 2 * SLOTS; j++) begin
      older_lane[j] = older[j / 2];
    end
  end

  // PICK FOR EACH FIND RESULT
  // bank_found settles late in the cycle, after the table's parent compare, so every
  // outcome gets its own pick and bank_found only selects among them.
  for (genvar found = 0; found < 4; found++) begin : g_case
    assign upper[found] = lane_request[found] & older_lane;
    assign pick_case[found] = (upper[found] != '0) ? (upper[found] & (~upper[found] + 1'b1))
                                                   : (lane_request[found] & (~lane_request[found] + 1'b1));
  end

  // Select with conditional operators, whose unknown select keeps the bits on which
  // all four cases agree, as in hardware. bank_found is unknown while no read returns.
  assign request = bank_found[1] ? (bank_found[0] ? lane_request[3] : lane_request[2])
                                 : (bank_found[0] ? lane_request[1] : lane_request[0]);
  assign pick = bank_found[1] ? (bank_found[0] ? pick_case[3] : pick_case[2])
                              : (bank_found[0] ? pick_case[1] : pick_case[0]);

  assign table_grant = table_request;
  assign lane_grant = table_request ? '0 : pick;

  // SELECTED ACCESS
  // The lane pick is one-hot, so the lane fields are merged by AND-OR.
  always_comb begin
    access_valid = table_request || (request != '0);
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
