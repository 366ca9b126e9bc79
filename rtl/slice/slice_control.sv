// Tile phase sequencing, tile parameters and sort bank ownership of the slice front.
module slice_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_type,
  input  logic [25:0] in_data,
  input  logic        prefix_last,
  input  logic        scatter_drained,
  input  logic        engine_done,
  output logic [15:0] tile_id,
  output logic [9:0]  min_size,
  output logic [11:0] k,
  output logic        tile_start,
  output logic        tile_clear,
  output logic        pass1_valid,
  output logic        prefix_enable,
  output logic        scatter_enable,
  output logic        sort_done,
  output logic        engine_owns_banks,
  output logic        front_enable
);

  localparam logic [1:0] TYPE_HEADER_A = 2'd0;
  localparam logic [1:0] TYPE_HEADER_B = 2'd1;
  localparam logic [1:0] TYPE_PASS1    = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    HISTOGRAM,
    PREFIX,
    SCATTER,
    ENGINE
  } phase_t;

  phase_t     phase;
  phase_t     next_phase;
  logic [8:0] pass1_count;
  logic       header_b;
  logic       front_busy;

  // BEAT DECODE
  assign tile_clear  = in_valid && in_type == TYPE_HEADER_A && phase == IDLE;
  assign header_b    = in_valid && in_type == TYPE_HEADER_B && phase == HEADER;
  assign pass1_valid = in_valid && in_type == TYPE_PASS1;

  // PHASE
  always_comb begin
    next_phase = phase;
    case (phase)
      IDLE: begin
        if (tile_clear)
          next_phase = HEADER;
      end
      HEADER: begin
        if (header_b)
          next_phase = HISTOGRAM;
      end
      HISTOGRAM: begin
        if (pass1_valid && pass1_count == 9'd511)
          next_phase = PREFIX;
      end
      PREFIX: begin
        if (prefix_last)
          next_phase = SCATTER;
      end
      SCATTER: begin
        if (scatter_drained)
          next_phase = ENGINE;
      end
      ENGINE: begin
        if (engine_done)
          next_phase = IDLE;
      end
      default: begin
        next_phase = IDLE;
      end
    endcase
  end

  // The phase flags are registered on their own because they select the next state of
  // every bucket and of the input to the histogram.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase             <= IDLE;
      prefix_enable     <= 1'b0;
      scatter_enable    <= 1'b0;
      engine_owns_banks <= 1'b0;
      front_busy        <= 1'b0;
      pass1_count       <= 9'd0;
      tile_start        <= 1'b0;
      sort_done         <= 1'b0;
    end else begin
      phase             <= next_phase;
      prefix_enable     <= next_phase == PREFIX;
      scatter_enable    <= next_phase == SCATTER;
      engine_owns_banks <= next_phase == ENGINE;
      front_busy        <= next_phase != IDLE && next_phase != ENGINE;
      tile_start        <= header_b;
      sort_done         <= phase == SCATTER && scatter_drained;

      if (tile_clear)
        pass1_count <= 9'd0;
      else if (pass1_valid)
        pass1_count <= pass1_count + 9'd1;
    end
  end

  // TILE PARAMETERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_id  <= 16'd0;
      min_size <= 10'd0;
      k        <= 12'd0;
    end else begin
      if (tile_clear) begin
        tile_id  <= in_data[15:0];
        min_size <= in_data[25:16];
      end
      if (header_b)
        k <= in_data[11:0];
    end
  end

  assign front_enable = front_busy || in_valid;

endmodule
