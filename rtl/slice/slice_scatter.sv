// Counting-sort scatter of pass-2 edges into the two sort banks through per-bank write queues.
module slice_scatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             enable,
  input  logic             head_valid,
  input  logic [27:0]      head_data,
  output logic             pop,
  output logic             step,
  output logic [1:0]       step_edge_valid,
  output logic [1:0][5:0]  step_weights,
  input  logic [1:0][10:0] offsets,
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
  logic        half;
  logic        last_step;
  logic [1:0]  step_edges;
  logic [10:0] step_offset [2];
  logic        step_rank;
  logic [1:0]  step_bank;
  logic [1:0]  step_count [2];

  logic        place_valid;
  logic [1:0]  place_edge_valid;
  logic [1:0]  place_bank;
  logic [10:0] place_position [2];
  logic [15:0] place_word [2];

  logic                    push_member [2][2];
  logic [1:0]              push_count [2];
  logic [25:0]             queue_entry [2][QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [2];
  logic [POINTER_BITS-1:0] read_pointer [2];
  logic [ROOM_BITS-1:0]    queue_fill [2];
  logic [ROOM_BITS-1:0]    held [2];
  logic [1:0]              drain;

  // STEP EDGES
  // A beat is scattered in two steps, E and S first, then SE and SW. The second step is
  // skipped when it holds no edge (bottom row).
  assign step_edge_valid = half ? head_data[27:26] : head_data[25:24];
  assign step_weights[0] = half ? head_data[17:12] : head_data[5:0];
  assign step_weights[1] = half ? head_data[23:18] : head_data[11:6];
  assign last_step       = half || head_data[27:26] == 2'b00;

  // The second edge follows the first in its bucket when their weights match, which keeps
  // the sort stable. The histogram moves both offsets on in the cycle of the step.
  assign step_offset[0] = offsets[0];
  assign step_offset[1] = offsets[1];
  assign step_rank      = step_edge_valid[0] && step_weights[0] == step_weights[1];
  assign step_bank[0]   = step_offset[0][0];
  assign step_bank[1]   = step_offset[1][0] ^ step_rank;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      step_count[q] = 2'd0;
      for (int e = 0; e < 2; e++) begin
        if (step_edge_valid[e] && step_bank[e] == q[0])
          step_count[q] = step_count[q] + 2'd1;
      end
    end
  end

  // STEP ADMISSION
  // A step goes ahead when each queue has room for both of its edges. The check leaves the
  // bank split out because that needs the 64-way offset read, and a step gates every bucket.
  // Room itself is charged with the exact split, so only the check is conservative.
  assign step_edges = {1'b0, step_edge_valid[0]} + {1'b0, step_edge_valid[1]};
  assign popped_all = pop_count[9];
  assign step       = enable && head_valid && !popped_all && held[0] <= ROOM_FULL - ROOM_BITS'(step_edges) && held[1] <= ROOM_FULL - ROOM_BITS'(step_edges);
  assign pop        = step && last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_count <= 10'd0;
      half      <= 1'b0;
    end else if (clear) begin
      pop_count <= 10'd0;
      half      <= 1'b0;
    end else if (step) begin
      half <= !last_step;
      if (last_step)
        pop_count <= pop_count + 10'd1;
    end
  end

  // PLACE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      place_valid <= 1'b0;
    else
      place_valid <= step;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      place_edge_valid  <= step_edge_valid;
      place_bank        <= step_bank;
      place_position[0] <= step_offset[0];
      place_position[1] <= step_offset[1] + {10'd0, step_rank};
      place_word[0]     <= {step_weights[0][4:0], pop_count[8:0], half, 1'b0};
      place_word[1]     <= {step_weights[1][4:0], pop_count[8:0], half, 1'b1};
    end
  end

  // WRITE QUEUES
  // When both edges of a step go to one bank, the first edge takes the lower entry.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int e = 0; e < 2; e++)
        push_member[q][e] = place_valid && place_edge_valid[e] && place_bank[e] == q[0];
      push_count[q] = {1'b0, push_member[q][0]} + {1'b0, push_member[q][1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (push_member[q][0] && POINTER_BITS'(s) == write_pointer[q])
          queue_entry[q][s] <= {place_position[0][10:1], place_word[0]};
        else if (push_member[q][1] && POINTER_BITS'(s) == write_pointer[q] + POINTER_BITS'(push_member[q][0]))
          queue_entry[q][s] <= {place_position[1][10:1], place_word[1]};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++)
      drain[q] = queue_fill[q] != '0;
  end

  // Each queue counts its entries and the edges admitted but not yet pushed, and room is the depth
  // less that count. The count resets to zero because the front clock is stopped in reset, so a
  // reset held from power-up with no falling edge never loads a nonzero value in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        write_pointer[q] <= '0;
        read_pointer[q]  <= '0;
        queue_fill[q]    <= '0;
        held[q]          <= '0;
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        write_pointer[q] <= write_pointer[q] + POINTER_BITS'(push_count[q]);
        if (drain[q])
          read_pointer[q] <= read_pointer[q] + 1'b1;
        queue_fill[q] <= queue_fill[q] + ROOM_BITS'(push_count[q]) - ROOM_BITS'(drain[q]);
        held[q]       <= held[q] + (step ? ROOM_BITS'(step_count[q]) : '0) - ROOM_BITS'(drain[q]);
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
