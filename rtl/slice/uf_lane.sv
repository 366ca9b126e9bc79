// One find lane: walks parent links from a start node to its root.
module uf_lane
  import uf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [8:0]           start_node,
  input  logic                 clear,
  input  logic                 compress_enable,
  input  node_word_t [1:0]     forward_word,
  input  logic [1:0]           forward_pending,
  input  logic                 grant,
  input  commit_broadcast_t    commit_broadcast,
  input  threshold_broadcast_t threshold_broadcast,
  output logic                 request,
  output logic                 request_write,
  output logic [8:0]           request_node,
  output logic                 found,
  output logic                 compress,
  output node_word_t           root_word,
  output logic                 pending
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] FOUND = 2'd3;

  logic [1:0] state;
  logic [1:0] delay;
  logic       deep;
  logic [8:0] node;
  logic [8:0] first;
  node_word_t held;

  node_word_t word;
  logic       word_pending;
  logic       arrived;
  logic       at_root;
  logic       commit_hit;
  logic       threshold_hit;

  // DATA AND BROADCAST MATCH
  assign word = forward_word[node[0]];
  assign word_pending = forward_pending[node[0]];
  assign arrived = (state == WAIT) && (delay == 2'd0);
  assign at_root = word.parent == node;

  assign commit_hit = (state == FOUND) && commit_broadcast.valid
                      && ((node == commit_broadcast.loser) || (node == commit_broadcast.winner));
  assign threshold_hit = (state == FOUND) && threshold_broadcast.valid && pending
                         && (node == threshold_broadcast.node) && (held.size == threshold_broadcast.size);

  // REQUESTS
  assign request = (state == REQUEST) || (arrived && !at_root) || ((state == FOUND) && compress);
  assign request_write = state == FOUND;
  assign request_node = (state == FOUND) ? first : (arrived ? word.parent : node);

  assign found = state == FOUND;
  assign root_word = '{thr: held.thr, size: held.size, rank: held.rank, parent: node};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      delay <= 2'd0;
      deep <= 1'b0;
      compress <= 1'b0;
      pending <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      compress <= 1'b0;
    end else if (start) begin
      state <= REQUEST;
      deep <= 1'b0;
      compress <= 1'b0;
      pending <= 1'b0;
    end else begin
      case (state)
        REQUEST: begin
          if (grant) begin
            state <= WAIT;
            delay <= 2'd2;
          end
        end

        WAIT: begin
          if (delay != 2'd0) begin
            delay <= delay - 2'd1;
          end else if (at_root) begin
            state <= FOUND;
            compress <= deep && compress_enable;
            pending <= word_pending;
          end else begin
            deep <= deep || (node != first);
            if (grant) begin
              delay <= 2'd2;
            end else begin
              state <= REQUEST;
            end
          end
        end

        FOUND: begin
          if (grant) begin
            compress <= 1'b0;
          end
          if (commit_hit) begin
            pending <= commit_broadcast.pending;
          end else if (threshold_hit) begin
            pending <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // NODE AND ROOT WORD
  always_ff @(posedge clk) begin
    if (start) begin
      node <= start_node;
      first <= start_node;
    end else if (arrived && !at_root) begin
      node <= word.parent;
    end else if (arrived) begin
      held <= word;
    end else if (commit_hit) begin
      node <= commit_broadcast.winner;
      held <= commit_broadcast.word;
    end else if (threshold_hit) begin
      held.thr <= threshold_broadcast.thr;
    end
  end

endmodule
