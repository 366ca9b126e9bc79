// Output FIFO write side: write pointer, its publication to acc_clk and the core_clk half of the reset handshake.
module out_fifo_write (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pointer_rst_n,
  input  logic       write_valid,
  output logic [3:0] write_address,
  output logic [4:0] write_fill,
  output logic       write_run,
  output logic       core_active,
  output logic [4:0] write_pointer_gray,
  output logic       hold,
  input  logic [4:0] read_pointer_gray,
  input  logic       flushed,
  input  logic       stop_request
);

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

  logic [4:0] write_count;       // binary, includes words not yet published
  logic [4:0] stage1_gray;
  logic [4:0] stage2_gray;
  logic       core_settled;
  logic       reset_pending;
  logic [4:0] read_pointer_seen;
  logic [4:0] read_count;
  logic       flushed_seen;
  logic       stop_seen;
  logic       drained;

  logic       state_hold;
  logic       state_release;
  logic       state_run;
  logic [1:0] release_count;
  logic       go_release;
  logic       go_run;
  logic       go_hold;
  logic       next_hold;
  logic       next_release;
  logic       next_run;
  logic       release_quiet;

  // DOMAIN ACTIVITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // A core_clk reset falls on the collector at any point of a clock cycle, so the word and pointer
  // step of that cycle cannot be trusted. The pointer is published three cycles late and frozen,
  // then rewound, from the second cycle after the reset is seen here.
  rmu_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_active_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (core_active),
    .q     (core_settled)
  );

  assign reset_pending = ~core_settled;

  // WRITE POINTER
  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_count        <= '0;
      stage1_gray        <= '0;
      stage2_gray        <= '0;
      write_pointer_gray <= '0;
    end else if (reset_pending) begin
      write_count <= to_binary(write_pointer_gray);
      stage1_gray <= write_pointer_gray;
      stage2_gray <= write_pointer_gray;
    end else begin
      write_count        <= write_count + {4'd0, write_valid};
      stage1_gray        <= to_gray(write_count);
      stage2_gray        <= stage1_gray;
      write_pointer_gray <= stage2_gray;
    end
  end

  assign write_address = write_count[3:0];

  // READ POINTER
  rmu_sync2 #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_seen)
  );

  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= to_binary(read_pointer_seen);
    end
  end

  assign write_fill = write_count - read_count;

  // HANDSHAKE FLAGS
  rmu_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flushed_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (flushed),
    .q     (flushed_seen)
  );

  rmu_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (stop_request),
    .q     (stop_seen)
  );

  // HANDSHAKE STATE
  assign drained       = ~write_valid & (to_gray(write_count) == write_pointer_gray) & ~reset_pending;
  assign release_quiet = ~flushed_seen & ~stop_seen;

  // Both flags fall together when acc_clk resets, but they cross on separate synchronizers,
  // so RUN waits for three quiet cycles to avoid taking a lone falling flushed as the release.
  assign go_release = state_hold & hold & flushed_seen & ~stop_seen;
  assign go_run     = state_release & release_quiet & (release_count == 2'd2);
  assign go_hold    = (state_release | state_run) & stop_seen;

  assign next_hold    = (state_hold & ~go_release) | go_hold;
  assign next_release = (state_release & ~go_run & ~go_hold) | go_release;
  assign next_run     = (state_run & ~go_hold) | go_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_hold    <= 1'b1;
      state_release <= 1'b0;
      state_run     <= 1'b0;
      release_count <= '0;
      hold          <= 1'b0;
    end else begin
      state_hold    <= next_hold;
      state_release <= next_release;
      state_run     <= next_run;
      release_count <= (state_release & release_quiet) ? release_count + 2'd1 : 2'd0;
      hold          <= next_hold & drained;
    end
  end

  assign write_run = state_run;

endmodule
