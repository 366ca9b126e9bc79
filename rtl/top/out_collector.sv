// Label collector: takes whole tiles from the slices in request order and writes them to the output FIFO.
module out_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   label_request,
  input  logic [3:0]   label_valid,
  input  logic [127:0] label_data,
  input  logic [3:0]   label_last,
  output logic [3:0]   label_credit,
  input  logic         malformed_pulse,
  input  logic         write_run,
  input  logic [4:0]   write_fill,
  output logic         write_valid,
  output logic [31:0]  write_data,
  output logic         write_last
);

  localparam logic [8:0] TILE_BEATS   = 9'd257;
  localparam logic [3:0] CREDIT_LIMIT = 4'd8;
  localparam logic [5:0] FIFO_DEPTH   = 6'd16;

  // REQUEST ORDER
  logic [3:0]  request_seen;
  logic [3:0]  request_rise;
  logic [5:0]  older;            // pairs 01 02 03 12 13 23, set when the lower slice asked first
  logic [3:0]  granted;
  logic [3:0]  pending;
  logic [3:0]  winner;
  logic [1:0]  winner_index;

  // TILE IN PROGRESS
  logic        active;
  logic [1:0]  grant;
  logic        discard;
  logic        dropping;
  logic [8:0]  credits_given;
  logic [3:0]  outstanding;
  logic [5:0]  committed;
  logic        give_credit;
  logic [8:0]  beat_index;
  logic        beat;
  logic        beat_last;
  logic [31:0] beat_data;
  logic        beat_header;
  logic        tile_end;
  logic        header_written;
  logic        start_tile;

  // HEADER COUNTS
  logic [7:0]  malformed_count;
  logic [6:0]  dropped_count;

  // REQUEST ORDER
  assign request_rise = label_request & ~request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      older        <= '0;
    end else begin
      request_seen <= label_request;
      older[0]     <= request_rise[1] | (older[0] & ~request_rise[0]);
      older[1]     <= request_rise[2] | (older[1] & ~request_rise[0]);
      older[2]     <= request_rise[3] | (older[2] & ~request_rise[0]);
      older[3]     <= request_rise[2] | (older[3] & ~request_rise[1]);
      older[4]     <= request_rise[3] | (older[4] & ~request_rise[1]);
      older[5]     <= request_rise[3] | (older[5] & ~request_rise[2]);
    end
  end

  assign granted = active ? (4'b0001 << grant) : 4'b0000;
  assign pending = request_seen & ~granted;

  assign winner[0] = pending[0] & (~pending[1] | older[0]) & (~pending[2] | older[1]) & (~pending[3] | older[2]);
  assign winner[1] = pending[1] & (~pending[0] | ~older[0]) & (~pending[2] | older[3]) & (~pending[3] | older[4]);
  assign winner[2] = pending[2] & (~pending[0] | ~older[1]) & (~pending[1] | ~older[3]) & (~pending[3] | older[5]);
  assign winner[3] = pending[3] & (~pending[0] | ~older[2]) & (~pending[1] | ~older[4]) & (~pending[2] | ~older[5]);

  assign winner_index[0] = winner[1] | winner[3];
  assign winner_index[1] = winner[2] | winner[3];

  // BEATS
  assign beat        = active & label_valid[grant];
  assign beat_last   = label_last[grant];
  assign beat_data   = label_data[{grant, 5'd0} +: 32];
  assign beat_header = beat_index == 9'd0;
  assign tile_end    = beat & beat_last;

  // A tile that was granted when the FIFO stopped is received to its last beat and dropped.
  assign dropping       = discard | ~write_run;
  assign header_written = beat & beat_header & ~dropping;
  assign start_tile     = ~active & write_run & (|winner);

  // CREDITS
  assign committed   = {1'b0, write_fill} + {2'b00, outstanding} + {5'd0, write_valid};
  assign give_credit = active & (credits_given != TILE_BEATS) & (outstanding != CREDIT_LIMIT) & (dropping | (committed < FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      grant         <= 2'd0;
      discard       <= 1'b0;
      credits_given <= '0;
      outstanding   <= '0;
      beat_index    <= '0;
      label_credit  <= '0;
    end else begin
      label_credit <= give_credit ? (4'b0001 << grant) : 4'b0000;

      if (start_tile) begin
        active        <= 1'b1;
        grant         <= winner_index;
        credits_given <= '0;
        outstanding   <= '0;
        beat_index    <= '0;
      end else begin
        if (tile_end) begin
          active <= 1'b0;
        end
        if (give_credit) begin
          credits_given <= credits_given + 9'd1;
        end
        outstanding <= outstanding + {3'd0, give_credit} - {3'd0, beat};
        if (beat) begin
          beat_index <= beat_last ? 9'd0 : beat_index + 9'd1;
        end
      end

      if (tile_end) begin
        discard <= 1'b0;
      end else if (active & ~write_run) begin
        discard <= 1'b1;
      end
    end
  end

  // FIFO WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat & ~dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      write_data <= beat_header ? {1'b0, dropped_count, malformed_count, beat_data[15:0]} : beat_data;
      write_last <= beat_last;
    end
  end

  // HEADER COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= '0;
      dropped_count   <= '0;
    end else begin
      if (header_written) begin
        malformed_count <= {7'd0, malformed_pulse};
      end else if (malformed_pulse & (malformed_count != 8'hFF)) begin
        malformed_count <= malformed_count + 8'd1;
      end

      if (header_written) begin
        dropped_count <= '0;
      end else if (tile_end & dropping & (dropped_count != 7'h7F)) begin
        dropped_count <= dropped_count + 7'd1;
      end
    end
  end

endmodule
