// Input side of the top: receiver, tile buffers, preprocessor and dispatcher.
module rmu_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [3:0]   slice_t_valid,
  output logic [7:0]   slice_t_type,
  output logic [127:0] slice_t_data,
  input  logic [3:0]   slice_t_credit,
  input  logic [3:0]   slice_t_done,
  output logic         malformed_pulse
);

  // RECEIVER TO BUFFERS
  logic             write_valid;
  logic             write_buffer;
  logic [9:0]       write_address;
  logic [23:0]      write_data;
  logic [1:0]       buffer_full;
  logic             release_valid;
  logic             release_buffer;
  logic [1:0][15:0] buffer_tile_id;
  logic [1:0][11:0] buffer_k;
  logic [1:0][9:0]  buffer_min_size;
  logic [1:0][23:0] buffer_gains;

  // PREPROCESSOR TO BUFFERS AND DISPATCHER
  logic             advance;
  logic             read_enable;
  logic             read_buffer;
  logic [9:0]       read_address;
  logic [1:0]       capture_enable;
  logic [1:0][23:0] read_word;
  logic             slice_free;
  logic [1:0]       slice_pick;
  logic             tile_start;
  logic             tile_buffer;
  logic             beat_valid;
  logic             beat_pass2;
  logic [1:0]       beat_slice;
  logic [27:0]      beat_data;

  front_receiver u_receiver (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_address   (write_address),
    .write_data      (write_data),
    .buffer_full     (buffer_full),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .buffer_tile_id  (buffer_tile_id),
    .buffer_k        (buffer_k),
    .buffer_min_size (buffer_min_size),
    .buffer_gains    (buffer_gains),
    .malformed_pulse (malformed_pulse)
  );

  front_tile_buffers u_tile_buffers (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .read_word      (read_word)
  );

  front_preprocessor u_preprocessor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .buffer_full    (buffer_full),
    .buffer_gains   (buffer_gains),
    .slice_free     (slice_free),
    .slice_pick     (slice_pick),
    .tile_start     (tile_start),
    .tile_buffer    (tile_buffer),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .read_word      (read_word),
    .beat_valid     (beat_valid),
    .beat_pass2     (beat_pass2),
    .beat_slice     (beat_slice),
    .beat_data      (beat_data)
  );

  front_dispatcher u_dispatcher (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_start      (tile_start),
    .tile_buffer     (tile_buffer),
    .buffer_tile_id  (buffer_tile_id),
    .buffer_k        (buffer_k),
    .buffer_min_size (buffer_min_size),
    .slice_free      (slice_free),
    .slice_pick      (slice_pick),
    .beat_valid      (beat_valid),
    .beat_pass2      (beat_pass2),
    .beat_slice      (beat_slice),
    .beat_data       (beat_data),
    .advance         (advance),
    .slice_t_valid   (slice_t_valid),
    .slice_t_type    (slice_t_type),
    .slice_t_data    (slice_t_data),
    .slice_t_credit  (slice_t_credit),
    .slice_t_done    (slice_t_done)
  );

endmodule
