// Pending writes to the node banks, one entry per node, forwarded to returning reads.
module uf_write_table
  import uf_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   loser_valid,
  input  logic [8:0]             loser_node,
  input  node_word_t             loser_word,
  input  logic                   winner_valid,
  input  logic [8:0]             winner_node,
  input  node_word_t             winner_word,
  input  logic                   winner_pending,
  output logic [ENTRY_WIDTH-1:0] winner_entry,
  input  logic                   result_valid,
  input  logic [ENTRY_WIDTH-1:0] result_entry,
  input  logic [8:0]             result_node,
  input  logic [9:0]             result_size,
  input  logic [8:0]             result_thr,
  output logic [1:0]             write_request,
  output logic [1:0][8:0]        write_node,
  output node_word_t [1:0]       write_word,
  input  logic [1:0]             write_grant,
  input  logic [1:0]             lookup_valid,
  input  logic [1:0][8:0]        lookup_node,
  output node_word_t [1:0]       forward_word,
  output logic [1:0]             forward_hit,
  output logic [1:0]             forward_pending,
  output logic                   room,
  output logic                   empty
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] pending;
  logic [1:0]         hold [ENTRIES];
  logic [8:0]         node [ENTRIES];
  node_word_t         word [ENTRIES];

  logic [ENTRIES-1:0] loser_match;
  logic [ENTRIES-1:0] winner_match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_second;
  logic [ENTRIES-1:0] loser_take;
  logic [ENTRIES-1:0] winner_take;
  logic [ENTRIES-1:0] result_take;
  logic [1:0][ENTRIES-1:0] bank_ready;
  logic [1:0][ENTRIES-1:0] bank_pick;
  int                 free_count;

  // ALLOCATION
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      loser_match[e] = valid[e] && (node[e] == loser_node);
      winner_match[e] = valid[e] && (node[e] == winner_node);
    end
  end

  assign free = ~valid;
  assign free_first = free & (~free + 1'b1);
  assign free_second = (free & ~free_first) & (~(free & ~free_first) + 1'b1);

  assign loser_take = !loser_valid ? '0 : ((loser_match != '0) ? loser_match : free_first);
  always_comb begin
    if (!winner_valid) begin
      winner_take = '0;
    end else if (winner_match != '0) begin
      winner_take = winner_match;
    end else if (loser_valid && (loser_match == '0)) begin
      winner_take = free_second;
    end else begin
      winner_take = free_first;
    end
  end

  always_comb begin
    winner_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (winner_take[e]) begin
        winner_entry = ENTRY_WIDTH'(e);
      end
    end
  end

  always_comb begin
    free_count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + int'(free[e]);
    end
  end

  assign room = free_count >= 2;
  assign empty = valid == '0;

  // THRESHOLD RESULT
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      result_take[e] = result_valid && (result_entry == ENTRY_WIDTH'(e)) && valid[e] && pending[e]
                       && (node[e] == result_node) && (word[e].size == result_size);
    end
  end

  // WRITE REQUESTS, LOWEST ENTRY FIRST
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_ready[bank][e] = valid[e] && dirty[e] && !pending[e] && (node[e][0] == bank[0]);
      end
      bank_pick[bank] = bank_ready[bank] & (~bank_ready[bank] + 1'b1);
      write_request[bank] = bank_ready[bank] != '0;
      write_node[bank] = '0;
      write_word[bank] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        write_node[bank] = write_node[bank] | ({9{bank_pick[bank][e]}} & node[e]);
        write_word[bank] = write_word[bank] | ({32{bank_pick[bank][e]}} & word[e]);
      end
    end
  end

  // FORWARDING
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      forward_hit[bank] = 1'b0;
      forward_pending[bank] = 1'b0;
      forward_word[bank] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (lookup_valid[bank] && valid[e] && (node[e] == lookup_node[bank])) begin
          forward_hit[bank] = 1'b1;
          forward_pending[bank] = forward_pending[bank] | pending[e];
          forward_word[bank] = forward_word[bank] | word[e];
        end
      end
    end
  end

  // ENTRY UPDATE
  // A commit overrides the grant and the threshold result of the same cycle, because its word is newer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      pending <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        hold[e] <= 2'd0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin : update
        logic       granted;
        logic       next_dirty;
        logic       next_pending;
        logic [1:0] next_hold;

        granted = (bank_pick[0][e] && write_grant[0]) || (bank_pick[1][e] && write_grant[1]);
        next_dirty = dirty[e] && !granted;
        next_pending = pending[e] && !result_take[e];
        next_hold = granted ? 2'd2 : ((hold[e] != 2'd0) ? hold[e] - 2'd1 : 2'd0);
        if (loser_take[e]) begin
          next_dirty = 1'b1;
          next_pending = 1'b0;
        end else if (winner_take[e]) begin
          next_dirty = 1'b1;
          next_pending = winner_pending;
        end
        if (!valid[e] && (loser_take[e] || winner_take[e])) begin
          next_hold = 2'd0;
        end

        valid[e] <= (valid[e] || loser_take[e] || winner_take[e]) && (next_dirty || next_pending || (next_hold != 2'd0));
        dirty[e] <= next_dirty;
        pending[e] <= next_pending;
        hold[e] <= next_hold;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (loser_take[e]) begin
        node[e] <= loser_node;
        word[e] <= loser_word;
      end else if (winner_take[e]) begin
        node[e] <= winner_node;
        word[e] <= winner_word;
      end else if (result_take[e]) begin
        word[e].thr <= result_thr;
      end
    end
  end

endmodule
