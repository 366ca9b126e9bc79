// Newest words of recently written or read roots, one entry per node, forwarded to returning reads.
module uf_write_table
  import uf_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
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
  input  node_word_t [1:0]       lookup_word,
  output logic [1:0]             bank_at_root,
  output logic [1:0]             bank_found,
  output logic [1:0][8:0]        bank_parent,
  output node_word_t [1:0]       bank_root_word,
  output logic [1:0]             bank_pending,
  output logic                   room,
  output logic                   empty
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] hold;
  logic [ENTRIES-1:0] root;
  logic [8:0]         node [ENTRIES];
  node_word_t         word [ENTRIES];

  logic [ENTRIES-1:0] loser_match;
  logic [ENTRIES-1:0] winner_match;
  logic [ENTRIES-1:0] clean;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] pick_first;
  logic [ENTRIES-1:0] pick_second;
  logic [ENTRIES-1:0] loser_take;
  logic [ENTRIES-1:0] winner_take;
  logic [ENTRIES-1:0] result_take;
  logic [1:0]         forward_hit;
  node_word_t [1:0]   forward_word;
  logic [1:0]         forward_pending;
  logic [1:0]         parent_hit;
  node_word_t [1:0]   parent_word;
  logic [1:0]         parent_pending;
  logic               loser_root;
  logic [ENTRIES-1:0] granted_entry;
  logic [1:0]         fill_ready;
  logic               fill;
  logic [8:0]         fill_node;
  node_word_t         fill_word;
  logic [ENTRIES-1:0] fill_free;
  logic [ENTRIES-1:0] fill_take;
  logic [ENTRIES-1:0] bank_ready [2];
  logic [ENTRIES-1:0] bank_pick [2];
  int                 free_count;

  // ALLOCATION
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      loser_match[e] = valid[e] && (node[e] == loser_node);
      winner_match[e] = valid[e] && (node[e] == winner_node);
    end
  end

  // Free entries go first, then clean ones, and never an entry of either root of the commit.
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [ENTRIES-1:0] choose(input logic [ENTRIES-1:0] free, input logic [ENTRIES-1:0] spare);
    choose = (free != '0) ? lowest(free) : lowest(spare);
  endfunction

  assign clean = valid & ~dirty & ~pending & ~hold;
  assign victim = ~loser_match & ~winner_match;
  assign pick_first = choose(~valid & victim, clean & victim);
  assign pick_second = choose(~valid & victim & ~pick_first, clean & victim & ~pick_first);

  assign loser_take = !loser_valid ? '0 : ((loser_match != '0) ? loser_match : pick_first);
  always_comb begin
    if (!winner_valid) begin
      winner_take = '0;
    end else if (winner_match != '0) begin
      winner_take = winner_match;
    end else if (loser_valid && (loser_match == '0)) begin
      winner_take = pick_second;
    end else begin
      winner_take = pick_first;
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
      free_count = free_count + int'(!valid[e] || clean[e]);
    end
  end

  assign room = free_count >= 2;
  assign empty = (valid & (dirty | pending | hold)) == '0;

  // THRESHOLD RESULT
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      result_take[e] = result_valid && (result_entry == ENTRY_WIDTH'(e)) && valid[e] && pending[e]
                       && (node[e] == result_node) && (word[e][22:13] == result_size);
    end
  end

  // WRITE REQUESTS, LOWEST ENTRY FIRST
  for (genvar bank = 0; bank < 2; bank++) begin : g_request
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_ready[bank][e] = valid[e] && dirty[e] && !pending[e] && (node[e][0] == 1'(bank));
      end
      bank_pick[bank] = lowest(bank_ready[bank]);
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
  // The table word replaces the bank word, and a parent that the table holds as a root ends the find.
  for (genvar bank = 0; bank < 2; bank++) begin : g_forward
    always_comb begin
      forward_hit[bank] = 1'b0;
      forward_pending[bank] = 1'b0;
      forward_word[bank] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid[e] && (node[e] == lookup_node[bank])) begin
          forward_hit[bank] = 1'b1;
          forward_pending[bank] = forward_pending[bank] | pending[e];
          forward_word[bank] = forward_word[bank] | word[e];
        end
      end
      if (!forward_hit[bank]) begin
        forward_word[bank] = lookup_word[bank];
      end
    end

    always_comb begin
      parent_hit[bank] = 1'b0;
      parent_pending[bank] = 1'b0;
      parent_word[bank] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid[e] && root[e] && (node[e] == forward_word[bank][8:0])) begin
          parent_hit[bank] = 1'b1;
          parent_pending[bank] = parent_pending[bank] | pending[e];
          parent_word[bank] = parent_word[bank] | word[e];
        end
      end
    end

    assign bank_parent[bank] = forward_word[bank][8:0];
    assign bank_at_root[bank] = forward_word[bank][8:0] == lookup_node[bank];
    assign bank_found[bank] = bank_at_root[bank] || parent_hit[bank];
    assign bank_root_word[bank] = bank_at_root[bank] ? forward_word[bank] : parent_word[bank];
    assign bank_pending[bank] = bank_at_root[bank] ? forward_pending[bank] : parent_pending[bank];
  end

  // ROOT FILL
  // One returning root a cycle is kept, unless a commit writes that node in the same cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_fill
    assign fill_ready[bank] = lookup_valid[bank] && !forward_hit[bank] && (lookup_word[bank][8:0] == lookup_node[bank])
                              && !(loser_valid && (loser_node == lookup_node[bank]))
                              && !(winner_valid && (winner_node == lookup_node[bank]));
  end

  assign fill_free = ~valid & ~loser_take & ~winner_take;
  assign fill = (fill_ready != 2'b00) && (fill_free != '0);
  assign fill_node = fill_ready[0] ? lookup_node[0] : lookup_node[1];
  assign fill_word = fill_ready[0] ? lookup_word[0] : lookup_word[1];
  assign fill_take = fill ? lowest(fill_free) : '0;

  assign granted_entry = (bank_pick[0] & {ENTRIES{write_grant[0]}}) | (bank_pick[1] & {ENTRIES{write_grant[1]}});

  // ENTRY UPDATE
  // A commit overrides the grant and the threshold result of the same cycle, because its word is newer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      pending <= '0;
      hold <= '0;
    end else if (flush) begin
      valid <= '0;
      dirty <= '0;
      pending <= '0;
      hold <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic granted;

        granted = granted_entry[e];
        valid[e] <= valid[e] || loser_take[e] || winner_take[e] || fill_take[e];
        hold[e] <= granted;
        if (loser_take[e]) begin
          dirty[e] <= 1'b1;
          pending[e] <= 1'b0;
        end else if (winner_take[e]) begin
          dirty[e] <= 1'b1;
          pending[e] <= winner_pending;
        end else if (fill_take[e]) begin
          dirty[e] <= 1'b0;
          pending[e] <= 1'b0;
        end else begin
          dirty[e] <= dirty[e] && !granted;
          pending[e] <= pending[e] && !result_take[e];
        end
      end
    end
  end

  // A label is written through the loser port and stays a root.
  assign loser_root = loser_word[8:0] == loser_node;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (loser_take[e]) begin
        node[e] <= loser_node;
        word[e] <= loser_word;
        root[e] <= loser_root;
      end else if (winner_take[e]) begin
        node[e] <= winner_node;
        word[e] <= winner_word;
        root[e] <= 1'b1;
      end else if (fill_take[e]) begin
        node[e] <= fill_node;
        word[e] <= fill_word;
        root[e] <= 1'b1;
      end else if (result_take[e]) begin
        word[e] <= {result_thr, word[e][22:0]};
      end
    end
  end

endmodule
