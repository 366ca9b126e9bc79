// Output FIFO read side: the m_axis register, the flush walk and the acc_clk half of the reset handshake.
module out_fifo_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pointer_rst_n,
  input  logic [527:0] words,
  input  logic [4:0]   write_pointer_gray,
  input  logic         hold,
  input  logic         core_active,
  output logic [4:0]   read_pointer_gray,
  output logic         flushed,
  output logic         stop_request,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  localparam logic [31:0] FILLER = 32'hFFFF_FFFF;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [15:0] rotate(input logic [15:0] select);
    return {select[14:0], select[15]};
  endfunction

  function automatic logic [32:0] word_at(input logic [527:0] array, input logic [15:0] select);
    logic [32:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      result = result | (array[33 * i +: 33] & {33{select[i]}});
    end
    return result;
  endfunction

  function automatic logic [6:0] add_dropped(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[7] ? 7'h7F : sum[6:0];
  endfunction

  function automatic logic [7:0] add_malformed(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // SYNCHRONIZED CORE_CLK STATE
  logic [4:0]  write_pointer_seen;
  logic [4:0]  write_count;
  logic        hold_seen;
  logic        core_running;

  // FIFO HEAD, KEPT THROUGH AN ACC_CLK RESET
  logic [4:0]  read_count;               // binary copy of the read pointer
  logic [4:0]  read_count_next;          // read_count + 1
  logic [4:0]  read_pointer_gray_next;   // Gray code of read_count + 1
  logic [15:0] head_select;              // one-hot read_count[3:0]
  logic        advance_pending;
  logic        discard_pending;
  logic        head_is_header;           // the word at the read pointer starts a packet
  logic        header_clear;
  logic        restart_clear;
  logic        flush_clear;              // FLUSHED seen in the last cycle
  logic        restart_flag;
  logic [6:0]  carried_dropped;
  logic [7:0]  carried_malformed;
  logic [6:0]  carried_dropped_addend;   // counts of the word discarded last cycle
  logic [7:0]  carried_malformed_addend;

  // M_AXIS REGISTER
  logic        from_fifo;
  logic        header_pending;           // a header is loaded and gets its counts this cycle
  logic [8:0]  position;                 // word of the packet shown, or shown next
  logic        position_first;
  logic        accept;
  logic        register_free;
  logic        next_is_header;
  logic        filler_last;
  logic [4:0]  head;
  logic [4:0]  fetch_index;              // FIFO word that the next load takes
  logic [4:0]  fetch_index_next;
  logic [15:0] fetch_select;             // one-hot fetch_index[3:0]
  logic [32:0] fetch_word;
  logic [32:0] head_word;
  logic        fetch_ready;
  logic        take;
  logic        load_word;
  logic        load_filler;

  // HANDSHAKE STATE
  logic        state_run;
  logic        state_drain;
  logic        state_wait;
  logic        state_settle;
  logic        state_walk;
  logic        state_flushed;
  logic [1:0]  settle_count;
  logic        walk_step;
  logic        walk_done;
  logic        drain_done;
  logic        settled;

  // SYNCHRONIZERS
  rmu_sync2 #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_seen)
  );

  rmu_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_hold_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (hold),
    .q     (hold_seen)
  );

  rmu_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_active_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (core_active),
    .q     (core_running)
  );

  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= to_binary(write_pointer_seen);
    end
  end

  // FIFO HEAD
  assign head        = advance_pending ? read_count_next : read_count;
  assign head_word   = word_at(words, head_select);
  assign fetch_word  = word_at(words, fetch_select);
  assign fetch_ready = fetch_index != write_count;

  // FETCH POINTER
  // Outside RUN the m_axis register holds no FIFO word and the head is settled, so the
  // fetch pointer follows the read count. In RUN it steps with each load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index      <= '0;
      fetch_index_next <= 5'd1;
      fetch_select     <= 16'd1;
    end else if (!state_run) begin
      fetch_index      <= read_count;
      fetch_index_next <= read_count_next;
      fetch_select     <= head_select;
    end else if (load_word) begin
      fetch_index      <= fetch_index_next;
      fetch_index_next <= fetch_index_next + 5'd1;
      fetch_select     <= rotate(fetch_select);
    end
  end

  // M_AXIS REGISTER
  assign accept         = m_axis_tvalid & m_axis_tready;
  assign position_first = position == 9'd0;
  assign register_free  = (~m_axis_tvalid & ~header_pending) | accept;
  assign next_is_header = accept ? m_axis_tlast : position_first;
  assign filler_last    = accept ? (position == 9'd255) : (position == 9'd256);
  assign take           = state_run & core_running;
  assign load_word      = take & register_free & fetch_ready;
  assign load_filler    = state_drain & register_free & ~next_is_header;

  // A header is loaded with tvalid low and shown one cycle later, after the carried
  // counts have been added in place. This keeps the adders off the FIFO read path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid  <= 1'b0;
      m_axis_tdata   <= '0;
      m_axis_tlast   <= 1'b0;
      from_fifo      <= 1'b0;
      header_pending <= 1'b0;
      position       <= '0;
    end else begin
      if (accept) begin
        position <= m_axis_tlast ? 9'd0 : position + 9'd1;
      end

      if (load_word) begin
        m_axis_tvalid      <= ~next_is_header;
        m_axis_tdata[31]   <= next_is_header ? restart_flag : fetch_word[31];
        m_axis_tdata[30:0] <= fetch_word[30:0];
        m_axis_tlast       <= fetch_word[32];
        from_fifo          <= 1'b1;
        header_pending     <= next_is_header;
      end else if (load_filler) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= FILLER;
        m_axis_tlast  <= filler_last;
        from_fifo     <= 1'b0;
      end else if (header_pending) begin
        m_axis_tvalid       <= 1'b1;
        m_axis_tdata[30:24] <= add_dropped(m_axis_tdata[30:24], carried_dropped);
        m_axis_tdata[23:16] <= add_malformed(m_axis_tdata[23:16], carried_malformed);
        header_pending      <= 1'b0;
      end else if (accept) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // HANDSHAKE STATE
  assign drain_done = ~m_axis_tvalid & ~header_pending & position_first;
  assign settled    = hold_seen & core_running;
  assign walk_step  = state_walk & (head != write_count);
  assign walk_done  = ~advance_pending & (read_count == write_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_run     <= 1'b0;
      state_drain   <= 1'b0;
      state_wait    <= 1'b1;
      state_settle  <= 1'b0;
      state_walk    <= 1'b0;
      state_flushed <= 1'b0;
      settle_count  <= '0;
    end else begin
      state_run     <= (state_run & core_running) | (state_flushed & core_running & ~hold_seen);
      state_drain   <= (state_run & ~core_running) | (state_drain & ~drain_done);
      state_wait    <= (state_drain & drain_done)
                       | (state_wait & ~settled)
                       | ((state_settle | state_walk | state_flushed) & ~core_running)
                       | (state_settle & ~hold_seen);
      state_settle  <= (state_wait & settled) | (state_settle & settled & (settle_count != 2'd2));
      state_walk    <= (state_settle & settled & (settle_count == 2'd2)) | (state_walk & core_running & ~walk_done);
      state_flushed <= (state_walk & core_running & walk_done) | (state_flushed & core_running & hold_seen);
      settle_count  <= state_settle ? settle_count + 2'd1 : 2'd0;
    end
  end

  assign stop_request = state_wait;
  assign flushed      = state_flushed;

  // FIFO HEAD, KEPT THROUGH AN ACC_CLK RESET
  // These registers follow a reset of both domains only. Their updates go through one flop first,
  // so an acc_clk reset that lands next to a clock edge leaves them either stepped or not.
  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      advance_pending          <= 1'b0;
      discard_pending          <= 1'b0;
      header_clear             <= 1'b0;
      restart_clear            <= 1'b0;
      flush_clear              <= 1'b0;
      read_pointer_gray        <= '0;
      read_pointer_gray_next   <= to_gray(5'd1);
      read_count               <= '0;
      read_count_next          <= 5'd1;
      head_select              <= 16'd1;
      head_is_header           <= 1'b1;
      restart_flag             <= 1'b1;
      carried_dropped          <= '0;
      carried_malformed        <= '0;
      carried_dropped_addend   <= '0;
      carried_malformed_addend <= '0;
    end else begin
      advance_pending <= (accept & from_fifo) | walk_step;
      discard_pending <= walk_step;
      header_clear    <= accept & from_fifo & position_first;
      restart_clear   <= accept & from_fifo & position_first & m_axis_tdata[31] & state_run & core_running;
      flush_clear     <= state_flushed;

      if (advance_pending) begin
        read_pointer_gray      <= read_pointer_gray_next;
        read_pointer_gray_next <= to_gray(read_count_next + 5'd1);
        read_count             <= read_count_next;
        read_count_next        <= read_count_next + 5'd1;
        head_select            <= rotate(head_select);
        head_is_header         <= head_word[32];
      end else if (flush_clear) begin
        // A walk that ends inside a tile leaves the flag low, and the collector
        // restarts with a header after every flush.
        head_is_header         <= 1'b1;
      end

      if (!core_running) begin
        restart_flag <= 1'b1;
      end else if (restart_clear) begin
        restart_flag <= 1'b0;
      end

      // Walk counts
      // A discarded word's counts are taken into the addends first and added one cycle later.
      if (discard_pending & head_is_header) begin
        carried_dropped_addend   <= head_word[30:24];
        carried_malformed_addend <= head_word[23:16];
      end else if (discard_pending & head_word[32]) begin
        carried_dropped_addend   <= 7'd1;
        carried_malformed_addend <= '0;
      end else begin
        carried_dropped_addend   <= '0;
        carried_malformed_addend <= '0;
      end

      if (header_clear) begin
        carried_dropped   <= '0;
        carried_malformed <= '0;
      end else begin
        carried_dropped   <= add_dropped(carried_dropped, carried_dropped_addend);
        carried_malformed <= add_malformed(carried_malformed, carried_malformed_addend);
      end
    end
  end

endmodule
