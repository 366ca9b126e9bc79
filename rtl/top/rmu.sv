// Region-merging unit top: input front, four segmentation slices, collector and output FIFO.
module rmu (
  input  logic        core_clk,
  input  logic        acc_clk,
  input  logic        core_rst_n,
  input  logic        acc_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic         core_reset_n;
  logic         acc_reset_n;

  // FRONT SIDE OF THE TILE STAGES
  logic [3:0]   slice_t_valid;
  logic [7:0]   slice_t_type;
  logic [127:0] slice_t_data;
  logic [3:0]   slice_t_credit;
  logic [3:0]   slice_t_done;
  logic         malformed_pulse;

  // SLICE PORTS
  logic [3:0]   t_valid;
  logic [7:0]   t_type;
  logic [127:0] t_data;
  logic [3:0]   t_credit;
  logic [3:0]   t_done;
  logic [3:0]   l_request;
  logic [3:0]   l_credit;
  logic [3:0]   l_valid;
  logic [127:0] l_data;
  logic [3:0]   l_last;

  // COLLECTOR SIDE OF THE LABEL STAGES
  logic [3:0]   label_request;
  logic [3:0]   label_credit;
  logic [3:0]   label_valid;
  logic [127:0] label_data;
  logic [3:0]   label_last;

  // OUTPUT FIFO WRITE PORT
  logic         write_valid;
  logic [31:0]  write_data;
  logic         write_last;
  logic         write_run;
  logic [4:0]   write_fill;

  logic         unused_scan;
  logic         unused_label_bits;

  // RESETS
  rmu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rmu_reset_sync u_acc_reset_sync (
    .clk       (acc_clk),
    .rst_n_in  (acc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (acc_reset_n)
  );

  // INPUT FRONT
  rmu_front u_front (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .slice_t_valid   (slice_t_valid),
    .slice_t_type    (slice_t_type),
    .slice_t_data    (slice_t_data),
    .slice_t_credit  (slice_t_credit),
    .slice_t_done    (slice_t_done),
    .malformed_pulse (malformed_pulse)
  );

  // TILE STAGES, NORTH BAND

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (35),
    .FROM_SLICE_WIDTH (2)
  ) u_tile_stage0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    ({slice_t_valid[0], slice_t_type[1:0], slice_t_data[31:0]}),
    .to_slice_out   ({t_valid[0], t_type[1:0], t_data[31:0]}),
    .from_slice_in  ({t_credit[0], t_done[0]}),
    .from_slice_out ({slice_t_credit[0], slice_t_done[0]})
  );

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (35),
    .FROM_SLICE_WIDTH (2)
  ) u_tile_stage1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    ({slice_t_valid[1], slice_t_type[3:2], slice_t_data[63:32]}),
    .to_slice_out   ({t_valid[1], t_type[3:2], t_data[63:32]}),
    .from_slice_in  ({t_credit[1], t_done[1]}),
    .from_slice_out ({slice_t_credit[1], slice_t_done[1]})
  );

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (35),
    .FROM_SLICE_WIDTH (2)
  ) u_tile_stage2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    ({slice_t_valid[2], slice_t_type[5:4], slice_t_data[95:64]}),
    .to_slice_out   ({t_valid[2], t_type[5:4], t_data[95:64]}),
    .from_slice_in  ({t_credit[2], t_done[2]}),
    .from_slice_out ({slice_t_credit[2], slice_t_done[2]})
  );

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (35),
    .FROM_SLICE_WIDTH (2)
  ) u_tile_stage3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    ({slice_t_valid[3], slice_t_type[7:6], slice_t_data[127:96]}),
    .to_slice_out   ({t_valid[3], t_type[7:6], t_data[127:96]}),
    .from_slice_in  ({t_credit[3], t_done[3]}),
    .from_slice_out ({slice_t_credit[3], slice_t_done[3]})
  );

  // SLICES, WEST TO EAST

  rmu_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .t_valid    (t_valid[0]),
    .t_type     (t_type[1:0]),
    .t_data     (t_data[31:0]),
    .t_credit   (t_credit[0]),
    .t_done     (t_done[0]),
    .l_request  (l_request[0]),
    .l_credit   (l_credit[0]),
    .l_valid    (l_valid[0]),
    .l_data     (l_data[31:0]),
    .l_last     (l_last[0])
  );

  rmu_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .t_valid    (t_valid[1]),
    .t_type     (t_type[3:2]),
    .t_data     (t_data[63:32]),
    .t_credit   (t_credit[1]),
    .t_done     (t_done[1]),
    .l_request  (l_request[1]),
    .l_credit   (l_credit[1]),
    .l_valid    (l_valid[1]),
    .l_data     (l_data[63:32]),
    .l_last     (l_last[1])
  );

  rmu_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .t_valid    (t_valid[2]),
    .t_type     (t_type[5:4]),
    .t_data     (t_data[95:64]),
    .t_credit   (t_credit[2]),
    .t_done     (t_done[2]),
    .l_request  (l_request[2]),
    .l_credit   (l_credit[2]),
    .l_valid    (l_valid[2]),
    .l_data     (l_data[95:64]),
    .l_last     (l_last[2])
  );

  rmu_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .t_valid    (t_valid[3]),
    .t_type     (t_type[7:6]),
    .t_data     (t_data[127:96]),
    .t_credit   (t_credit[3]),
    .t_done     (t_done[3]),
    .l_request  (l_request[3]),
    .l_credit   (l_credit[3]),
    .l_valid    (l_valid[3]),
    .l_data     (l_data[127:96]),
    .l_last     (l_last[3])
  );

  // LABEL STAGES, SOUTH STRIP

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (1),
    .FROM_SLICE_WIDTH (28)
  ) u_label_stage0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    (label_credit[0]),
    .to_slice_out   (l_credit[0]),
    .from_slice_in  ({l_request[0], l_valid[0], l_last[0], l_data[24:0]}),
    .from_slice_out ({label_request[0], label_valid[0], label_last[0], label_data[24:0]})
  );

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (1),
    .FROM_SLICE_WIDTH (28)
  ) u_label_stage1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    (label_credit[1]),
    .to_slice_out   (l_credit[1]),
    .from_slice_in  ({l_request[1], l_valid[1], l_last[1], l_data[56:32]}),
    .from_slice_out ({label_request[1], label_valid[1], label_last[1], label_data[56:32]})
  );

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (1),
    .FROM_SLICE_WIDTH (28)
  ) u_label_stage2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    (label_credit[2]),
    .to_slice_out   (l_credit[2]),
    .from_slice_in  ({l_request[2], l_valid[2], l_last[2], l_data[88:64]}),
    .from_slice_out ({label_request[2], label_valid[2], label_last[2], label_data[88:64]})
  );

  rmu_slice_stage #(
    .TO_SLICE_WIDTH   (1),
    .FROM_SLICE_WIDTH (28)
  ) u_label_stage3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .to_slice_in    (label_credit[3]),
    .to_slice_out   (l_credit[3]),
    .from_slice_in  ({l_request[3], l_valid[3], l_last[3], l_data[120:96]}),
    .from_slice_out ({label_request[3], label_valid[3], label_last[3], label_data[120:96]})
  );

  // Label and header bits 31:25 are always zero at the slice (labels are below 512),
  // and the slice's timing view has no arc for them, so they are not registered.
  assign label_data[31:25]   = 7'd0;
  assign label_data[63:57]   = 7'd0;
  assign label_data[95:89]   = 7'd0;
  assign label_data[127:121] = 7'd0;
  assign unused_label_bits   = ^{l_data[127:121], l_data[95:89], l_data[63:57], l_data[31:25]};

  // COLLECTOR
  out_collector u_collector (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .label_request   (label_request),
    .label_valid     (label_valid),
    .label_data      (label_data),
    .label_last      (label_last),
    .label_credit    (label_credit),
    .malformed_pulse (malformed_pulse),
    .write_run       (write_run),
    .write_fill      (write_fill),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_last      (write_last)
  );

  // OUTPUT FIFO
  out_fifo u_fifo (
    .core_clk      (core_clk),
    .acc_clk       (acc_clk),
    .core_rst_n    (core_rst_n),
    .acc_rst_n     (acc_rst_n),
    .core_reset_n  (core_reset_n),
    .acc_reset_n   (acc_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_last    (write_last),
    .write_run     (write_run),
    .write_fill    (write_fill),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched through the top flops by the flow, so their ports stay open here.
  assign scan_out[3:0] = 4'b0000;
  assign unused_scan   = ^scan_in[3:0];

endmodule
