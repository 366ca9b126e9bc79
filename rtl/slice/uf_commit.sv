// Retires the head slot in item order and decides merges, rejects, marks and labels.
module uf_commit
  import uf_pkg::*;
(
  input  phase_t            phase,
  input  logic              head_ready,
  input  node_word_t [1:0]  head_root,
  input  logic [1:0]        head_pending,
  input  logic              head_pair,
  input  logic [5:0]        head_weight,
  input  logic [15:0]       head_word,
  input  logic [8:0]        head_first,
  input  logic [9:0]        min_size,
  input  logic              broadcast_valid,
  input  logic [8:0]        broadcast_loser,
  input  logic [8:0]        broadcast_winner,
  input  logic              table_room,
  input  logic              label_ready,
  output logic              retire,
  output logic              loser_valid,
  output logic              loser_side,
  output logic [8:0]        loser_node,
  output node_word_t        loser_word,
  output logic              winner_valid,
  output logic              winner_side,
  output logic [8:0]        winner_node,
  output node_word_t        winner_word,
  output logic              winner_pending,
  output commit_broadcast_t next_broadcast,
  output logic              threshold_start,
  output logic [9:0]        threshold_size,
  output logic              reject_push,
  output logic [15:0]       reject_word,
  output logic              mark_shift,
  output logic              mark_in,
  output logic              label_push,
  output logic [8:0]        label
);

  node_word_t a;
  node_word_t b;
  logic       same;
  logic       broadcast_hit;
  logic [8:0] scaled_weight;
  logic       pass_a;
  logic       pass_b;
  logic       fail_a;
  logic       fail_b;
  logic       union_merge;
  logic       union_reject;
  logic       absorb_merge;
  logic       merge;
  logic       labelled;
  logic       label_write;
  logic       a_wins;
  logic [8:0] win;
  logic [3:0] win_rank;
  node_word_t lose;
  logic [3:0] new_rank;
  logic [9:0] new_size;

  assign a = head_root[0];
  assign b = head_root[1];
  assign same = a.parent == b.parent;

  // The lanes take the broadcast of the previous commit only at the end of this cycle.
  assign broadcast_hit = broadcast_valid
                         && ((a.parent == broadcast_loser) || (a.parent == broadcast_winner)
                             || (head_pair && ((b.parent == broadcast_loser) || (b.parent == broadcast_winner))));

  // MERGE RULES
  // A pending threshold holds its lower bound 8w, so a pass on it is exact and only a fail must wait.
  assign scaled_weight = {head_weight, 3'd0};
  assign pass_a = scaled_weight <= a.thr;
  assign pass_b = scaled_weight <= b.thr;
  assign fail_a = !pass_a && !head_pending[0];
  assign fail_b = !pass_b && !head_pending[1];
  assign union_merge = !same && pass_a && pass_b;
  assign union_reject = !same && (fail_a || fail_b);
  assign absorb_merge = !same && ((a.size < min_size) || (b.size < min_size));
  assign labelled = a.size == 10'd0;

  always_comb begin
    retire = 1'b0;
    merge = 1'b0;
    label_write = 1'b0;
    if (head_ready && !broadcast_hit) begin
      case (phase)
        PHASE_UNION: begin
          merge = union_merge && table_room;
          retire = same || union_reject || merge;
        end
        PHASE_ABSORB: begin
          merge = absorb_merge && table_room;
          retire = !absorb_merge || merge;
        end
        PHASE_FLATTEN: begin
          retire = 1'b1;
        end
        PHASE_READOUT: begin
          label_write = !labelled && table_room && label_ready;
          retire = label_ready && (labelled || table_room);
        end
        default: begin
        end
      endcase
    end
  end

  // UNION BY RANK
  assign a_wins = (a.rank > b.rank) || ((a.rank == b.rank) && (a.parent < b.parent));
  assign win = a_wins ? a.parent : b.parent;
  assign win_rank = a_wins ? a.rank : b.rank;
  assign lose = a_wins ? b : a;
  assign new_rank = ((a.rank == b.rank) && (win_rank != 4'd15)) ? win_rank + 4'd1 : win_rank;
  assign new_size = a.size + b.size;

  // TABLE WRITES
  // The sides tell the table which head root each write goes to, so it can match both roots early.
  always_comb begin
    loser_valid = merge || label_write;
    loser_side = !label_write && a_wins;
    winner_valid = merge;
    winner_side = !a_wins;
    winner_node = win;
    winner_word = {(phase == PHASE_UNION) ? scaled_weight : 9'd0, new_size, new_rank, win};
    winner_pending = phase == PHASE_UNION;
    if (label_write) begin
      loser_node = a.parent;
      loser_word = {head_first, 10'd0, a.rank, a.parent};
    end else begin
      loser_node = lose.parent;
      loser_word = {lose.thr, lose.size, lose.rank, win};
    end
  end

  // BROADCAST
  always_comb begin
    next_broadcast.valid = merge || label_write;
    next_broadcast.pending = merge && (phase == PHASE_UNION);
    if (label_write) begin
      next_broadcast.loser = a.parent;
      next_broadcast.winner = a.parent;
      next_broadcast.word = loser_word;
    end else begin
      next_broadcast.loser = lose.parent;
      next_broadcast.winner = win;
      next_broadcast.word = winner_word;
    end
  end

  assign threshold_start = merge && (phase == PHASE_UNION);
  assign threshold_size = new_size;

  // REJECTS, MARKS, LABELS
  assign reject_push = retire && (phase == PHASE_UNION) && union_reject;
  assign reject_word = head_word;
  assign mark_shift = retire && (phase == PHASE_FLATTEN);
  assign mark_in = a.size < min_size;
  assign label_push = retire && (phase == PHASE_READOUT);
  assign label = labelled ? a.thr : head_first;

endmodule
