// Input packet parser with the configuration sets and the tile buffer bookkeeping.
module front_receiver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  output logic             write_valid,
  output logic             write_buffer,
  output logic [9:0]       write_address,
  output logic [23:0]      write_data,
  output logic [1:0]       buffer_full,
  input  logic             release_valid,
  input  logic             release_buffer,
  output logic [1:0][15:0] buffer_tile_id,
  output logic [1:0][11:0] buffer_k,
  output logic [1:0][9:0]  buffer_min_size,
  output logic [1:0][23:0] buffer_gains,   // {red, green, blue}, 4.4 fixed point
  output logic             malformed_pulse
);

  localparam logic [7:0]  TILE_TYPE      = 8'hA5;
  localparam logic [7:0]  CONFIG_TYPE    = 8'hC3;
  localparam logic [9:0]  LAST_PIXEL     = 10'd611;
  localparam logic [11:0] RESET_K        = 12'd256;
  localparam logic [9:0]  RESET_MIN_SIZE = 10'd8;
  localparam logic [23:0] RESET_GAINS    = {3{8'd16}};

  typedef enum logic [1:0] {
    HEADER,
    TILE,
    CONFIG,
    DISCARD
  } packet_state_t;

  packet_state_t state;
  packet_state_t state_next;
  logic [9:0]    pixel_count;
  logic          config_second;   // second payload word expected
  logic          fill_buffer;     // buffer that the next tile goes to
  logic [11:0]   staging_k;
  logic [9:0]    staging_min_size;
  logic [11:0]   shadow_k;
  logic [9:0]    shadow_min_size;
  logic [23:0]   shadow_gains;

  logic          accept;
  logic [7:0]    packet_type;
  logic          pixel_clean;
  logic          last_pixel;
  logic          tile_header;
  logic          config_commit;
  logic          tile_done;
  logic          malformed_end;
  logic [1:0]    full_next;
  logic          fill_next;

  // DECODE
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign packet_type   = s_axis_tdata[31:24];
  assign pixel_clean   = packet_type == 8'd0;
  assign last_pixel    = pixel_count == LAST_PIXEL;
  assign tile_header   = accept & state == HEADER & ~s_axis_tlast & packet_type == TILE_TYPE;
  assign config_commit = accept & state == CONFIG & config_second & s_axis_tlast;
  assign tile_done     = accept & state == TILE & last_pixel & pixel_clean & s_axis_tlast;

  always_comb begin
    malformed_end = 1'b0;
    if (accept & s_axis_tlast) begin
      case (state)
        HEADER:  malformed_end = 1'b1;
        TILE:    malformed_end = ~(last_pixel & pixel_clean);
        CONFIG:  malformed_end = ~config_second;
        DISCARD: malformed_end = 1'b1;
        default: malformed_end = 1'b1;
      endcase
    end
  end

  always_comb begin
    state_next = state;
    if (accept) begin
      case (state)
        HEADER: begin
          if (!s_axis_tlast) begin
            if (packet_type == TILE_TYPE)
              state_next = TILE;
            else if (packet_type == CONFIG_TYPE)
              state_next = CONFIG;
            else
              state_next = DISCARD;
          end
        end
        TILE: begin
          if (s_axis_tlast)
            state_next = HEADER;
          else if (last_pixel | ~pixel_clean)
            state_next = DISCARD;
        end
        CONFIG: begin
          if (s_axis_tlast)
            state_next = HEADER;
          else if (config_second)
            state_next = DISCARD;
        end
        default: begin
          if (s_axis_tlast)
            state_next = HEADER;
        end
      endcase
    end
  end

  // PACKET STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HEADER;
      pixel_count     <= 10'd0;
      config_second   <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      state           <= state_next;
      malformed_pulse <= malformed_end;

      if (accept & state == HEADER) begin
        pixel_count   <= 10'd0;
        config_second <= 1'b0;
      end

      if (accept & state == TILE)
        pixel_count <= pixel_count + 10'd1;

      if (accept & state == CONFIG)
        config_second <= 1'b1;
    end
  end

  // CONFIGURATION STAGING AND SHADOW SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_k        <= RESET_K;
      staging_min_size <= RESET_MIN_SIZE;
      shadow_k         <= RESET_K;
      shadow_min_size  <= RESET_MIN_SIZE;
      shadow_gains     <= RESET_GAINS;
    end else begin
      if (accept & state == CONFIG & ~config_second) begin
        staging_k        <= s_axis_tdata[11:0];
        staging_min_size <= s_axis_tdata[25:16];
      end

      if (config_commit) begin
        shadow_k        <= staging_k;
        shadow_min_size <= staging_min_size;
        shadow_gains    <= {s_axis_tdata[7:0], s_axis_tdata[15:8], s_axis_tdata[23:16]};
      end
    end
  end

  // PER-BUFFER SETS
  // The set of a buffer is loaded only while that buffer is free, so the preprocessor and the
  // dispatcher never see it change under a tile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_tile_id  <= '0;
      buffer_k        <= {2{RESET_K}};
      buffer_min_size <= {2{RESET_MIN_SIZE}};
      buffer_gains    <= {2{RESET_GAINS}};
    end else if (tile_header) begin
      buffer_tile_id[fill_buffer]  <= s_axis_tdata[15:0];
      buffer_k[fill_buffer]        <= shadow_k;
      buffer_min_size[fill_buffer] <= shadow_min_size;
      buffer_gains[fill_buffer]    <= shadow_gains;
    end
  end

  // BUFFER OWNERSHIP
  always_comb begin
    full_next = buffer_full;
    if (release_valid)
      full_next[release_buffer] = 1'b0;
    if (tile_done)
      full_next[fill_buffer] = 1'b1;
  end

  assign fill_next = fill_buffer ^ tile_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full   <= 2'b00;
      fill_buffer   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      buffer_full   <= full_next;
      fill_buffer   <= fill_next;
      s_axis_tready <= ~full_next[fill_next];
    end
  end

  // PIXEL WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= accept & state == TILE;
  end

  always_ff @(posedge clk) begin
    if (accept & state == TILE) begin
      write_buffer  <= fill_buffer;
      write_address <= pixel_count;
      write_data    <= s_axis_tdata[23:0];
    end
  end

endmodule
