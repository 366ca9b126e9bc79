// Counting-sort scatter of pass-2 edges into the two sort banks through per-bank write queues.
module slice_scatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             enable,
  input  logic             head_valid,
  input  logic [27:0]      head_data,
  input  logic [3:0][10:0] offsets,
  output logic             pop,
  output logic [1:0]       bank_enable,
  output logic [1:0][9:0]  bank_address,
  output logic [1:0][15:0] bank_data,
  output logic             drained
);

  localparam int                   POINTER_BITS = 3;
  localparam int                   QUEUE_DEPTH  = 1 << POINTER_BITS;
  localparam int                   ROOM_BITS    = POINTER_BITS + 1;
  localparam logic [ROOM_BITS-1:0] ROOM_FULL    = ROOM_BITS'(QUEUE_DEPTH);

  logic [9:0]  pop_count;
  logic        popped_all;
  logic [3:0]  head_edge_valid;
  logic [5:0]  head_weight [4];
  logic [1:0]  rank [4];
  logic [3:0]  head_bank;
  logic [2:0]  head_count [2];

  logic        place_valid;
  logic [3:0]  place_edge_valid;
  logic [3:0]  place_bank;
  logic [10:0] place_position [4];
  logic [15:0] place_word [4];

  logic                    push_member [2][4];
  logic [1:0]              push_slot [2][4];
  logic [2:0]              push_count [2];
  logic [25:0]             queue_entry [2][QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [2];
  logic [POINTER_BITS-1:0] read_pointer [2];
  logic [ROOM_BITS-1:0]    queue_fill [2];
  logic [ROOM_BITS-1:0]    room [2];
  logic [1:0]              drain;

  // HEAD EDGES
  // Edges of one beat that share a weight are ranked in direction order, which keeps the sort stable.
  assign head_edge_valid = head_data[27:24];

  always_comb begin
    for (int e = 0; e < 4; e++)
      head_weight[e] = head_data[6*e +: 6];
    for (int e = 0; e < 4; e++) begin
      rank[e] = 2'd0;
      for (int f = 0; f < e; f++) begin
        if (head_edge_valid[f] && head_weight[f] == head_weight[e])
          rank[e] = rank[e] + 2'd1;
      end
      head_bank[e] = offsets[e][0] ^ rank[e][0];
    end
    for (int q = 0; q < 2; q++) begin
      head_count[q] = 3'd0;
      for (int e = 0; e < 4; e++) begin
        if (head_edge_valid[e] && head_bank[e] == q[0])
          head_count[q] = head_count[q] + 3'd1;
      end
    end
  end

  // BEAT ADMISSION
  // The histogram moves the head's offsets on in the cycle of the pop, so the next head
  // already sees them and its bank split is exact.
  assign popped_all = pop_count[9];
  assign pop        = enable && head_valid && !popped_all && room[0] >= ROOM_BITS'(head_count[0]) && room[1] >= ROOM_BITS'(head_count[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pop_count <= 10'd0;
    else if (clear)
      pop_count <= 10'd0;
    else if (pop)
      pop_count <= pop_count + 10'd1;
  end

  // PLACE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      place_valid <= 1'b0;
    else
      place_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      place_edge_valid <= head_edge_valid;
      place_bank       <= head_bank;
      for (int e = 0; e < 4; e++) begin
        place_position[e] <= offsets[e] + {9'd0, rank[e]};
        place_word[e]     <= {head_data[6*e +: 5], pop_count[8:0], e[1:0]};
      end
    end
  end

  // BANK SELECTION
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      push_count[q] = 3'd0;
      for (int e = 0; e < 4; e++) begin
        push_member[q][e] = place_valid && place_edge_valid[e] && place_bank[e] == q[0];
        push_slot[q][e]   = push_count[q][1:0];
        push_count[q]     = push_count[q] + {2'd0, push_member[q][e]};
      end
    end
  end

  // WRITE QUEUES
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        for (int e = 0; e < 4; e++) begin
          if (push_member[q][e] && POINTER_BITS'(s) - write_pointer[q] == POINTER_BITS'(push_slot[q][e]))
            queue_entry[q][s] <= {place_position[e][10:1], place_word[e]};
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++)
      drain[q] = queue_fill[q] != '0;
  end

  // Room is the depth less the entries held and the edges admitted but not yet pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        write_pointer[q] <= '0;
        read_pointer[q]  <= '0;
        queue_fill[q]    <= '0;
        room[q]          <= ROOM_FULL;
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        write_pointer[q] <= write_pointer[q] + POINTER_BITS'(push_count[q]);
        if (drain[q])
          read_pointer[q] <= read_pointer[q] + 1'b1;
        queue_fill[q] <= queue_fill[q] + ROOM_BITS'(push_count[q]) - ROOM_BITS'(drain[q]);
        room[q]       <= room[q] - (pop ? ROOM_BITS'(head_count[q]) : '0) + ROOM_BITS'(drain[q]);
      end
    end
  end

  // BANK WRITE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_enable <= 2'b00;
    else
      bank_enable <= drain;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (drain[q])
        {bank_address[q], bank_data[q]} <= queue_entry[q][read_pointer[q]];
    end
  end

  assign drained = popped_all && !place_valid && queue_fill[0] == '0 && queue_fill[1] == '0 && bank_enable == 2'b00;

endmodule
