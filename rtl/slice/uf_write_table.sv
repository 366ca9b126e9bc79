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
  input  logic [1:0][8:0]        commit_node,
  input  logic                   loser_valid,
  input  logic                   loser_side,
  input  logic [8:0]             loser_node,
  input  node_word_t             loser_word,
  input  logic                   winner_valid,
  input  logic                   winner_side,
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
  input  logic [1:0][8:0]        next_lookup_node,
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

  logic [1:0][ENTRIES-1:0] commit_match;
  logic [ENTRIES-1:0] loser_match;
  logic [ENTRIES-1:0] winner_match;
  logic [ENTRIES-1:0] clean;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_second;
  logic [ENTRIES-1:0] spare;
  logic [ENTRIES-1:0] spare_first;
  logic [ENTRIES-1:0] spare_second;
  logic [ENTRIES-1:0] pick_first;
  logic [ENTRIES-1:0] pick_second;
  logic [ENTRIES-1:0] loser_take;
  logic [ENTRIES-1:0] winner_take;
  logic [ENTRIES-1:0] result_take;
  logic [ENTRIES-1:0] forward_match [2];
  logic [ENTRIES-1:0] next_match [2];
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
  logic [ENTRIES-1:0] fill_slot;
  logic [ENTRIES-1:0] fill_take;
  logic [ENTRIES-1:0] bank_ready [2];
  logic [ENTRIES-1:0] bank_pick [2];
  int                 free_count;

  // ALLOCATION
  // Both roots of the head are compared with every entry before the merge picks the loser,
  // so the pick only selects between two match vectors.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      commit_match[0][e] = valid[e] && (node[e] == commit_node[0]);
      commit_match[1][e] = valid[e] && (node[e] == commit_node[1]);
    end
  end

  assign loser_match = loser_side ? commit_match[1] : commit_match[0];
  assign winner_match = winner_side ? commit_match[1] : commit_match[0];

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] vector);
    highest = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (vector[e]) begin
        highest = '0;
        highest[e] = 1'b1;
      end
    end
  endfunction

  // Free entries go first, then clean ones, and never an entry of either root of the commit.
  // A matching entry is valid, so only the clean choice waits for the compare.
  assign clean = valid & ~dirty & ~pending & ~hold;
  assign victim = ~loser_match & ~winner_match;
  assign free_first = lowest(~valid);
  assign free_second = lowest(~valid & ~free_first);
  assign spare = clean & victim;
  assign spare_first = lowest(spare);
  assign spare_second = lowest(spare & ~spare_first);
  assign pick_first = (free_first != '0) ? free_first : spare_first;
  assign pick_second = (free_second != '0) ? free_second : ((free_first != '0) ? spare_first : spare_second);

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

  // FORWARD MATCH
  // The entry match of a returning read is registered one cycle ahead from the tag pipeline,
  // against the entries as this cycle's updates leave them.
  for (genvar bank = 0; bank < 2; bank++) begin : g_match
    logic [1:0] commit_hit;
    logic       loser_hit;
    logic       winner_hit;
    logic       fill_hit;

    assign commit_hit[0] = commit_node[0] == next_lookup_node[bank];
    assign commit_hit[1] = commit_node[1] == next_lookup_node[bank];
    assign loser_hit = loser_side ? commit_hit[1] : commit_hit[0];
    assign winner_hit = winner_side ? commit_hit[1] : commit_hit[0];
    assign fill_hit = fill_node == next_lookup_node[bank];

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (loser_take[e]) begin
          next_match[bank][e] = loser_hit;
        end else if (winner_take[e]) begin
          next_match[bank][e] = winner_hit;
        end else if (fill_take[e]) begin
          next_match[bank][e] = fill_hit;
        end else begin
          next_match[bank][e] = valid[e] && (node[e] == next_lookup_node[bank]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_match[bank] <= '0;
      end else if (flush) begin
        forward_match[bank] <= '0;
      end else begin
        forward_match[bank] <= next_match[bank];
      end
    end
  end

  // FORWARDING
  // The table word replaces the bank word, and a parent that the table holds as a root ends the find.
  for (genvar bank = 0; bank < 2; bank++) begin : g_forward
    always_comb begin
      forward_hit[bank] = forward_match[bank] != '0;
      forward_pending[bank] = (forward_match[bank] & pending) != '0;
      forward_word[bank] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        forward_word[bank] = forward_word[bank] | ({32{forward_match[bank][e]}} & word[e]);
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
  // One returning root a cycle is kept in the highest free entry, unless a commit writes that
  // node in the same cycle. Commits take free entries from the lowest, so the fill loses its
  // entry to a commit only when no other entry is free.
  for (genvar bank = 0; bank < 2; bank++) begin : g_fill
    assign fill_ready[bank] = lookup_valid[bank] && !forward_hit[bank] && (lookup_word[bank][8:0] == lookup_node[bank])
                              && !(loser_valid && (loser_node == lookup_node[bank]))
                              && !(winner_valid && (winner_node == lookup_node[bank]));
  end

  assign fill_slot = highest(~valid);
  assign fill = fill_ready != 2'b00;
  assign fill_node = fill_ready[0] ? lookup_node[0] : lookup_node[1];
  assign fill_word = fill_ready[0] ? lookup_word[0] : lookup_word[1];
  assign fill_take = fill ? (fill_slot & ~loser_take & ~winner_take) : '0;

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
