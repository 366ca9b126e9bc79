// Segmentation slice: tile front, sort banks and the union-find engine.
module rmu_slice #(
  parameter int UF_SLOTS = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // Scan is stitched in by the flow, and upper beat data bits carry nothing.
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        t_valid,
  input  logic [1:0]  t_type,
  input  logic [31:0] t_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        t_credit,
  output logic        t_done,
  output logic        l_request,
  input  logic        l_credit,
  output logic        l_valid,
  output logic [31:0] l_data,
  output logic        l_last
);

  logic             front_clk;
  logic             front_enable;

  logic             in_valid;
  logic [1:0]       in_type;
  logic [27:0]      in_data;
  logic             head_valid;
  logic [27:0]      head_data;
  logic             pop;

  logic [15:0]      tile_id;
  logic [9:0]       min_size;
  logic [11:0]      k;
  logic             tile_start;
  logic             tile_clear;
  logic             pass1_valid;
  logic             prefix_enable;
  logic             prefix_last;
  logic             scatter_enable;
  logic             scatter_drained;
  logic             sort_done;
  logic             engine_owns_banks;

  logic             beat_valid;
  logic [3:0]       beat_edge_valid;
  logic [3:0][5:0]  beat_weights;
  logic             step;
  logic [1:0]       step_edge_valid;
  logic [1:0][5:0]  step_weights;
  logic [1:0][10:0] offsets;
  logic [10:0]      split;
  logic [10:0]      edge_count;

  logic [1:0]       front_bank_enable;
  logic [1:0][9:0]  front_bank_address;
  logic [1:0][15:0] front_bank_data;

  logic [1:0]       engine_sort_enable;
  logic [1:0]       engine_sort_write;
  logic [9:0]       engine_sort_address0;
  logic [9:0]       engine_sort_address1;
  logic [15:0]      engine_sort_write_data0;
  logic [15:0]      engine_sort_write_data1;
  logic [15:0]      sort_read_data0;
  logic [15:0]      sort_read_data1;

  logic [1:0]       sort_enable;
  logic [1:0]       sort_write;
  logic [9:0]       sort_address0;
  logic [9:0]       sort_address1;
  logic [15:0]      sort_write_data0;
  logic [15:0]      sort_write_data1;

  logic             engine_request;
  logic             engine_valid;
  logic [31:0]      engine_data;
  logic             engine_last;
  logic             engine_credit;
  logic             engine_done;

  assign scan_out = 4'b0000;

  // FRONT CLOCK
  // Open during reset, so the gated flops take their reset from any start state.
  rmu_clock_gate u_front_clock_gate (
    .clk       (core_clk),
    .enable    (front_enable | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  // TILE STREAM IN
  slice_input u_input (
    .clk        (core_clk),
    .front_clk  (front_clk),
    .rst_n      (core_rst_n),
    .t_valid    (t_valid),
    .t_type     (t_type),
    .t_data     (t_data[27:0]),
    .t_credit   (t_credit),
    .in_valid   (in_valid),
    .in_type    (in_type),
    .in_data    (in_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // PHASES
  slice_control u_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .in_valid          (in_valid),
    .in_type           (in_type),
    .in_data           (in_data[25:0]),
    .prefix_last       (prefix_last),
    .scatter_drained   (scatter_drained),
    .engine_done       (engine_done),
    .tile_id           (tile_id),
    .min_size          (min_size),
    .k                 (k),
    .tile_start        (tile_start),
    .tile_clear        (tile_clear),
    .pass1_valid       (pass1_valid),
    .prefix_enable     (prefix_enable),
    .scatter_enable    (scatter_enable),
    .sort_done         (sort_done),
    .engine_owns_banks (engine_owns_banks),
    .front_enable      (front_enable)
  );

  // HISTOGRAM AND OFFSETS
  // Pass-1 beats count straight from the receive flops. In pass 2 the scatter presents two
  // edges a step in slots 0 and 1 and the histogram moves their offsets on at once.
  always_comb begin
    if (scatter_enable) begin
      beat_valid      = step;
      beat_edge_valid = {2'b00, step_edge_valid};
      beat_weights[0] = step_weights[0];
      beat_weights[1] = step_weights[1];
      beat_weights[2] = 6'd0;
      beat_weights[3] = 6'd0;
    end else begin
      beat_valid      = pass1_valid;
      beat_edge_valid = in_data[27:24];
      for (int e = 0; e < 4; e++)
        beat_weights[e] = in_data[6*e +: 6];
    end
  end

  slice_histogram u_histogram (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear           (tile_clear),
    .beat_valid      (beat_valid),
    .beat_edge_valid (beat_edge_valid),
    .beat_weights    (beat_weights),
    .prefix_enable   (prefix_enable),
    .prefix_last     (prefix_last),
    .offsets         (offsets),
    .split           (split),
    .edge_count      (edge_count)
  );

  // SCATTER
  slice_scatter u_scatter (
    .clk             (front_clk),
    .rst_n           (core_rst_n),
    .clear           (tile_clear),
    .enable          (scatter_enable),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .step            (step),
    .step_edge_valid (step_edge_valid),
    .step_weights    (step_weights),
    .offsets         (offsets),
    .bank_enable     (front_bank_enable),
    .bank_address    (front_bank_address),
    .bank_data       (front_bank_data),
    .drained         (scatter_drained)
  );

  // SORT BANKS
  // The scatter writes the banks until sort_done, then the engine owns them until its done.
  assign sort_enable      = engine_owns_banks ? engine_sort_enable      : front_bank_enable;
  assign sort_write       = engine_owns_banks ? engine_sort_write       : 2'b11;
  assign sort_address0    = engine_owns_banks ? engine_sort_address0    : front_bank_address[0];
  assign sort_address1    = engine_owns_banks ? engine_sort_address1    : front_bank_address[1];
  assign sort_write_data0 = engine_owns_banks ? engine_sort_write_data0 : front_bank_data[0];
  assign sort_write_data1 = engine_owns_banks ? engine_sort_write_data1 : front_bank_data[1];

  rmu_sram_1024x16 u_sort_bank0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sort_enable[0]),
    .write      (sort_write[0]),
    .address    (sort_address0),
    .write_data (sort_write_data0),
    .read_data  (sort_read_data0)
  );

  rmu_sram_1024x16 u_sort_bank1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sort_enable[1]),
    .write      (sort_write[1]),
    .address    (sort_address1),
    .write_data (sort_write_data1),
    .read_data  (sort_read_data1)
  );

  // UNION-FIND ENGINE
  uf_engine #(
    .UF_SLOTS (UF_SLOTS)
  ) u_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_start       (tile_start),
    .k                (k),
    .min_size         (min_size),
    .tile_id          (tile_id),
    .sort_done        (sort_done),
    .split            (split),
    .edge_count       (edge_count),
    .sort_enable      (engine_sort_enable),
    .sort_write       (engine_sort_write),
    .sort_address0    (engine_sort_address0),
    .sort_address1    (engine_sort_address1),
    .sort_write_data0 (engine_sort_write_data0),
    .sort_write_data1 (engine_sort_write_data1),
    .sort_read_data0  (sort_read_data0),
    .sort_read_data1  (sort_read_data1),
    .l_request        (engine_request),
    .l_valid          (engine_valid),
    .l_data           (engine_data),
    .l_last           (engine_last),
    .l_credit         (engine_credit),
    .done             (engine_done)
  );

  // LABEL STREAM OUT
  slice_label_port u_label_port (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .engine_request (engine_request),
    .engine_valid   (engine_valid),
    .engine_data    (engine_data),
    .engine_last    (engine_last),
    .engine_done    (engine_done),
    .engine_credit  (engine_credit),
    .l_credit       (l_credit),
    .l_request      (l_request),
    .l_valid        (l_valid),
    .l_data         (l_data),
    .l_last         (l_last),
    .t_done         (t_done)
  );

endmodule
