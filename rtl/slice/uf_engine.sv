// Union-find engine of the segmentation slice, from the union pass to the label readout.
module uf_engine
  import uf_pkg::*;
#(
  parameter int UF_SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic [11:0] k,
  input  logic [9:0]  min_size,
  input  logic [15:0] tile_id,
  input  logic        sort_done,
  input  logic [10:0] split,
  input  logic [10:0] edge_count,
  output logic [1:0]  sort_enable,
  output logic [1:0]  sort_write,
  output logic [9:0]  sort_address0,
  output logic [9:0]  sort_address1,
  output logic [15:0] sort_write_data0,
  output logic [15:0] sort_write_data1,
  input  logic [15:0] sort_read_data0,
  input  logic [15:0] sort_read_data1,
  output logic        l_request,
  output logic        l_valid,
  output logic [31:0] l_data,
  output logic        l_last,
  input  logic        l_credit,
  output logic        done
);

  localparam int HEAD_WIDTH = (UF_SLOTS > 8) ? 4 : ((UF_SLOTS > 4) ? 3 : 2);
  localparam int LANES = 2 * UF_SLOTS;
  localparam int ENTRIES = 8;
  localparam int ENTRY_WIDTH = 3;

  // PHASE CONTROL
  phase_t     phase;
  logic       phase_start;
  logic [8:0] init_count;
  logic       sort_seen;
  logic       drained;
  logic       readout_done;
  logic       any_marked;

  // WORK ITEMS AND SLOTS
  logic                  item_valid;
  logic [15:0]           item_word;
  logic [5:0]            item_weight;
  logic [8:0]            item_first;
  logic [8:0]            item_second;
  logic                  item_pair;
  logic                  fetch_done;
  logic                  allocate;
  logic [UF_SLOTS-1:0]   head;        // one-hot
  logic [UF_SLOTS-1:0]   head_older;  // slots at or above the head
  logic [HEAD_WIDTH-1:0] tail;
  logic                  compress_enable;

  logic [UF_SLOTS-1:0]                slot_busy;
  logic [UF_SLOTS-1:0]                slot_ready;
  logic [UF_SLOTS-1:0][1:0]           slot_request;
  logic [UF_SLOTS-1:0][1:0]           slot_request_write;
  logic [UF_SLOTS-1:0][1:0][8:0]      slot_request_node;
  node_word_t [UF_SLOTS-1:0][1:0]     slot_root;
  logic [UF_SLOTS-1:0][1:0]           slot_pending;
  logic [UF_SLOTS-1:0][15:0]          slot_word;
  logic [UF_SLOTS-1:0][5:0]           slot_weight;
  logic [UF_SLOTS-1:0][8:0]           slot_first;
  logic [UF_SLOTS-1:0]                slot_pair;
  logic [UF_SLOTS-1:0][1:0]           slot_grant;
  logic [UF_SLOTS-1:0]                slot_allocate;
  logic [UF_SLOTS-1:0]                slot_retire;
  logic                               head_ready;
  node_word_t [1:0]                   head_root;
  logic [1:0]                         head_pending;
  logic                               head_slot_ready;
  logic                               head_pair;
  logic [5:0]                         head_weight;
  logic [15:0]                        head_word;
  logic [8:0]                         head_first;

  logic [LANES-1:0]      lane_request;
  logic [LANES-1:0]      lane_write;
  logic [LANES-1:0][8:0] lane_node;
  logic [LANES-1:0][8:0] lane_root;
  logic [1:0][LANES-1:0] bank_lane_request;
  logic [1:0][LANES-1:0] bank_lane_grant;

  // NODE BANKS
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  node_word_t [1:0] bank_write_word;
  node_word_t [1:0] bank_read_word;
  logic [1:0]       stage1_read;
  logic [1:0][8:0]  stage1_node;
  logic [1:0]       stage2_read;
  logic [1:0][8:0]  stage2_node;
  logic [1:0]       data_valid;
  logic [1:0][8:0]  data_node;
  node_word_t [1:0] data_word;
  logic [1:0]       bank_at_root;
  logic [1:0]       bank_found;
  logic [1:0][8:0]  bank_parent;
  node_word_t [1:0] bank_root_word;
  logic [1:0]       bank_pending;

  logic [1:0]       access_valid;
  logic [1:0]       access_write;
  logic [1:0][8:0]  access_node;
  node_word_t [1:0] access_word;
  logic [8:0]       init_thr;

  // WRITE TABLE
  logic [1:0][8:0]        commit_node;
  logic [1:0]             table_request;
  logic [1:0][8:0]        table_node;
  node_word_t [1:0]       table_word;
  logic [1:0]             table_grant;
  logic                   table_room;
  logic                   table_empty;
  logic [ENTRY_WIDTH-1:0] winner_entry;

  // COMMIT
  logic              retire;
  logic              loser_valid;
  logic              loser_side;
  logic [8:0]        loser_node;
  node_word_t        loser_word;
  logic              winner_valid;
  logic              winner_side;
  logic [8:0]        winner_node;
  node_word_t        winner_word;
  logic              winner_pending;
  commit_broadcast_t next_broadcast;
  commit_broadcast_t commit_broadcast;
  logic              threshold_start;
  logic [9:0]        threshold_size;
  logic              reject_push;
  logic [15:0]       reject_word;
  logic              mark_shift;
  logic              mark_in;
  logic              label_push;
  logic [8:0]        label;
  logic              label_ready;
  logic              readout_start;

  // THRESHOLD
  logic                   threshold_busy;
  logic                   result_valid;
  logic [8:0]             result_node;
  logic [9:0]             result_size;
  logic [ENTRY_WIDTH-1:0] result_entry;
  logic [8:0]             result_thr;
  threshold_broadcast_t   threshold_broadcast;

  // MARKS
  logic [8:0] mark_first;
  logic [8:0] mark_second;
  logic       first_marked;
  logic       second_marked;

  // PHASES
  assign drained = fetch_done && (slot_busy == '0) && table_empty && !threshold_busy && !commit_broadcast.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      phase_start <= 1'b0;
      init_count <= '0;
      sort_seen <= 1'b0;
    end else begin
      phase_start <= 1'b0;
      if (sort_done) begin
        sort_seen <= 1'b1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (tile_start) begin
            phase <= PHASE_INIT;
            init_count <= '0;
            sort_seen <= 1'b0;
          end
        end

        PHASE_INIT: begin
          init_count <= init_count + 9'd1;
          if (init_count == 9'd255) begin
            phase <= PHASE_SORT;
          end
        end

        PHASE_SORT: begin
          if (sort_seen || sort_done) begin
            phase <= PHASE_UNION;
            phase_start <= 1'b1;
            sort_seen <= 1'b0;
          end
        end

        PHASE_UNION: begin
          if (!phase_start && drained) begin
            phase <= PHASE_FLATTEN;
            phase_start <= 1'b1;
          end
        end

        PHASE_FLATTEN: begin
          if (!phase_start && drained) begin
            phase <= PHASE_ABSORB;
            phase_start <= 1'b1;
          end
        end

        PHASE_ABSORB: begin
          if (!phase_start && drained) begin
            phase <= PHASE_READOUT;
            phase_start <= 1'b1;
          end
        end

        PHASE_READOUT: begin
          if (readout_done) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign done = readout_done;
  assign compress_enable = phase != PHASE_READOUT;

  // ITEM FETCH
  uf_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .phase_start      (phase_start),
    .edge_count       (edge_count),
    .split            (split),
    .any_marked       (any_marked),
    .sort_enable      (sort_enable),
    .sort_write       (sort_write),
    .sort_address0    (sort_address0),
    .sort_address1    (sort_address1),
    .sort_write_data0 (sort_write_data0),
    .sort_write_data1 (sort_write_data1),
    .sort_read_data0  (sort_read_data0),
    .sort_read_data1  (sort_read_data1),
    .reject_push      (reject_push),
    .reject_word      (reject_word),
    .mark_first       (mark_first),
    .mark_second      (mark_second),
    .first_marked     (first_marked),
    .second_marked    (second_marked),
    .item_valid       (item_valid),
    .item_word        (item_word),
    .item_weight      (item_weight),
    .item_first       (item_first),
    .item_second      (item_second),
    .item_pair        (item_pair),
    .item_take        (allocate),
    .done             (fetch_done)
  );

  // SLOT ORDER
  assign allocate = item_valid && !slot_busy[tail];

  // The head is kept one-hot, with the age mask of the arbiters beside it, so no head decode
  // sits in front of the commit or the arbiters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= UF_SLOTS'(1);
      head_older <= '1;
      tail <= '0;
    end else begin
      if (allocate) begin
        tail <= (tail == HEAD_WIDTH'(UF_SLOTS - 1)) ? '0 : tail + 1'b1;
      end
      if (retire) begin
        head <= {head[UF_SLOTS-2:0], head[UF_SLOTS-1]};
        head_older <= head[UF_SLOTS-1] ? '1 : (head_older & ~head);
      end
    end
  end

  // SLOTS
  for (genvar s = 0; s < UF_SLOTS; s++) begin : g_slot
    assign slot_allocate[s] = allocate && (tail == HEAD_WIDTH'(s));
    assign slot_retire[s] = retire && head[s];

    uf_slot u_slot (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .allocate            (slot_allocate[s]),
      .item_word           (item_word),
      .item_weight         (item_weight),
      .item_first          (item_first),
      .item_second         (item_second),
      .item_pair           (item_pair),
      .compress_enable     (compress_enable),
      .retire              (slot_retire[s]),
      .bank_at_root        (bank_at_root),
      .bank_found          (bank_found),
      .bank_parent         (bank_parent),
      .bank_root_word      (bank_root_word),
      .bank_pending        (bank_pending),
      .grant               (slot_grant[s]),
      .commit_broadcast    (commit_broadcast),
      .threshold_broadcast (threshold_broadcast),
      .busy                (slot_busy[s]),
      .ready               (slot_ready[s]),
      .pair                (slot_pair[s]),
      .request             (slot_request[s]),
      .request_write       (slot_request_write[s]),
      .request_node        (slot_request_node[s]),
      .root_word           (slot_root[s]),
      .pending             (slot_pending[s]),
      .word                (slot_word[s]),
      .weight              (slot_weight[s]),
      .first               (slot_first[s])
    );

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign lane_request[2*s+l] = slot_request[s][l];
      assign lane_write[2*s+l] = slot_request_write[s][l];
      assign lane_node[2*s+l] = slot_request_node[s][l];
      assign lane_root[2*s+l] = slot_root[s][l].parent;
      assign slot_grant[s][l] = bank_lane_grant[0][2*s+l] || bank_lane_grant[1][2*s+l];
    end
  end

  // BANK ARBITRATION
  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    for (genvar j = 0; j < LANES; j++) begin : g_request
      assign bank_lane_request[b][j] = lane_request[j] && (lane_node[j][0] == 1'(b));
    end

    uf_bank_arbiter #(
      .SLOTS (UF_SLOTS)
    ) u_arbiter (
      .table_request (table_request[b]),
      .table_node    (table_node[b]),
      .table_word    (table_word[b]),
      .older         (head_older),
      .lane_request  (bank_lane_request[b]),
      .lane_write    (lane_write),
      .lane_node     (lane_node),
      .lane_root     (lane_root),
      .table_grant   (table_grant[b]),
      .lane_grant    (bank_lane_grant[b]),
      .access_valid  (access_valid[b]),
      .access_write  (access_write[b]),
      .access_node   (access_node[b]),
      .access_word   (access_word[b])
    );
  end

  // NODE BANK ACCESS
  // Init writes both banks at once and owns them, since nothing else runs in that phase.
  assign init_thr = (k > 12'd63) ? 9'd511 : {k[5:0], 3'd0};

  for (genvar b = 0; b < 2; b++) begin : g_access
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        stage1_read[b] <= 1'b0;
        stage2_read[b] <= 1'b0;
        data_valid[b] <= 1'b0;
      end else begin
        bank_enable[b] <= (phase == PHASE_INIT) || access_valid[b];
        bank_write[b] <= (phase == PHASE_INIT) || access_write[b];
        stage1_read[b] <= (phase != PHASE_INIT) && access_valid[b] && !access_write[b];
        stage2_read[b] <= stage1_read[b];
        data_valid[b] <= stage2_read[b];
      end
    end

    always_ff @(posedge clk) begin
      if (phase == PHASE_INIT) begin
        bank_address[b] <= init_count[7:0];
        bank_write_word[b] <= {init_thr, 10'd1, 4'd0, init_count[7:0], 1'(b)};
      end else begin
        bank_address[b] <= access_node[b][8:1];
        bank_write_word[b] <= access_word[b];
      end
      stage1_node[b] <= access_node[b];
      stage2_node[b] <= stage1_node[b];
      data_node[b] <= stage2_node[b];
      data_word[b] <= bank_read_word[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rmu_sram_256x32 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_word[b]),
      .read_data  (bank_read_word[b])
    );
  end

  // WRITE TABLE
  assign commit_node[0] = head_root[0].parent;
  assign commit_node[1] = head_root[1].parent;

  uf_write_table #(
    .ENTRIES     (ENTRIES),
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (tile_start),
    .commit_node      (commit_node),
    .loser_valid      (loser_valid),
    .loser_side       (loser_side),
    .loser_node       (loser_node),
    .loser_word       (loser_word),
    .winner_valid     (winner_valid),
    .winner_side      (winner_side),
    .winner_node      (winner_node),
    .winner_word      (winner_word),
    .winner_pending   (winner_pending),
    .winner_entry     (winner_entry),
    .result_valid     (result_valid),
    .result_entry     (result_entry),
    .result_node      (result_node),
    .result_size      (result_size),
    .result_thr       (result_thr),
    .write_request    (table_request),
    .write_node       (table_node),
    .write_word       (table_word),
    .write_grant      (table_grant),
    .next_lookup_node (stage2_node),
    .lookup_valid     (data_valid),
    .lookup_node      (data_node),
    .lookup_word      (data_word),
    .bank_at_root     (bank_at_root),
    .bank_found       (bank_found),
    .bank_parent      (bank_parent),
    .bank_root_word   (bank_root_word),
    .bank_pending     (bank_pending),
    .room             (table_room),
    .empty            (table_empty)
  );

  // COMMIT
  // HEAD SLOT
  always_comb begin
    head_root = '0;
    head_pending = '0;
    head_slot_ready = 1'b0;
    head_pair = 1'b0;
    head_weight = '0;
    head_word = '0;
    head_first = '0;
    for (int s = 0; s < UF_SLOTS; s++) begin
      head_root = head_root | ({64{head[s]}} & slot_root[s]);
      head_pending = head_pending | ({2{head[s]}} & slot_pending[s]);
      head_slot_ready = head_slot_ready | (head[s] & slot_ready[s]);
      head_pair = head_pair | (head[s] & slot_pair[s]);
      head_weight = head_weight | ({6{head[s]}} & slot_weight[s]);
      head_word = head_word | ({16{head[s]}} & slot_word[s]);
      head_first = head_first | ({9{head[s]}} & slot_first[s]);
    end
  end

  assign head_ready = head_slot_ready && !phase_start;

  uf_commit u_commit (
    .phase            (phase),
    .head_ready       (head_ready),
    .head_root        (head_root),
    .head_pending     (head_pending),
    .head_pair        (head_pair),
    .head_weight      (head_weight),
    .head_word        (head_word),
    .head_first       (head_first),
    .min_size         (min_size),
    .broadcast_valid  (commit_broadcast.valid),
    .broadcast_loser  (commit_broadcast.loser),
    .broadcast_winner (commit_broadcast.winner),
    .table_room       (table_room),
    .label_ready      (label_ready),
    .retire           (retire),
    .loser_valid      (loser_valid),
    .loser_side       (loser_side),
    .loser_node       (loser_node),
    .loser_word       (loser_word),
    .winner_valid     (winner_valid),
    .winner_side      (winner_side),
    .winner_node      (winner_node),
    .winner_word      (winner_word),
    .winner_pending   (winner_pending),
    .next_broadcast   (next_broadcast),
    .threshold_start  (threshold_start),
    .threshold_size   (threshold_size),
    .reject_push      (reject_push),
    .reject_word      (reject_word),
    .mark_shift       (mark_shift),
    .mark_in          (mark_in),
    .label_push       (label_push),
    .label            (label)
  );

  // BROADCAST REGISTERS
  // The threshold result reaches the table entry and this register at the same edge, so no read misses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_broadcast <= '0;
      threshold_broadcast <= '0;
    end else begin
      commit_broadcast <= next_broadcast;
      threshold_broadcast <= {result_valid, result_node, result_size, result_thr};
    end
  end

  // THRESHOLD
  uf_threshold #(
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_threshold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .k            (k),
    .start        (threshold_start),
    .start_node   (winner_node),
    .start_size   (threshold_size),
    .start_weight (head_weight),
    .start_entry  (winner_entry),
    .busy         (threshold_busy),
    .result_valid (result_valid),
    .result_node  (result_node),
    .result_size  (result_size),
    .result_entry (result_entry),
    .result_thr   (result_thr)
  );

  // MARKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_marked <= 1'b0;
    end else if (phase_start && (phase == PHASE_FLATTEN)) begin
      any_marked <= 1'b0;
    end else if (mark_shift && mark_in) begin
      any_marked <= 1'b1;
    end
  end

  uf_marks u_marks (
    .clk           (clk),
    .scan_en       (scan_en),
    .shift         (mark_shift),
    .mark_in       (mark_in),
    .first         (mark_first),
    .second        (mark_second),
    .first_marked  (first_marked),
    .second_marked (second_marked)
  );

  // READOUT
  assign readout_start = phase_start && (phase == PHASE_READOUT);

  uf_readout u_readout (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (readout_start),
    .tile_id     (tile_id),
    .label_push  (label_push),
    .label       (label),
    .label_ready (label_ready),
    .l_credit    (l_credit),
    .l_request   (l_request),
    .l_valid     (l_valid),
    .l_data      (l_data),
    .l_last      (l_last),
    .done        (readout_done)
  );

endmodule
