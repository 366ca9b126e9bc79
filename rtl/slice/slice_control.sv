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
  logic [8:0] pass1_count;
  logic       header_b;

  // BEAT DECODE
  assign tile_clear  = in_valid && in_type == TYPE_HEADER_A && phase == IDLE;
  assign header_b    = in_valid && in_type == TYPE_HEADER_B && phase == HEADER;
  assign pass1_valid = in_valid && in_type == TYPE_PASS1;

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      pass1_count <= 9'd0;
      tile_start  <= 1'b0;
      sort_done   <= 1'b0;
    end else begin
      tile_start <= header_b;
      sort_done  <= 1'b0;

      if (tile_clear)
        pass1_count <= 9'd0;
      else if (pass1_valid)
        pass1_count <= pass1_count + 9'd1;

      case (phase)
        IDLE: begin
          if (tile_clear)
            phase <= HEADER;
        end
        HEADER: begin
          if (header_b)
            phase <= HISTOGRAM;
        end
        HISTOGRAM: begin
          if (pass1_valid && pass1_count == 9'd511)
            phase <= PREFIX;
        end
        PREFIX: begin
          if (prefix_last)
            phase <= SCATTER;
        end
        SCATTER: begin
          if (scatter_drained) begin
            phase     <= ENGINE;
            sort_done <= 1'b1;
          end
        end
        ENGINE: begin
          if (engine_done)
            phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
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

  // PHASE OUTPUTS
  assign prefix_enable     = phase == PREFIX;
  assign scatter_enable    = phase == SCATTER;
  assign engine_owns_banks = phase == ENGINE;
  assign front_enable      = (phase != IDLE && phase != ENGINE) || in_valid;

endmodule
