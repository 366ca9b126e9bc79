// Tile reader, gains, 3x3 smoothing and edge weights, one beat a tile pixel.
module front_preprocessor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [1:0]       buffer_full,
  input  logic [1:0][23:0] buffer_gains,
  input  logic             slice_free,
  input  logic [1:0]       slice_pick,
  output logic             tile_start,
  output logic             tile_buffer,
  output logic             release_valid,
  output logic             release_buffer,
  output logic             read_enable,
  output logic             read_buffer,
  output logic [9:0]       read_address,
  output logic [1:0]       capture_enable,
  input  logic [1:0][23:0] read_word,
  output logic             beat_valid,
  output logic             beat_pass2,
  output logic [1:0]       beat_slice,
  output logic [27:0]      beat_data
);

  localparam logic [9:0]  LAST_POSITION = 10'd611;
  localparam logic [9:0]  TAIL_END      = 10'd34;
  localparam logic [5:0]  LAST_COLUMN   = 6'd33;
  localparam logic [23:0] RESET_GAINS   = {3{8'd16}};

  typedef enum logic [1:0] {
    IDLE,
    PASS1,
    PASS2,
    DRAIN
  } frame_t;

  typedef struct packed {
    logic       valid;
    logic       pass2;
    logic [1:0] slice;
    logic [3:0] edges;    // SW, SE, S, E
  } beat_tag_t;

  typedef struct packed {
    logic      read;      // carries an apron pixel
    logic      buffer;
    logic      last;      // last read of pass 2, frees the buffer
    logic      shift;     // moves the smoothed row
    beat_tag_t beat;
  } slot_t;

  // FRAME SEQUENCER
  // A frame is one pass over a buffer (612 positions, one read each) or a drain of 35 positions
  // without reads. The first 35 positions of every frame carry the last beats of the pass before.
  frame_t     frame;
  logic [9:0] position;
  logic [5:0] column;
  logic [4:0] row;
  logic       frame_buffer;
  logic [1:0] frame_slice;
  logic       next_buffer;
  logic       tail_valid;
  logic       tail_pass2;
  logic [1:0] tail_slice;

  logic       reading;
  logic       frame_end;
  logic       start_ready;

  assign reading     = frame == PASS1 | frame == PASS2;
  assign frame_end   = frame == IDLE | (reading & position == LAST_POSITION) | (frame == DRAIN & position == TAIL_END);
  assign start_ready = frame != PASS1 & buffer_full[next_buffer] & slice_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame        <= IDLE;
      position     <= 10'd0;
      column       <= 6'd0;
      row          <= 5'd0;
      frame_buffer <= 1'b0;
      frame_slice  <= 2'd0;
      next_buffer  <= 1'b0;
      tail_valid   <= 1'b0;
      tail_pass2   <= 1'b0;
      tail_slice   <= 2'd0;
    end else if (advance) begin
      if (frame_end) begin
        position   <= 10'd0;
        column     <= 6'd0;
        row        <= 5'd0;
        tail_valid <= reading;
        tail_pass2 <= frame == PASS2;
        tail_slice <= frame_slice;

        if (frame == PASS1) begin
          frame <= PASS2;
        end else if (start_ready) begin
          frame        <= PASS1;
          frame_buffer <= next_buffer;
          frame_slice  <= slice_pick;
          next_buffer  <= ~next_buffer;
        end else if (frame == PASS2) begin
          frame <= DRAIN;
        end else begin
          frame <= IDLE;
        end
      end else begin
        position <= position + 10'd1;
        if (column == LAST_COLUMN) begin
          column <= 6'd0;
          row    <= row + 5'd1;
        end else begin
          column <= column + 6'd1;
        end
      end
    end
  end

  assign tile_start   = advance & frame_end & start_ready;
  assign tile_buffer  = next_buffer;
  assign read_enable  = advance & reading;
  assign read_buffer  = frame_buffer;
  assign read_address = position;

  // SLOT EVENTS
  // Beat (x, y) leaves with the arrival of smoothed pixel (x+1, y+1). Beat (31, y) takes the
  // free slot at column 0 of the next apron row, and row 15 follows in the next frame.
  logic  inner_beat;
  logic  corner_beat;
  logic  arrival;
  logic  tail_corner;
  logic  tail_row;
  logic  tail_shift;
  logic  tail_beat;
  slot_t slot_issue;

  assign inner_beat  = reading & column >= 6'd3 & row >= 5'd3;
  assign corner_beat = reading & column == 6'd0 & row >= 5'd4;
  assign arrival     = reading & column >= 6'd2 & row >= 5'd2;
  assign tail_corner = tail_valid & position == 10'd0;
  assign tail_row    = tail_valid & position >= 10'd3 & position <= TAIL_END;
  assign tail_shift  = tail_valid & position >= 10'd2 & position <= TAIL_END - 10'd1;
  assign tail_beat   = tail_corner | tail_row;

  always_comb begin
    slot_issue.read          = reading;
    slot_issue.buffer        = frame_buffer;
    slot_issue.last          = frame == PASS2 & position == LAST_POSITION;
    slot_issue.shift         = arrival | tail_shift;
    slot_issue.beat.valid    = inner_beat | corner_beat | tail_beat;
    slot_issue.beat.pass2    = tail_beat ? tail_pass2 : frame == PASS2;
    slot_issue.beat.slice    = tail_beat ? tail_slice : frame_slice;
    slot_issue.beat.edges[0] = inner_beat | (tail_row & position != TAIL_END);
    slot_issue.beat.edges[1] = inner_beat | corner_beat | tail_corner;
    slot_issue.beat.edges[2] = inner_beat;
    slot_issue.beat.edges[3] = (inner_beat & column >= 6'd4) | corner_beat | tail_corner;
  end

  // SLOT PIPELINE
  slot_t     slot_fetch;      // read in the macro
  slot_t     slot_capture;    // word in the capture register
  slot_t     slot_product;
  slot_t     slot_scaled;
  slot_t     slot_column;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t     slot_smooth;
  /* verilator lint_on UNUSEDSIGNAL */
  beat_tag_t tag_distance;
  beat_tag_t tag_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_fetch   <= '0;
      slot_capture <= '0;
      slot_product <= '0;
      slot_scaled  <= '0;
      slot_column  <= '0;
      slot_smooth  <= '0;
      tag_distance <= '0;
      tag_beat     <= '0;
    end else if (advance) begin
      slot_fetch   <= slot_issue;
      slot_capture <= slot_fetch;
      slot_product <= slot_capture;
      slot_scaled  <= slot_product;
      slot_column  <= slot_scaled;
      slot_smooth  <= slot_column;
      tag_distance <= slot_smooth.beat;
      tag_beat     <= tag_distance;
    end
  end

  assign capture_enable[0] = advance & slot_fetch.read & ~slot_fetch.buffer;
  assign capture_enable[1] = advance & slot_fetch.read & slot_fetch.buffer;

  // The buffer is freed when its last word is captured rather than when it is read, so the
  // receiver never writes a bank whose read word still waits at the macro output.
  assign release_valid  = advance & slot_fetch.last;
  assign release_buffer = slot_fetch.buffer;

  // CLOCK GATES
  logic busy;
  logic datapath_clk;
  logic line_clk;
  logic row_clk;

  assign busy = |{slot_capture.read, slot_capture.shift, slot_capture.beat.valid,
                  slot_product.read, slot_product.shift, slot_product.beat.valid,
                  slot_scaled.read, slot_scaled.shift, slot_scaled.beat.valid,
                  slot_column.read, slot_column.shift, slot_column.beat.valid,
                  slot_smooth.read, slot_smooth.shift, slot_smooth.beat.valid,
                  tag_distance.valid};

  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (advance & busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (advance & slot_scaled.read | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (advance & slot_smooth.shift | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  // GAIN SETS
  // Each buffer keeps its own gains here, so the last pixels of a tile still in the pipeline are
  // scaled with their own gains while the next tile starts.
  logic [1:0][23:0] gain_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gain_set <= {2{RESET_GAINS}};
    else if (tile_start)
      gain_set[next_buffer] <= buffer_gains[next_buffer];
  end

  // GAIN PRODUCTS
  // The 8x8 product is split at the gain nibble to halve the multiplier depth. The split is
  // exact, because (value * gain) >> 4 equals ((value * gain[3:0]) >> 4) + value * gain[7:4].
  logic [23:0] pixel;
  logic [23:0] gains;
  logic [23:0] product_low_next;
  logic [35:0] product_high_next;
  logic [23:0] product_low;    // (value * gain[3:0]) >> 4 per channel
  logic [35:0] product_high;   // value * gain[7:4] per channel

  assign pixel = read_word[slot_capture.buffer];
  assign gains = gain_set[slot_capture.buffer];

  for (genvar channel = 0; channel < 3; channel++) begin : g_gain
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] low_full;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low_full = {4'd0, pixel[8*channel +: 8]} * {8'd0, gains[8*channel +: 4]};
    assign product_low_next[8*channel +: 8] = low_full[11:4];
    assign product_high_next[12*channel +: 12] = {4'd0, pixel[8*channel +: 8]} * {8'd0, gains[8*channel+4 +: 4]};
  end

  always_ff @(posedge datapath_clk) begin
    product_low  <= product_low_next;
    product_high <= product_high_next;
  end

  // SCALED PIXEL
  logic [23:0] scaled_next;
  logic [23:0] scaled;

  for (genvar channel = 0; channel < 3; channel++) begin : g_scale
    logic [11:0] sum;

    assign sum = {4'd0, product_low[8*channel +: 8]} + product_high[12*channel +: 12];
    assign scaled_next[8*channel +: 8] = (sum[11:8] != 4'd0) ? 8'hFF : sum[7:0];
  end

  always_ff @(posedge datapath_clk)
    scaled <= scaled_next;

  // LINE BUFFERS
  logic [23:0] line_recent [34];   // apron row above
  logic [23:0] line_older [34];    // two rows above

  always_ff @(posedge line_clk) begin
    line_recent[0] <= scaled;
    line_older[0]  <= line_recent[33];
    for (int index = 1; index < 34; index++) begin
      line_recent[index] <= line_recent[index-1];
      line_older[index]  <= line_older[index-1];
    end
  end

  // VERTICAL SUM
  logic [23:0] above;
  logic [23:0] above_two;
  logic [29:0] column_next;
  logic [29:0] column_sum;
  logic [29:0] column_previous;
  logic [29:0] column_oldest;

  assign above     = line_recent[33];
  assign above_two = line_older[33];

  for (genvar channel = 0; channel < 3; channel++) begin : g_column
    assign column_next[10*channel +: 10] = {2'd0, above_two[8*channel +: 8]}
                                         + {1'd0, above[8*channel +: 8], 1'b0}
                                         + {2'd0, scaled[8*channel +: 8]};
  end

  always_ff @(posedge datapath_clk) begin
    column_sum      <= column_next;
    column_previous <= column_sum;
    column_oldest   <= column_previous;
  end

  // HORIZONTAL SUM AND ROUNDING
  logic [23:0] smooth_next;
  logic [23:0] smooth;

  for (genvar channel = 0; channel < 3; channel++) begin : g_kernel
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum = {2'd0, column_oldest[10*channel +: 10]}
               + {1'd0, column_previous[10*channel +: 10], 1'b0}
               + {2'd0, column_sum[10*channel +: 10]}
               + 12'd8;
    assign smooth_next[8*channel +: 8] = sum[11:4];
  end

  always_ff @(posedge datapath_clk)
    smooth <= smooth_next;

  // SMOOTHED ROW
  // smooth_row[31] and row_out hold (x+1, y) and (x, y) of the row above the arriving pixel.
  logic [23:0] smooth_row [32];
  logic [23:0] row_out;

  always_ff @(posedge row_clk) begin
    smooth_row[0] <= smooth;
    row_out       <= smooth_row[31];
    for (int index = 1; index < 32; index++)
      smooth_row[index] <= smooth_row[index-1];
  end

  // CHANNEL DIFFERENCES
  logic [95:0] neighbour;          // SW, SE, S, E
  logic [95:0] difference_next;
  logic [95:0] difference;

  assign neighbour = {smooth_row[1], smooth, smooth_row[0], smooth_row[31]};

  for (genvar term = 0; term < 12; term++) begin : g_difference
    logic [7:0] own;
    logic [7:0] other;

    assign own   = row_out[8*(term%3) +: 8];
    assign other = neighbour[8*term +: 8];
    assign difference_next[8*term +: 8] = (own >= other) ? own - other : other - own;
  end

  always_ff @(posedge datapath_clk)
    difference <= difference_next;

  // WEIGHTS
  logic [23:0] weights_next;
  logic [23:0] weights;

  for (genvar direction = 0; direction < 4; direction++) begin : g_weight
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] distance;
    /* verilator lint_on UNUSEDSIGNAL */

    assign distance = {2'd0, difference[24*direction +: 8]}
                    + {2'd0, difference[24*direction+8 +: 8]}
                    + {2'd0, difference[24*direction+16 +: 8]};

    assign weights_next[6*direction +: 6] = !tag_distance.edges[direction] ? 6'd0
                                          : (distance[9:8] != 2'd0)        ? 6'd63
                                          : distance[7:2];
  end

  always_ff @(posedge datapath_clk)
    weights <= weights_next;

  assign beat_valid = tag_beat.valid;
  assign beat_pass2 = tag_beat.pass2;
  assign beat_slice = tag_beat.slice;
  assign beat_data  = {tag_beat.edges, weights};

endmodule
