// Work items of the union-find engine: sorted edges, rejected edges or node indices.
module uf_fetch
  import uf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  phase_t      phase,
  input  logic        phase_start,
  input  logic [10:0] edge_count,
  input  logic [10:0] split,
  input  logic        any_marked,
  output logic [1:0]  sort_enable,
  output logic [1:0]  sort_write,
  output logic [9:0]  sort_address0,
  output logic [9:0]  sort_address1,
  output logic [15:0] sort_write_data0,
  output logic [15:0] sort_write_data1,
  input  logic [15:0] sort_read_data0,
  input  logic [15:0] sort_read_data1,
  input  logic        reject_push,
  input  logic [15:0] reject_word,
  output logic [8:0]  mark_first,
  output logic [8:0]  mark_second,
  input  logic        first_marked,
  input  logic        second_marked,
  output logic        item_valid,
  output logic [15:0] item_word,
  output logic [5:0]  item_weight,
  output logic [8:0]  item_first,
  output logic [8:0]  item_second,
  output logic        item_pair,
  input  logic        item_take,
  output logic        done
);

  localparam int DEPTH = 4;

  logic        sorted_phase;
  logic        node_phase;
  logic [10:0] read_pointer;
  logic [10:0] limit;
  logic [10:0] reject_count;
  logic        reject_valid;
  logic [10:0] reject_position;
  logic [15:0] reject_data;
  logic [9:0]  node_count;

  logic        stage1_valid;
  logic        stage1_bank;
  logic        stage1_high;
  logic        stage2_valid;
  logic        stage2_bank;
  logic        stage2_high;
  logic        stage3_valid;
  logic        stage3_bank;
  logic        stage3_high;
  logic [15:0] data0;
  logic [15:0] data1;

  logic [16:0] queue [DEPTH];
  logic [2:0]  queue_count;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;

  logic        issue;
  logic        reject_bank;
  logic [15:0] captured;
  logic        keep;
  logic        push;
  logic        pop;
  logic [2:0]  in_flight;
  logic [16:0] head_entry;

  function automatic logic [8:0] other_end(input logic [8:0] index, input logic [1:0] direction);
    case (direction)
      2'd0: other_end = index + 9'd1;
      2'd1: other_end = index + 9'd32;
      2'd2: other_end = index + 9'd33;
      default: other_end = index + 9'd31;
    endcase
  endfunction

  assign sorted_phase = (phase == PHASE_UNION) || (phase == PHASE_ABSORB);
  assign node_phase = (phase == PHASE_FLATTEN) || (phase == PHASE_READOUT);
  // With no pixel marked the absorb pass has nothing to do.
  assign limit = (phase == PHASE_UNION) ? edge_count : (any_marked ? reject_count : 11'd0);

  // ISSUE
  assign in_flight = 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid);
  assign pop = item_take && sorted_phase;
  assign reject_bank = reject_position[0];
  assign issue = sorted_phase && !phase_start && (read_pointer < limit)
                 && ((queue_count - 3'(pop) + in_flight) < 3'(DEPTH))
                 && !(reject_valid && (reject_bank == read_pointer[0]));

  // SORT BANK ACCESSES
  // The reject write owns its bank for the cycle, and it never lands on an unread position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_enable <= 2'b00;
      sort_write <= 2'b00;
    end else begin
      sort_enable[0] <= (reject_valid && !reject_bank) || (issue && !read_pointer[0]);
      sort_enable[1] <= (reject_valid && reject_bank) || (issue && read_pointer[0]);
      sort_write[0] <= reject_valid && !reject_bank;
      sort_write[1] <= reject_valid && reject_bank;
    end
  end

  always_ff @(posedge clk) begin
    sort_address0 <= (reject_valid && !reject_bank) ? reject_position[10:1] : read_pointer[10:1];
    sort_address1 <= (reject_valid && reject_bank) ? reject_position[10:1] : read_pointer[10:1];
    sort_write_data0 <= reject_data;
    sort_write_data1 <= reject_data;
  end

  // REJECTED LIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
      reject_count <= '0;
    end else if (phase_start && (phase == PHASE_UNION)) begin
      reject_valid <= 1'b0;
      reject_count <= '0;
    end else begin
      reject_valid <= reject_push;
      if (reject_push) begin
        reject_count <= reject_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reject_push) begin
      reject_position <= reject_count;
      reject_data <= reject_word;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (phase_start) begin
        read_pointer <= '0;
      end else if (issue) begin
        read_pointer <= read_pointer + 11'd1;
      end
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= read_pointer[0];
    stage1_high <= (phase == PHASE_UNION) && (read_pointer >= split);
    stage2_bank <= stage1_bank;
    stage2_high <= stage1_high;
    stage3_bank <= stage2_bank;
    stage3_high <= stage2_high;
  end

  // Each bank's read data goes straight into its own flop, loaded every cycle.
  always_ff @(posedge clk) begin
    data0 <= sort_read_data0;
    data1 <= sort_read_data1;
  end

  // ABSORB FILTER
  assign captured = stage3_bank ? data1 : data0;
  assign mark_first = captured[10:2];
  assign mark_second = other_end(captured[10:2], captured[1:0]);
  assign keep = (phase != PHASE_ABSORB) || first_marked || second_marked;
  assign push = stage3_valid && keep;

  // EDGE QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else if (phase_start) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {stage3_high, captured};
    end
  end

  // NODE INDICES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_count <= '0;
    end else if (phase_start) begin
      node_count <= '0;
    end else if (item_take && node_phase) begin
      node_count <= node_count + 10'd1;
    end
  end

  // ITEM
  assign head_entry = queue[queue_read];

  always_comb begin
    if (node_phase) begin
      item_valid = !phase_start && !node_count[9];
      item_word = '0;
      item_weight = '0;
      item_first = node_count[8:0];
      item_second = '0;
      item_pair = 1'b0;
    end else begin
      item_valid = sorted_phase && !phase_start && (queue_count != '0);
      item_word = head_entry[15:0];
      item_weight = head_entry[16:11];
      item_first = head_entry[10:2];
      item_second = other_end(head_entry[10:2], head_entry[1:0]);
      item_pair = 1'b1;
    end
  end

  assign done = node_phase ? node_count[9]
                           : ((read_pointer == limit) && (in_flight == '0) && (queue_count == '0) && !reject_valid);

endmodule
