// Tile and pass-2 credits, slice choice and the registered tile-stream lanes.
module front_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tile_start,
  input  logic             tile_buffer,
  input  logic [1:0][15:0] buffer_tile_id,
  input  logic [1:0][11:0] buffer_k,
  input  logic [1:0][9:0]  buffer_min_size,
  output logic             slice_free,
  output logic [1:0]       slice_pick,
  input  logic             beat_valid,
  input  logic             beat_pass2,
  input  logic [1:0]       beat_slice,
  input  logic [27:0]      beat_data,
  output logic             advance,
  output logic [3:0]       slice_t_valid,
  output logic [7:0]       slice_t_type,
  output logic [127:0]     slice_t_data,
  input  logic [3:0]       slice_t_credit,
  input  logic [3:0]       slice_t_done
);

  localparam logic [1:0] TYPE_HEADER_A = 2'd0;
  localparam logic [1:0] TYPE_HEADER_B = 2'd1;
  localparam logic [1:0] TYPE_PASS1    = 2'd2;
  localparam logic [1:0] TYPE_PASS2    = 2'd3;
  localparam logic [3:0] PASS2_CREDITS = 4'd8;

  // TILE CREDITS
  logic [3:0] tile_credit;

  assign slice_free = |tile_credit;

  assign slice_pick = tile_credit[0] ? 2'd0
                    : tile_credit[1] ? 2'd1
                    : tile_credit[2] ? 2'd2
                    : 2'd3;

  // A done pulse and a tile start never name the same slice, because a slice that holds its
  // credit has no tile to finish.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_credit <= 4'b1111;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (tile_start & slice_pick == 2'(slice))
          tile_credit[slice] <= 1'b0;
        else if (slice_t_done[slice])
          tile_credit[slice] <= 1'b1;
      end
    end
  end

  // PASS-2 CREDITS
  logic [3:0][3:0] pass2_credit;
  logic            beat_blocked;
  logic            send_beat;

  assign beat_blocked = beat_valid & beat_pass2 & pass2_credit[beat_slice] == 4'd0;
  assign advance      = ~beat_blocked;
  assign send_beat    = beat_valid & ~beat_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2_credit <= {4{PASS2_CREDITS}};
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (tile_start & slice_pick == 2'(slice))
          pass2_credit[slice] <= PASS2_CREDITS;
        else
          pass2_credit[slice] <= pass2_credit[slice]
                               + {3'd0, slice_t_credit[slice]}
                               - {3'd0, send_beat & beat_pass2 & beat_slice == 2'(slice)};
      end
    end
  end

  // HEADERS
  // Header A leaves with the tile start and header B one cycle later, on the lane of the chosen
  // slice. That lane carries no beat then, since the beats of the tile before go to another slice.
  logic        header_pending;
  logic [1:0]  header_slice;
  logic [11:0] header_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_slice   <= 2'd0;
      header_k       <= 12'd0;
    end else begin
      header_pending <= tile_start;
      if (tile_start) begin
        header_slice <= slice_pick;
        header_k     <= buffer_k[tile_buffer];
      end
    end
  end

  // LANES
  logic [3:0]       lane_load;
  logic [3:0][1:0]  lane_type_next;
  logic [3:0][31:0] lane_data_next;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      lane_load[slice]      = 1'b0;
      lane_type_next[slice] = beat_pass2 ? TYPE_PASS2 : TYPE_PASS1;
      lane_data_next[slice] = {4'd0, beat_data};
      if (tile_start & slice_pick == 2'(slice)) begin
        lane_load[slice]      = 1'b1;
        lane_type_next[slice] = TYPE_HEADER_A;
        lane_data_next[slice] = {6'd0, buffer_min_size[tile_buffer], buffer_tile_id[tile_buffer]};
      end else if (header_pending & header_slice == 2'(slice)) begin
        lane_load[slice]      = 1'b1;
        lane_type_next[slice] = TYPE_HEADER_B;
        lane_data_next[slice] = {20'd0, header_k};
      end else if (send_beat & beat_slice == 2'(slice)) begin
        lane_load[slice] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_t_valid <= 4'd0;
      slice_t_type  <= 8'd0;
    end else begin
      slice_t_valid <= lane_load;
      for (int slice = 0; slice < 4; slice++) begin
        if (lane_load[slice])
          slice_t_type[2*slice +: 2] <= lane_type_next[slice];
      end
    end
  end

  // Only the wide data lanes sit behind clock gates, one per slice.
  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_data;

    // Open during reset, so the gated flops take their reset from any start state.
    rmu_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load[slice] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n)
        lane_data <= 32'd0;
      else
        lane_data <= lane_data_next[slice];
    end

    assign slice_t_data[32*slice +: 32] = lane_data;
  end

endmodule
