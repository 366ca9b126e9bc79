// One find lane, which walks parent links from a start node to its root.
module uf_lane
  import uf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [8:0]           start_node,
  input  logic                 clear,
  input  logic                 compress_enable,
  input  logic [1:0]           bank_at_root,
  input  logic [1:0]           bank_found,
  input  logic [1:0][8:0]      bank_parent,
  input  node_word_t [1:0]     bank_root_word,
  input  logic [1:0]           bank_pending,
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
  logic       beyond;
  logic       deep;
  logic [8:0] node;
  logic [8:0] first;
  logic [8:0] thr;
  logic [9:0] size;
  logic [3:0] rank;

  logic       arrived;
  logic       at_root;
  logic       found_now;
  logic       deep_now;
  logic       commit_hit;
  logic       threshold_hit;

  // ARRIVING WORD
  // The table has already compared the word with its node and looked up the parent.
  assign arrived = (state == WAIT) && (delay == 2'd0);
  assign at_root = bank_at_root[node[0]];
  assign found_now = bank_found[node[0]];
  assign deep_now = deep || (!at_root && beyond);

  assign commit_hit = (state == FOUND) && commit_broadcast.valid
                      && ((node == commit_broadcast.loser) || (node == commit_broadcast.winner));
  assign threshold_hit = (state == FOUND) && threshold_broadcast.valid && pending
                         && (node == threshold_broadcast.node) && (size == threshold_broadcast.size);

  // REQUESTS
  assign request = (state == REQUEST) || (arrived && !found_now) || ((state == FOUND) && compress);
  assign request_write = state == FOUND;
  assign request_node = (state == FOUND) ? first : (arrived ? bank_parent[node[0]] : node);

  assign found = state == FOUND;
  assign root_word = {thr, size, rank, node};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      delay <= 2'd0;
      beyond <= 1'b0;
      deep <= 1'b0;
      compress <= 1'b0;
      pending <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      compress <= 1'b0;
    end else if (start) begin
      state <= REQUEST;
      beyond <= 1'b0;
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
          end else if (found_now) begin
            state <= FOUND;
            compress <= deep_now && compress_enable;
            pending <= bank_pending[node[0]];
          end else begin
            beyond <= 1'b1;
            deep <= deep_now;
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
    end else if (arrived) begin
      if (!at_root) begin
        node <= bank_parent[node[0]];
      end
      thr <= bank_root_word[node[0]].thr;
      size <= bank_root_word[node[0]].size;
      rank <= bank_root_word[node[0]].rank;
    end else if (commit_hit) begin
      node <= commit_broadcast.winner;
      thr <= commit_broadcast.word.thr;
      size <= commit_broadcast.word.size;
      rank <= commit_broadcast.word.rank;
    end else if (threshold_hit) begin
      thr <= threshold_broadcast.thr;
    end
  end

endmodule
