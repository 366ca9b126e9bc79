`timescale 1ns / 1ps

module rmu_tb;

  // SIZES
  localparam int InputMax = 65536;
  localparam int ExpectMax = 65536;
  localparam int PacketMax = 4096;
  localparam int SendMax = 1024;
  localparam int LogMax = 1024;
  localparam int EpochMax = 64;
  localparam int TileWords = 257;
  localparam int TilePacketWords = 613;
  localparam int ConfigPacketWords = 3;
  localparam int ErrorPrintMax = 40;
  localparam int TileCycleBudget = 8500;
  localparam int SaturationPackets = 300;
  localparam logic [31:0] Filler = 32'hFFFF_FFFF;

  localparam int KindTile = 0;
  localparam int KindConfig = 1;
  localparam int KindMalformed = 2;

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  int copies = 1;
  int scene_count = 0;
  real core_period = 9.708;
  real acc_period = 12.048;
  real core_phase = 0.0;
  real acc_phase = 0.0;
  real watchdog_us = 2000.0;
  logic setup_done = 1'b0;
  int errors = 0;

  // DUT
  logic        core_clk = 1'b0;
  logic        acc_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        acc_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        test_mode = 1'b0;
  logic [19:0] scan_out;

  rmu dut (
    .core_clk      (core_clk),
    .acc_clk       (acc_clk),
    .core_rst_n    (core_rst_n),
    .acc_rst_n     (acc_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= ErrorPrintMax)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    wait (setup_done);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // acc_clk_stop holds acc_clk low from the end of its current cycle. Its fall restarts the clock with a
  // rising edge at once.
  logic acc_clk_stop = 1'b0;

  initial begin
    wait (setup_done);
    #(acc_phase);
    forever begin
      if (acc_clk_stop)
        wait (!acc_clk_stop);
      acc_clk = 1'b1;
      #(acc_period / 2.0);
      acc_clk = 1'b0;
      #(acc_period / 2.0);
    end
  end

  longint core_cycles = 0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // CASE DATA
  logic [32:0] input_words [InputMax];
  logic [31:0] expect_words [ExpectMax];
  logic [31:0] meta_words [4];
  int input_count = 0;
  int packet_count = 0;
  int packet_start [PacketMax];
  int packet_length [PacketMax];
  int packet_kind [PacketMax];
  int packet_tile [PacketMax];
  int case_tiles = 0;
  int case_malformed = 0;
  int case_configs = 0;

  // Configuration set of each tile, as the receiver rules apply the packets before it
  localparam int TileMax = ExpectMax / TileWords;
  int tile_k [TileMax];
  int tile_min_size [TileMax];
  int tile_gain [TileMax][3];
  int shadow_k = 256;
  int shadow_min_size = 8;
  int shadow_gain [3] = '{16, 16, 16};

  function automatic string case_file(string name, string suffix);
    return {"tests/cases/", name, suffix};
  endfunction

  function automatic logic file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A case is appended to the ones already loaded, and its packets follow theirs on s_axis.
  task automatic load_case(string name);
    int first_word;
    int words;
    int first_tile;
    int tiles;
    int malformed;
    int configs;
    int start;
    int kind;
    logic [31:0] header;
    logic pixels_clean;

    if (!file_present(case_file(name, ".in.hex")) || !file_present(case_file(name, ".exp.hex"))
        || !file_present(case_file(name, ".meta.hex"))) begin
      fail($sformatf("case %s is missing in tests/cases", name));
      return;
    end
    $readmemh(case_file(name, ".meta.hex"), meta_words);
    first_word = input_count;
    first_tile = case_tiles;
    words = int'(meta_words[0]);
    if (words <= 0 || first_word + words > InputMax) begin
      fail($sformatf("case %s: %0d input words do not fit", name, words));
      return;
    end
    if ((first_tile + int'(meta_words[1])) * TileWords > ExpectMax) begin
      fail($sformatf("case %s: %0d tiles do not fit", name, meta_words[1]));
      return;
    end
    $readmemh(case_file(name, ".in.hex"), input_words, first_word, first_word + words - 1);
    if (meta_words[1] != 0)
      $readmemh(case_file(name, ".exp.hex"), expect_words, first_tile * TileWords,
                (first_tile + int'(meta_words[1])) * TileWords - 1);
    input_count = first_word + words;

    // Packets end at tlast and are classed as the receiver rules class them.
    tiles = 0;
    malformed = 0;
    configs = 0;
    start = first_word;
    for (int i = first_word; i < input_count; i++) begin
      if (!input_words[i][32] && i != input_count - 1)
        continue;
      if (packet_count == PacketMax) begin
        fail("too many packets in the case");
        return;
      end
      header = input_words[start][31:0];
      pixels_clean = 1'b1;
      for (int j = start + 1; j <= i; j++)
        if (input_words[j][31:24] != 8'h00)
          pixels_clean = 1'b0;
      if (header[31:24] == 8'hA5 && i - start + 1 == TilePacketWords && pixels_clean && input_words[i][32])
        kind = KindTile;
      else if (header[31:24] == 8'hC3 && i - start + 1 == ConfigPacketWords && input_words[i][32])
        kind = KindConfig;
      else
        kind = KindMalformed;
      packet_start[packet_count] = start;
      packet_length[packet_count] = i - start + 1;
      packet_kind[packet_count] = kind;
      packet_tile[packet_count] = (kind == KindTile) ? case_tiles : -1;
      if (kind == KindTile) begin
        if (expect_words[case_tiles * TileWords][15:0] != header[15:0])
          fail($sformatf("case %s: expected tile %0d has ID %04h, input has %04h", name, tiles,
                         expect_words[case_tiles * TileWords][15:0], header[15:0]));
        keep_settings(case_tiles);
        case_tiles++;
        tiles++;
      end
      if (kind == KindConfig) begin
        take_settings(input_words[start + 1][31:0], input_words[start + 2][31:0]);
        case_configs++;
        configs++;
      end
      if (kind == KindMalformed) begin
        case_malformed++;
        malformed++;
      end
      packet_count++;
      start = i + 1;
    end

    if (tiles != int'(meta_words[1]) || malformed != int'(meta_words[2]) || configs != int'(meta_words[3]))
      fail($sformatf("case %s: parsed %0d tiles, %0d malformed, %0d configurations; meta says %0d, %0d, %0d",
                     name, tiles, malformed, configs, meta_words[1], meta_words[2], meta_words[3]));
    $display("case %s: %0d words, %0d tiles, %0d malformed, %0d configurations", name, words, tiles,
             malformed, configs);
  endtask

  // +case takes a list of cases separated by commas.
  task automatic load_cases();
    int start;
    start = 0;
    for (int i = 0; i <= case_name.len(); i++)
      if (i == case_name.len() || case_name[i] == ",") begin
        if (i > start)
          load_case(case_name.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  // BENCH MODEL
  // The segmentation rules of the interface note, written again so that the bench can check tiles that it
  // makes itself. Every tile of every loaded case is run through it against the reference model's file.
  localparam int ApronWidth = 34;
  localparam int ApronPixels = 612;
  localparam int Pixels = 512;
  localparam int EdgeSlots = 2048;

  int model_smoothed [Pixels][3];
  int model_weight [EdgeSlots];
  logic model_edge [EdgeSlots];
  int model_order [EdgeSlots];
  int model_rejected [EdgeSlots];
  int model_parent [Pixels];
  int model_size [Pixels];
  int model_threshold [Pixels];
  int model_first [Pixels];
  logic [15:0] model_label [Pixels];

  function automatic void take_settings(logic [31:0] first, logic [31:0] second);
    shadow_k = int'(first[11:0]);
    shadow_min_size = int'(first[25:16]);
    shadow_gain[0] = int'(second[7:0]);
    shadow_gain[1] = int'(second[15:8]);
    shadow_gain[2] = int'(second[23:16]);
  endfunction

  function automatic void keep_settings(int ordinal);
    tile_k[ordinal] = shadow_k;
    tile_min_size[ordinal] = shadow_min_size;
    for (int c = 0; c < 3; c++)
      tile_gain[ordinal][c] = shadow_gain[c];
  endfunction

  function automatic int reciprocal(int size);
    int shift;
    if (size < 32)
      return 4096 / size;
    shift = $clog2(size + 1) - 5;
    return (4096 / (size >> shift)) >> shift;
  endfunction

  function automatic int merge_threshold(int weight, int size, int k);
    int value;
    value = 8 * weight + ((k * reciprocal(size)) >> 9);
    return value > 511 ? 511 : value;
  endfunction

  function automatic int model_find(int node);
    int root;
    int next;
    root = node;
    while (model_parent[root] != root)
      root = model_parent[root];
    while (model_parent[node] != root) begin
      next = model_parent[node];
      model_parent[node] = root;
      node = next;
    end
    return root;
  endfunction

  function automatic int model_join(int first, int second);
    int swap;
    if (model_size[first] < model_size[second]) begin
      swap = first;
      first = second;
      second = swap;
    end
    model_parent[second] = first;
    model_size[first] += model_size[second];
    return first;
  endfunction

  // Labels of the tile whose pixels follow input word header_word, under the settings of tile ordinal.
  function automatic void model_segment(int header_word, int ordinal);
    int scaled [ApronPixels][3];
    int kernel [3];
    int sum;
    int other;
    int distance;
    int count [64];
    int offset [64];
    int total;
    int edges;
    int rejected;
    int a;
    int b;
    int root;

    // gains and smoothing
    for (int i = 0; i < ApronPixels; i++)
      for (int c = 0; c < 3; c++) begin
        sum = (int'(input_words[header_word + 1 + i][23 - 8 * c -: 8]) * tile_gain[ordinal][c]) >> 4;
        scaled[i][c] = sum > 255 ? 255 : sum;
      end
    kernel = '{1, 2, 1};
    for (int p = 0; p < Pixels; p++)
      for (int c = 0; c < 3; c++) begin
        sum = 0;
        for (int dy = 0; dy < 3; dy++)
          for (int dx = 0; dx < 3; dx++)
            sum += kernel[dy] * kernel[dx] * scaled[(p / 32 + dy) * ApronWidth + p % 32 + dx][c];
        model_smoothed[p][c] = (sum + 8) >> 4;
      end

    // edges, then a stable counting sort by weight
    for (int i = 0; i < 64; i++)
      count[i] = 0;
    for (int e = 0; e < EdgeSlots; e++) begin
      model_edge[e] = edge_exists(e);
      other = other_end(e);
      if (model_edge[e]) begin
        distance = 0;
        for (int c = 0; c < 3; c++)
          distance += model_smoothed[e >> 2][c] > model_smoothed[other][c]
                      ? model_smoothed[e >> 2][c] - model_smoothed[other][c]
                      : model_smoothed[other][c] - model_smoothed[e >> 2][c];
        model_weight[e] = (distance >> 2) > 63 ? 63 : distance >> 2;
        count[model_weight[e]]++;
      end
    end
    total = 0;
    for (int w = 0; w < 64; w++) begin
      offset[w] = total;
      total += count[w];
    end
    for (int e = 0; e < EdgeSlots; e++)
      if (model_edge[e]) begin
        model_order[offset[model_weight[e]]] = e;
        offset[model_weight[e]]++;
      end
    edges = total;

    // union pass
    for (int p = 0; p < Pixels; p++) begin
      model_parent[p] = p;
      model_size[p] = 1;
      model_threshold[p] = merge_threshold(0, 1, tile_k[ordinal]);
    end
    rejected = 0;
    for (int i = 0; i < edges; i++) begin
      a = model_find(model_order[i] >> 2);
      b = model_find(other_end(model_order[i]));
      if (a == b)
        continue;
      if (8 * model_weight[model_order[i]] <= model_threshold[a]
          && 8 * model_weight[model_order[i]] <= model_threshold[b]) begin
        root = model_join(a, b);
        model_threshold[root] = merge_threshold(model_weight[model_order[i]], model_size[root], tile_k[ordinal]);
      end else begin
        model_rejected[rejected] = model_order[i];
        rejected++;
      end
    end

    // absorb pass
    for (int i = 0; i < rejected; i++) begin
      a = model_find(model_rejected[i] >> 2);
      b = model_find(other_end(model_rejected[i]));
      if (a != b && (model_size[a] < tile_min_size[ordinal] || model_size[b] < tile_min_size[ordinal]))
        root = model_join(a, b);
    end

    // lowest pixel index of each region
    for (int p = 0; p < Pixels; p++)
      model_first[p] = -1;
    for (int p = 0; p < Pixels; p++) begin
      root = model_find(p);
      if (model_first[root] < 0)
        model_first[root] = p;
      model_label[p] = 16'(model_first[root]);
    end
  endfunction

  function automatic logic edge_exists(int edge_id);
    int x;
    int y;
    x = (edge_id >> 2) % 32;
    y = (edge_id >> 2) / 32;
    case (edge_id & 3)
      0: return x < 31;
      1: return y < 15;
      2: return x < 31 && y < 15;
      default: return x > 0 && y < 15;
    endcase
  endfunction

  function automatic int other_end(int edge_id);
    case (edge_id & 3)
      0: return (edge_id >> 2) + 1;
      1: return (edge_id >> 2) + 32;
      2: return (edge_id >> 2) + 33;
      default: return (edge_id >> 2) + 31;
    endcase
  endfunction

  function automatic logic [31:0] model_word(int word);
    return {model_label[2 * word - 1], model_label[2 * word - 2]};
  endfunction

  // The bench model must agree with the expected file on every tile that a case brings.
  task automatic check_model();
    int ordinal;
    int differ;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_kind[p] != KindTile)
        continue;
      ordinal = packet_tile[p];
      model_segment(packet_start[p], ordinal);
      differ = 0;
      for (int j = 1; j < TileWords; j++)
        if (model_word(j) != expect_words[ordinal * TileWords + j])
          differ++;
      if (differ > 0)
        fail($sformatf("bench model: tile %04h differs from its expected file in %0d words",
                       expect_words[ordinal * TileWords][15:0], differ));
    end
  endtask

  // GENERATED SCENES
  // Scenes made by the bench, each behind a configuration packet of its own and checked by the bench
  // model. They use a generator of their own, so the other random choices of a run stay as they were.
  logic [31:0] scene_state = 32'h2545_F491;

  function automatic int scene_random(int range);
    scene_state ^= scene_state << 13;
    scene_state ^= scene_state >> 17;
    scene_state ^= scene_state << 5;
    return int'(scene_state % 32'(range));
  endfunction

  function automatic void append_word(logic last, logic [31:0] data);
    input_words[input_count] = {last, data};
    input_count++;
  endfunction

  function automatic void append_packet(int kind, int length);
    packet_start[packet_count] = input_count - length;
    packet_length[packet_count] = length;
    packet_kind[packet_count] = kind;
    packet_tile[packet_count] = kind == KindTile ? case_tiles : -1;
    packet_count++;
  endfunction

  function automatic int clamp_level(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  // A floor with a gradient under up to four boxes, discs and walls, each with its own colour and
  // gradient, and noise on every channel. A wall covers the rows above a horizon at its top edge, tilted
  // by left % 5 quarter rows a column.
  function automatic void append_scene(logic [15:0] id);
    int colour [6][3];
    int slope_x [6][3];
    int slope_y [6][3];
    int shape [6];
    int left [6];
    int top [6];
    int right [6];
    int bottom [6];
    int layers;
    int noise;
    int covering;
    int dx;
    int dy;

    layers = 1 + scene_random(5);
    for (int l = 0; l < layers; l++) begin
      for (int c = 0; c < 3; c++) begin
        colour[l][c] = 20 + scene_random(216);
        slope_x[l][c] = scene_random(17) - 8;
        slope_y[l][c] = scene_random(17) - 8;
      end
      shape[l] = l == 0 ? 0 : 1 + scene_random(3);
      left[l] = scene_random(40) - 6;
      top[l] = scene_random(24) - 6;
      right[l] = left[l] + 3 + scene_random(18);
      bottom[l] = top[l] + 3 + scene_random(12);
    end
    noise = scene_random(13);

    append_word(1'b0, {8'hA5, 8'h00, id});
    for (int y = 0; y < 18; y++)
      for (int x = 0; x < ApronWidth; x++) begin
        covering = 0;
        for (int l = 1; l < layers; l++) begin
          dx = 2 * x - left[l] - right[l];
          dy = 2 * y - top[l] - bottom[l];
          case (shape[l])
            1: if (x >= left[l] && x < right[l] && y >= top[l] && y < bottom[l]) covering = l;
            2: if (dx * dx + dy * dy <= (right[l] - left[l]) * (right[l] - left[l])) covering = l;
            default: if (y * 4 < top[l] * 4 + (x - 17) * (left[l] % 5)) covering = l;
          endcase
        end
        append_word(x == ApronWidth - 1 && y == 17, {8'h00,
            8'(clamp_level(colour[covering][0] + (slope_x[covering][0] * x + slope_y[covering][0] * y) / 4
                           + scene_random(2 * noise + 1) - noise)),
            8'(clamp_level(colour[covering][1] + (slope_x[covering][1] * x + slope_y[covering][1] * y) / 4
                           + scene_random(2 * noise + 1) - noise)),
            8'(clamp_level(colour[covering][2] + (slope_x[covering][2] * x + slope_y[covering][2] * y) / 4
                           + scene_random(2 * noise + 1) - noise))});
      end
  endfunction

  // Most scenes get k between 16 and 255, where a tile keeps a few large regions, and a minimum size of 0,
  // so that no absorb pass hides a wrong merge decision. The rest draw k and the minimum size over their
  // whole range. A quarter of the channel gains differ from 1.0.
  task automatic add_scenes(int count);
    logic [11:0] k;
    logic [9:0] min_size;
    logic [7:0] gain [3];
    int sizes [8];

    sizes = '{1, 2, 3, 5, 8, 13, 40, 600};
    for (int i = 0; i < test_name.len(); i++)
      scene_state = scene_state * 32'd31 + 32'(test_name[i]);
    scene_state ^= seed * 32'h9E37_79B9;
    if (scene_state == 0)
      scene_state = 32'd1;
    if (input_count + count * (TilePacketWords + ConfigPacketWords) > InputMax
        || case_tiles + count > TileMax || packet_count + 2 * count > PacketMax) begin
      fail($sformatf("%0d generated scenes do not fit", count));
      return;
    end
    for (int n = 0; n < count; n++) begin
      k = scene_random(4) == 0 ? 12'(scene_random(4096)) : 12'(16 + scene_random(scene_random(2) == 0 ? 48 : 240));
      min_size = scene_random(4) == 0 ? 10'(sizes[scene_random(8)]) : 10'd0;
      for (int c = 0; c < 3; c++)
        gain[c] = scene_random(4) == 0 ? 8'(8 + scene_random(33)) : 8'd16;
      append_word(1'b0, 32'hC300_0000);
      append_word(1'b0, {6'd0, min_size, 4'd0, k});
      append_word(1'b1, {8'd0, gain[2], gain[1], gain[0]});
      append_packet(KindConfig, ConfigPacketWords);
      take_settings(input_words[input_count - 2][31:0], input_words[input_count - 1][31:0]);
      case_configs++;

      append_scene(16'(16'h7000 + n));
      append_packet(KindTile, TilePacketWords);
      keep_settings(case_tiles);
      model_segment(input_count - TilePacketWords, case_tiles);
      expect_words[case_tiles * TileWords] = {16'd0, 16'(16'h7000 + n)};
      for (int j = 1; j < TileWords; j++)
        expect_words[case_tiles * TileWords + j] = model_word(j);
      case_tiles++;
    end
    $display("generated %0d scenes behind their own configuration packets", count);
  endtask

  // RESET HISTORY
  // The power-up reset counts as the first core reset, with both domains in reset.
  int      core_resets = 0;
  realtime core_reset_at = 0.0;
  logic    core_reset_overlap = 1'b1;
  int      acc_resets = 0;
  realtime acc_reset_at = 0.0;
  int      epoch_acc_resets [EpochMax];

  // At power-up a reset net may start low and never fall, so its flops clear only on their first clock edge.
  // The outputs are judged from the second edge of the power-up reset on.
  always @(negedge core_rst_n) begin
    core_reset_at = $realtime;
    core_reset_overlap = !acc_rst_n;
    if (core_resets < EpochMax - 1)
      core_resets = core_resets + 1;
    #0.01;
    if (s_axis_tready && core_resets > 1)
      fail("s_axis_tready is high after core_rst_n fell");
  end

  always @(negedge acc_rst_n) begin
    acc_reset_at = $realtime;
    acc_resets = acc_resets + 1;
    epoch_acc_resets[core_resets] = epoch_acc_resets[core_resets] + 1;
    #0.01;
    if (m_axis_tvalid && acc_resets > 1)
      fail("m_axis_tvalid is high after acc_rst_n fell");
  end

  // s_axis_tready stays low in reset and for the two edges in which the synchronizer holds the domain, and
  // rises from its register after the third, so a waiting word is taken on edge 4. In test mode the
  // synchronizer is bypassed and the word is taken on edge 2.
  int core_release_edges = 4;
  int core_reset_edges = 0;
  int acc_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (s_axis_tready && (core_resets > 1 || core_reset_edges > 0))
        fail("s_axis_tready is high while core_rst_n is low");
      core_reset_edges++;
      core_release_edges = 0;
    end else if (core_release_edges < 4) begin
      // Test mode takes the domain out of reset at once, and both tile buffers are free after a reset.
      if (test_mode && core_release_edges == 1 && !s_axis_tready)
        fail("s_axis_tready is low on edge 2 after core_rst_n rose in test mode");
      if (!test_mode && core_release_edges < 3 && s_axis_tready)
        fail($sformatf("s_axis_tready is high on edge %0d after core_rst_n rose", core_release_edges + 1));
      if (!test_mode && core_release_edges == 3 && !s_axis_tready)
        fail("s_axis_tready is low on edge 4 after core_rst_n rose");
      core_release_edges++;
    end
  end

  // SEND LIST
  int          send_count = 0;
  int          send_packet [SendMax];
  logic        send_rename [SendMax];
  logic [15:0] send_id [SendMax];
  logic        send_accepted [SendMax];
  realtime     send_accept_time [SendMax];
  int          send_epoch [SendMax];
  int          send_acc_resets [SendMax];
  int          send_malformed_before [SendMax];
  logic        send_delivered [SendMax];
  int          tiles_queued = 0;
  int          tile_ordinal = 0;
  int          rename_next = 'h1000;

  task automatic queue_packet(int packet, logic rename, logic [15:0] id);
    if (send_count == SendMax) begin
      fail("send list is full");
      return;
    end
    send_packet[send_count] = packet;
    send_rename[send_count] = rename;
    send_id[send_count] = rename ? id : input_words[packet_start[packet]][15:0];
    send_accepted[send_count] = 1'b0;
    send_delivered[send_count] = 1'b0;
    if (packet_kind[packet] == KindTile)
      tiles_queued++;
    send_count = send_count + 1;
  endtask

  // With +copies, each tile is followed by copies under fresh IDs. A slice holds one tile at a time, so
  // four copies in a row take a tile through every slice.
  task automatic queue_case();
    for (int p = 0; p < packet_count; p++) begin
      queue_packet(p, 1'b0, 16'h0);
      if (packet_kind[p] == KindTile)
        for (int copy = 1; copy < copies; copy++) begin
          queue_packet(p, 1'b1, 16'(rename_next));
          rename_next++;
        end
    end
  endtask

  // Ordinary tiles are sent again under fresh IDs, so every sending is matched on its own.
  task automatic queue_tile(int ordinal);
    for (int p = 0; p < packet_count; p++)
      if (packet_tile[p] == ordinal % case_tiles) begin
        queue_packet(p, 1'b1, 16'(rename_next));
        rename_next++;
        return;
      end
  endtask

  task automatic queue_tiles(int count);
    for (int i = 0; i < count; i++) begin
      queue_tile(tile_ordinal);
      tile_ordinal++;
    end
  endtask

  function automatic logic any_delivered(int first, int count);
    for (int i = first; i < first + count && i < send_count; i++)
      if (send_delivered[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_any_delivered(int first, int count);
    while (!any_delivered(first, count))
      @(posedge acc_clk);
  endtask

  // S_AXIS SOURCE
  int   drive_item = 0;
  int   drive_word = 0;
  logic drive_cut = 1'b0;
  int   drive_gap = 0;
  int   drive_epoch = 1;
  int   gap_percent = 0;
  int   gap_longest = 1;
  int   malformed_sent [EpochMax];

  function automatic logic [32:0] word_to_send(int item, int word);
    logic [32:0] value;
    value = input_words[packet_start[send_packet[item]] + word];
    if (word == 0 && send_rename[item])
      value[15:0] = send_id[item];
    return value;
  endfunction

  logic drive_seeded = 1'b0;

  always @(posedge core_clk) begin
    int packet;
    logic [32:0] next_word;
    process self;

    // Each process draws from its own generator, so each is seeded from +seed.
    if (!drive_seeded) begin
      self = process::self();
      self.srandom(seed + 101);
      drive_seeded = 1'b1;
    end

    // A core reset in mid-packet leaves a tail that the receiver counts as one malformed packet.
    if (core_resets != drive_epoch) begin
      drive_epoch = core_resets;
      if (drive_word != 0)
        drive_cut = 1'b1;
    end

    if (s_axis_tvalid && s_axis_tready) begin
      packet = send_packet[drive_item];
      if (drive_word == 0 && packet_kind[packet] == KindTile) begin
        send_accepted[drive_item] = 1'b1;
        send_accept_time[drive_item] = $realtime;
        send_epoch[drive_item] = core_resets;
        send_acc_resets[drive_item] = acc_resets;
        send_malformed_before[drive_item] = malformed_sent[core_resets];
      end
      if (s_axis_tlast) begin
        if (drive_cut || packet_kind[packet] == KindMalformed)
          malformed_sent[core_resets] = malformed_sent[core_resets] + 1;
        drive_cut = 1'b0;
        drive_item++;
        drive_word = 0;
      end else begin
        drive_word++;
      end
    end

    // The word and valid are held until accepted, so a gap starts only between words.
    if (!s_axis_tvalid || s_axis_tready) begin
      if (drive_gap > 0) begin
        drive_gap--;
        s_axis_tvalid <= 1'b0;
      end else if (drive_item < send_count) begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          drive_gap = $urandom_range(gap_longest - 1);
          s_axis_tvalid <= 1'b0;
        end else begin
          next_word = word_to_send(drive_item, drive_word);
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= next_word[31:0];
          s_axis_tlast <= next_word[32];
        end
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // M_AXIS SINK AND CHECKER
  int      ready_mode = 0;      // 0 always ready, 1 random bursts
  logic    ready_hold = 1'b0;
  int      ready_stop_at = -1;  // stop before this word of every packet
  int      ready_low_left = 0;
  logic    expect_quiet = 1'b0;

  logic [31:0] packet_words [TileWords];
  realtime packet_header_time = 0.0;
  int      packet_fill = 0;
  int      packet_item = -1;
  logic    packet_cut = 1'b0;
  logic    packet_free_used = 1'b0;

  int      monitor_core_resets = 1;
  logic    flag_pending = 1'b1;
  logic    flag_required = 1'b0;
  realtime flag_notice = 0.0;
  logic    cut_pending = 1'b0;
  logic    cut_checked = 1'b0;
  realtime cut_notice = 0.0;

  int      acc_release_edges = 2;
  logic    previous_valid = 1'b0;
  logic    previous_ready = 1'b0;
  logic    previous_last = 1'b0;
  logic [31:0] previous_data = '0;
  int      acc_resets_seen = 0;

  int      delivered_total = 0;
  int      cut_total = 0;
  int      discarded_total = 0;
  int      dropped_reported = 0;
  int      dropped_unreported = 0;
  int      malformed_reported [EpochMax];
  int      malformed_lower [EpochMax];
  int      malformed_unreported [EpochMax];
  int      bit31_headers = 0;
  longint  completion_cycles [SendMax];
  int      completions = 0;

  int          log_count = 0;
  logic [31:0] log_header [LogMax];
  int          log_item [LogMax];
  int          log_filler [LogMax];
  logic        log_exact [LogMax];

  function automatic int find_item(logic [15:0] id);
    for (int i = 0; i < send_count; i++)
      if (send_accepted[i] && !send_delivered[i] && send_id[i] == id)
        return i;
    return -1;
  endfunction

  function automatic int label_mismatches(int item, int filler_start, logic report);
    int base;
    int count;
    base = packet_tile[send_packet[item]] * TileWords;
    count = 0;
    for (int j = 1; j < filler_start; j++)
      if (packet_words[j] != expect_words[base + j]) begin
        count++;
        if (report && count <= 6)
          fail($sformatf("tile %04h label word %0d (pixels %0d, %0d): expected %08h, got %08h", send_id[item], j,
                         2 * j - 2, 2 * j - 1, expect_words[base + j], packet_words[j]));
      end
    return count;
  endfunction

  // A packet is judged at tlast: exact labels, or, for the packet that a core reset cut, exact labels up to
  // filler words that run to word 257.
  function automatic void judge_packet(logic last_seen);
    int filler_start;
    int item;
    int mismatches;
    logic exact;

    filler_start = packet_fill;
    for (int j = 1; j < packet_fill; j++)
      if (packet_words[j] == Filler) begin
        filler_start = j;
        break;
      end
    for (int j = filler_start; j < packet_fill; j++)
      if (packet_words[j] != Filler)
        fail($sformatf("tile %04h word %0d is %08h after filler began at word %0d", packet_words[0][15:0], j,
                       packet_words[j], filler_start));
    if (filler_start < packet_fill && !packet_cut)
      fail($sformatf("tile %04h has filler from word %0d, but no core reset cut it", packet_words[0][15:0],
                     filler_start));
    if (!last_seen)
      fail($sformatf("tile %04h: word 257 without tlast", packet_words[0][15:0]));
    else if (packet_fill != TileWords)
      fail($sformatf("tile %04h: tlast on word %0d, expected on word 257", packet_words[0][15:0], packet_fill));

    // Among tiles of one ID in flight, the one whose labels match is taken.
    item = -1;
    for (int i = 0; i < send_count; i++)
      if (send_accepted[i] && !send_delivered[i] && send_id[i] == packet_words[0][15:0]
          && label_mismatches(i, filler_start, 1'b0) == 0) begin
        item = i;
        break;
      end
    if (item < 0)
      item = packet_item;

    exact = 1'b0;
    if (item < 0) begin
      fail($sformatf("packet with header %08h matches no tile in flight", packet_words[0]));
    end else begin
      mismatches = label_mismatches(item, filler_start, 1'b1);
      if (mismatches > 0)
        fail($sformatf("tile %04h: %0d of %0d label words differ", send_id[item], mismatches, filler_start - 1));
      exact = mismatches == 0 && filler_start == TileWords && packet_fill == TileWords && last_seen;
      if (exact) begin
        send_delivered[item] = 1'b1;
        delivered_total++;
        completion_cycles[completions] = core_cycles;
        completions++;
      end
    end
    if (filler_start < packet_fill)
      cut_total++;

    if (log_count < LogMax) begin
      log_header[log_count] = packet_words[0];
      log_item[log_count] = item;
      log_filler[log_count] = filler_start < packet_fill ? filler_start : -1;
      log_exact[log_count] = exact;
      log_count++;
    end
  endfunction

  function automatic void take_header(logic [31:0] header);
    int item;
    int epoch;

    item = find_item(header[15:0]);
    packet_item = item;
    epoch = item >= 0 ? send_epoch[item] : core_resets;
    dropped_reported += int'(header[30:24]);
    malformed_reported[epoch] += int'(header[23:16]);
    if (item >= 0 && send_malformed_before[item] > malformed_lower[epoch])
      malformed_lower[epoch] = send_malformed_before[item];
    if (header[31])
      bit31_headers++;

    // Bit 31 marks exactly the first header written after a core reset.
    if (header[31]) begin
      if (!flag_pending || $realtime < flag_notice - 4.0 * acc_period)
        fail($sformatf("header %08h has bit 31 set, but no core reset came before it", header));
      flag_pending = 1'b0;
    end else if (flag_pending && !packet_cut && $realtime > flag_notice) begin
      if (flag_required)
        fail($sformatf("header %08h is the first after a core reset and has bit 31 clear", header));
      flag_pending = 1'b0;
    end
  endfunction

  function automatic void take_word(logic [31:0] data, logic last);
    // After a core reset the open packet may take one more word from the FIFO, then only filler.
    if (cut_pending && $realtime > cut_notice) begin
      if (!packet_cut) begin
        if (packet_fill == 0 && (data[31] || !flag_required)) begin
          cut_pending = 1'b0;
        end else begin
          packet_cut = 1'b1;
          packet_free_used = 1'b1;
        end
      end else if (data != Filler) begin
        fail($sformatf("word %0d of tile %04h after a core reset is %08h, expected filler (or bit 31 on its header)",
                       packet_fill, packet_words[0][15:0], data));
      end
    end

    if (packet_fill == 0) begin
      packet_header_time = $realtime;
      packet_words[0] = data;
      packet_fill = 1;
      take_header(data);
    end else begin
      packet_words[packet_fill] = data;
      packet_fill++;
    end

    if (last || packet_fill == TileWords) begin
      if (packet_cut)
        cut_pending = 1'b0;
      judge_packet(last);
      packet_fill = 0;
      packet_item = -1;
      packet_cut = 1'b0;
      packet_free_used = 1'b0;
    end
  endfunction

  logic sink_seeded = 1'b0;

  always @(posedge acc_clk) begin
    process self;

    if (!sink_seeded) begin
      self = process::self();
      self.srandom(seed + 202);
      sink_seeded = 1'b1;
    end

    if (!acc_rst_n) begin
      if (m_axis_tvalid && (acc_resets > 1 || acc_reset_edges > 0))
        fail("m_axis_tvalid is high while acc_rst_n is low");
      acc_reset_edges++;
      acc_release_edges = 0;

      // The accelerator shares this reset and forgets an open packet.
      if (packet_fill > 0) begin
        discarded_total++;
        packet_fill = 0;
        packet_item = -1;
        packet_cut = 1'b0;
        packet_free_used = 1'b0;
      end
      cut_pending = 1'b0;
      if (flag_pending)
        flag_required = 1'b0;
      previous_valid = 1'b0;
      acc_resets_seen = acc_resets;
    end else begin
      if (acc_release_edges < 2) begin
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid is high on edge %0d after acc_rst_n rose", acc_release_edges + 1));
        acc_release_edges++;
      end

      if (previous_valid && !previous_ready && acc_resets_seen == acc_resets
          && (!m_axis_tvalid || m_axis_tdata != previous_data || m_axis_tlast != previous_last))
        fail($sformatf("m_axis changed an unaccepted word: %08h/%0b became valid %0b %08h/%0b", previous_data,
                       previous_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));

      if (monitor_core_resets != core_resets) begin
        monitor_core_resets = core_resets;
        flag_pending = 1'b1;
        flag_required = !core_reset_overlap && !(acc_resets > 0 && acc_reset_at >= core_reset_at);
        flag_notice = core_reset_at + 4.0 * acc_period;
        cut_pending = flag_required;
        cut_checked = 1'b0;
        cut_notice = flag_notice;
      end

      // Only a packet open when the reset has been seen may be completed with filler.
      if (cut_pending && !cut_checked && $realtime > cut_notice) begin
        cut_checked = 1'b1;
        if (packet_fill == 0 && !m_axis_tvalid)
          cut_pending = 1'b0;
      end
      if (acc_resets_seen != acc_resets) begin
        acc_resets_seen = acc_resets;
        flag_required = 1'b0;
      end

      if (expect_quiet && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid with word %08h while no tile is in flight", m_axis_tdata));
      if (m_axis_tvalid && m_axis_tready)
        take_word(m_axis_tdata, m_axis_tlast);
    end

    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;

    // next ready
    if (ready_low_left > 0)
      ready_low_left--;
    else if (ready_mode == 1 && $urandom_range(999) < 15) begin
      case ($urandom_range(99)) inside
        [0 : 84]: ready_low_left = 1 + $urandom_range(15);
        [85 : 98]: ready_low_left = 16 + $urandom_range(184);
        default: ready_low_left = 500 + $urandom_range(2500);
      endcase
    end
    if (ready_hold || (ready_stop_at >= 0 && packet_fill >= ready_stop_at) || ready_low_left > 0)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= 1'b1;
  end

  // SEQUENCE HELPERS
  task automatic wait_acc(int cycles);
    repeat (cycles) @(posedge acc_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits until the open m_axis packet has passed the given word, or gives up after limit acc_clk cycles.
  task automatic wait_open_packet(int words, int limit);
    for (int i = 0; i < limit && packet_fill < words; i++)
      @(posedge acc_clk);
  endtask

  task automatic wait_delivered(int target);
    wait (delivered_total >= target);
  endtask

  // Places the next event at a fraction of the given clock's period after its rising edge.
  task automatic align_core(real fraction);
    @(posedge core_clk);
    #(fraction * core_period + 0.013);
  endtask

  task automatic align_acc(real fraction);
    @(posedge acc_clk);
    #(acc_period * fraction + 0.011);
  endtask

  function automatic real random_fraction();
    return real'($urandom_range(999)) / 1000.0;
  endfunction

  task automatic core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic acc_reset(real length);
    acc_rst_n = 1'b0;
    #(length);
    acc_rst_n = 1'b1;
  endtask

  // Both resets with the acc_clk reset placed skew ns after the core_clk one (earlier when negative).
  task automatic both_reset(real core_length, real acc_length, real skew);
    fork
      begin
        if (skew < 0.0)
          #(-skew);
        core_rst_n = 1'b0;
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        if (skew > 0.0)
          #(skew);
        acc_rst_n = 1'b0;
        #(acc_length);
        acc_rst_n = 1'b1;
      end
    join
  endtask

  function automatic int open_tiles();
    int count;
    count = 0;
    for (int i = 0; i < send_count; i++)
      if (packet_kind[send_packet[i]] == KindTile && !send_delivered[i]
          && !(send_accepted[i] && (send_epoch[i] < core_resets || send_acc_resets[i] < acc_resets)))
        count++;
    return count;
  endfunction

  function automatic int doubtful_tiles();
    int count;
    count = 0;
    for (int i = 0; i < send_count; i++)
      if (packet_kind[send_packet[i]] == KindTile && send_accepted[i] && !send_delivered[i]
          && send_epoch[i] == core_resets && send_acc_resets[i] < acc_resets)
        count++;
    return count;
  endfunction

  // Waits until every tile that must arrive has arrived. A tile that an acc_clk reset may have dropped
  // is waited for over a long quiet period, because it may still wait in a slice. A tile with wrong
  // labels never counts as arrived, so the wait ends at the first error rather than at the watchdog.
  task automatic wait_settled();
    int quiet;
    wait (drive_item == send_count);
    while (open_tiles() > 0 && errors == 0)
      @(posedge acc_clk);
    quiet = doubtful_tiles() > 0 ? 12000 : 400;
    for (int i = 0; i < quiet; i++) begin
      @(posedge acc_clk);
      if (m_axis_tvalid || packet_fill > 0)
        i = 0;
    end
  endtask

  // Checks the packet logged at index entry: its tile, where filler starts, and its header fields.
  task automatic expect_log(int entry, int item, int filler, int bit31, int dropped, int malformed, string what);
    wait (log_count > entry);
    if (item >= 0 && log_item[entry] != item)
      fail($sformatf("%s: packet of tile %04h, expected tile %04h", what, log_header[entry][15:0],
                     item >= 0 ? send_id[item] : 16'hFFFF));
    if (log_filler[entry] != filler)
      fail($sformatf("%s: filler from word %0d, expected %0d", what, log_filler[entry], filler));
    if (bit31 >= 0 && int'(log_header[entry][31]) != bit31)
      fail($sformatf("%s: header %08h, bit 31 expected %0d", what, log_header[entry], bit31));
    if (dropped >= 0 && int'(log_header[entry][30:24]) != dropped)
      fail($sformatf("%s: header %08h reports %0d dropped, expected %0d", what, log_header[entry],
                     log_header[entry][30:24], dropped));
    if (malformed >= 0 && int'(log_header[entry][23:16]) != malformed)
      fail($sformatf("%s: header %08h reports %0d malformed, expected %0d", what, log_header[entry],
                     log_header[entry][23:16], malformed));
  endtask

  // RUNS
  // Both resets fall after time zero, so asynchronous resets act even on a netlist started at random values.
  task automatic power_up();
    real skew;

    // both resets at their minimum length
    if (test_name == "reset_sweep") begin
      skew = 0.1 + 20.0 * random_fraction();
      #0.2;
      fork
        acc_reset(100.0);
        begin
          #(skew);
          core_reset(100.0);
        end
      join
      return;
    end

    #0.2;
    acc_rst_n = 1'b0;
    #0.1;
    core_rst_n = 1'b0;
    #(150.0 + 20.0 * random_fraction());
    acc_rst_n = 1'b1;
    #(30.0 * random_fraction());
    core_rst_n = 1'b1;
  endtask

  task automatic run_case();
    queue_case();
    wait_settled();
  endtask

  // With the unit idle, more malformed packets than the header field holds, then one tile. Its header
  // reports 255, and the packets beyond that are not reported anywhere.
  task automatic run_malformed();
    int mark;
    int first;

    run_case();
    first = packet_count;
    for (int i = 0; i < SaturationPackets; i++) begin
      append_word(1'b1, {8'h5A, 8'h00, 16'(i)});
      append_packet(KindMalformed, 1);
    end
    for (int p = first; p < packet_count; p++)
      queue_packet(p, 1'b0, 16'h0);

    // The last tile of the run again, under the configuration that it left in force
    mark = log_count;
    for (int p = first - 1; p >= 0; p--)
      if (packet_kind[p] == KindTile) begin
        queue_packet(p, 1'b1, 16'(rename_next));
        rename_next++;
        break;
      end
    expect_log(mark, send_count - 1, -1, 0, 0, 255, "first packet after 300 malformed packets");
    malformed_unreported[core_resets] += SaturationPackets - 255;
    wait_settled();
  endtask

  task automatic run_workload();
    longint span;
    longint tiles_between;
    longint tile_cycles;
    queue_case();
    wait_settled();
    if (completions < 6) begin
      fail($sformatf("workload: %0d completions, too few for the figure", completions));
      return;
    end
    span = completion_cycles[completions - 1] - completion_cycles[4];
    tiles_between = longint'(completions) - 5;
    $display("workload: %0d tiles, completion 5 at core cycle %0d, completion %0d at core cycle %0d", completions,
             completion_cycles[4], completions, completion_cycles[completions - 1]);
    tile_cycles = (4 * span + tiles_between / 2) / tiles_between;
    $display("FIGURE tile_cycles %0d", tile_cycles);
    if (tile_cycles > TileCycleBudget)
      fail($sformatf("workload: %0d cycles a tile and slice, above the budget of %0d", tile_cycles,
                     TileCycleBudget));
  endtask

  task automatic run_stalls();
    gap_percent = 8;
    gap_longest = 60;
    ready_mode = 1;
    queue_case();
    wait_settled();
  endtask

  task automatic run_core_reset();
    int held_words;
    int held_item;
    int mark;
    int cut;

    // A core reset while m_axis is stalled in mid-packet: the packet ends in filler, the next header has bit 31.
    queue_tiles(8);
    wait_delivered(2);
    wait (packet_fill >= 100);
    ready_hold = 1'b1;
    wait_acc(3);
    held_words = packet_fill;
    held_item = packet_item;
    mark = log_count;
    wait_acc(40);
    align_acc(random_fraction());
    cut = int'(drive_word != 0);
    fork
      core_reset(100.0);
      begin
        #1.0;
        queue_tiles(3);
      end
    join
    #(200.0 * random_fraction());
    ready_hold = 1'b0;
    expect_log(mark, held_item, held_words + 1, 0, -1, -1, "packet stalled at a core reset");
    expect_log(mark + 1, -1, -1, 1, 0, cut, "first packet after a core reset");

    // Core resets in mid-traffic under random backpressure, each at the minimum length.
    ready_mode = 1;
    for (int round = 0; round < 2; round++) begin
      wait_core(500 + $urandom_range(4000));
      align_core(random_fraction());
      mark = send_count;
      fork
        core_reset(100.0);
        begin
          #1.0;
          queue_tiles(3);
        end
      join
      wait_any_delivered(mark, 3);
    end

    ready_mode = 0;
    queue_tiles(2);
    wait_settled();
  endtask

  // More tiles dropped between two headers than the dropped field holds. m_axis is held off while acc_clk
  // resets come back to back, each one released only for the time that the output side takes to restart
  // and take a waiting tile, so the collector drops that tile before it writes the header and its count
  // saturates. The collector grants a waiting tile about 175 ns before its header shows on m_axis, and the
  // header beat comes back from the slice about 80 ns after the grant. Each reset therefore falls 170 ns
  // before the measured restart time, inside that window. Between resets the slices have time to finish a
  // tile. The next header must report 127.
  localparam real RestartLead = 170.0;
  localparam int SeriesHold = 2100;
  localparam int SeriesTiles = 136;
  localparam int SeriesRounds = 132;

  // Waits with m_axis held off until the next header shows, and fails after limit acc_clk cycles.
  task automatic wait_header_shown(int limit, string what);
    for (int i = 0; i < limit && !m_axis_tvalid; i++)
      @(posedge acc_clk);
    if (!m_axis_tvalid)
      fail($sformatf("%s: no header on m_axis after %0d acc_clk cycles", what, limit));
  endtask

  // Counts the tiles of the send list from first on that were never delivered.
  function automatic int lost_since(int first);
    int count;
    count = 0;
    for (int i = first; i < send_count; i++)
      if (!send_delivered[i])
        count++;
    return count;
  endfunction

  task automatic run_drop_series();
    int first;
    int mark;
    int lost;
    realtime released;
    realtime restart;

    // five tiles out and the FIFO empty
    queue_tiles(5);
    wait_delivered(5);
    wait_acc(50);

    // the restart time, measured on the first tile that waits behind a long reset
    ready_hold = 1'b1;
    align_acc(random_fraction());
    acc_rst_n = 1'b0;
    first = send_count;
    queue_tiles(SeriesTiles);
    wait_core(11000);
    align_acc(0.5);
    acc_rst_n = 1'b1;
    released = $realtime;
    wait (m_axis_tvalid);
    restart = $realtime - released;
    $display("series: restart after %0.1f ns", restart);
    wait_acc(80);
    align_acc(0.5);
    acc_rst_n = 1'b0;

    // The first restart walks over the 16 words of that tile, one an acc_clk cycle.
    for (int round = 0; round < SeriesRounds; round++) begin
      wait_core(SeriesHold);
      align_acc(0.5);
      acc_rst_n = 1'b1;
      #(restart - RestartLead + (round == 0 ? 16.0 * acc_period : 0.0));
      acc_rst_n = 1'b0;
    end

    wait_core(SeriesHold);
    mark = log_count;
    align_acc(0.5);
    acc_rst_n = 1'b1;
    ready_hold = 1'b0;
    wait_settled();
    lost = lost_since(first);
    $display("series: %0d tiles lost", lost);
    if (lost < 128)
      fail($sformatf("series: %0d tiles lost, too few to saturate the dropped field", lost));
    expect_log(mark, -1, -1, 0, lost > 127 ? 127 : lost, 0, "first packet after a series of acc_clk resets");
    if (lost > 127)
      dropped_unreported += lost - 127;
  endtask

  // Two flushes with m_axis held off. Each reset falls with a header waiting on m_axis, so each walk
  // discards a header and the first words of its tile, and the collector drops the rest of that tile. The
  // second header carries the count of the first dropped tile, so the next header must report both.
  task automatic run_stalled_flushes();
    int first;
    int mark;
    int lost;

    wait_acc(50);
    ready_hold = 1'b1;
    first = send_count;
    queue_tiles(4);
    for (int flush = 0; flush < 2; flush++) begin
      wait_header_shown(40000, $sformatf("stalled flush %0d", flush + 1));
      wait_acc(30);
      align_acc(random_fraction());
      acc_reset(100.0);
    end
    mark = log_count;
    wait_header_shown(40000, "after two stalled flushes");
    ready_hold = 1'b0;
    wait_settled();
    lost = lost_since(first);
    $display("stalled flushes: %0d tiles lost", lost);
    expect_log(mark, -1, -1, 0, lost, 0, "first packet after two flushes with m_axis held off");
  endtask

  // An acc_clk reset in each acc_clk cycle from the release of the one before, with m_axis held off and
  // tiles waiting in the slices. The steps cross the handshake, the grant, the first FIFO words through the
  // pointer synchronizer and the header waiting on m_axis. Steps before the grant lose no tile and hold the
  // reset for 100 ns; later ones give the slices time to finish a tile. The next header must report every
  // tile lost.
  localparam int SweepSteps = 45;
  localparam int SweepShort = 12;

  task automatic run_restart_sweep();
    int first;
    int mark;
    int lost;

    wait_acc(50);
    ready_hold = 1'b1;
    first = send_count;
    queue_tiles(SweepSteps - SweepShort + 6);
    wait_core(SeriesHold);
    align_acc(random_fraction());
    acc_rst_n = 1'b0;
    for (int step = 0; step < SweepSteps; step++) begin
      if (step < SweepShort)
        #(100.0);
      else
        wait_core(SeriesHold);
      align_acc(0.5);
      acc_rst_n = 1'b1;
      repeat (step)
        @(posedge acc_clk);
      #(acc_period * random_fraction());
      acc_rst_n = 1'b0;
    end

    wait_core(SeriesHold);
    mark = log_count;
    align_acc(0.5);
    acc_rst_n = 1'b1;
    ready_hold = 1'b0;
    wait_settled();
    lost = lost_since(first);
    $display("restart sweep: %0d tiles lost", lost);
    expect_log(mark, -1, -1, 0, lost, 0, "first packet after an acc_clk reset in each cycle of the restart");
  endtask

  task automatic run_acc_reset();
    int mark;
    int first;

    run_drop_series();

    // The last word waits in the m_axis register, then a finished tile's tail waits in the FIFO, then the
    // collector is stopped in mid-tile. Each lost tile is reported once in the next header.
    for (int scene = 0; scene < 3; scene++) begin
      first = send_count;
      queue_tiles(1);
      ready_stop_at = scene == 0 ? 256 : scene == 1 ? 245 : 100;
      wait (packet_fill >= ready_stop_at && packet_item == first);
      wait_acc(scene == 0 ? 30 : 300);
      mark = log_count;
      align_acc(random_fraction());
      fork
        acc_reset(100.0);
        begin
          #50.0;
          ready_stop_at = -1;
        end
      join
      queue_tiles(1);
      expect_log(mark, first + 1, -1, 0, 1, 0, $sformatf("first packet after acc_clk reset %0d", scene + 1));
    end

    // Resets in mid-traffic with tiles waiting in the slices.
    ready_mode = 1;
    queue_tiles(6);
    for (int round = 0; round < 2; round++) begin
      wait_delivered(delivered_total + 1);
      wait_open_packet(1 + $urandom_range(250), 20000);
      align_acc(random_fraction());
      mark = send_count;
      fork
        acc_reset(100.0);
        begin
          #1.0;
          queue_tiles(2);
        end
      join
      wait_any_delivered(mark, 2);
    end

    ready_mode = 0;
    queue_tiles(2);
    wait_settled();

    run_stalled_flushes();
    run_restart_sweep();
  endtask

  task automatic run_both_reset();
    real skew [3];
    int mark;

    skew[0] = 5.0 + 30.0 * random_fraction();
    skew[1] = -5.0 - 30.0 * random_fraction();
    skew[2] = 0.0;
    ready_mode = 1;
    queue_tiles(8);
    mark = 0;
    for (int round = 0; round < 3; round++) begin
      wait_any_delivered(mark, send_count - mark);
      wait_acc(20 + $urandom_range(300));
      align_core(random_fraction());
      mark = send_count;
      fork
        both_reset(100.0 + 20.0 * round, 100.0, skew[round]);
        begin
          #1.0;
          queue_tiles(3);
        end
      join
    end

    ready_mode = 0;
    queue_tiles(2);
    wait_settled();
  endtask

  // Minimum-length resets of each kind, their edges stepped across the other domain's clock cycle.
  task automatic run_reset_sweep();
    int mark;
    int kind;
    int entry;
    int discarded;
    real fraction;

    queue_tiles(4);
    wait_delivered(1);
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      fraction = (real'(round / 3) + random_fraction()) / 3.0;
      mark = send_count;
      wait_open_packet(1 + $urandom_range(250), 10000);
      entry = log_count;
      discarded = discarded_total;
      if (kind == 1)
        align_core(fraction);
      else
        align_acc(fraction);
      fork
        begin
          if (kind == 0)
            core_reset(100.0);
          else if (kind == 1)
            acc_reset(100.0);
          else
            both_reset(100.0, 100.0, 0.0);
        end
        begin
          #1.0;
          queue_tiles(3);
        end
      join
      wait_any_delivered(mark, 3);

      // The tile whose packet an acc_clk reset cut is reported in the next header, with at most one more.
      if (kind == 1 && discarded_total > discarded
          && (log_header[entry][30:24] == 0 || log_header[entry][30:24] > 2))
        fail($sformatf("header %08h after an acc_clk reset that cut a packet reports %0d dropped tiles",
                       log_header[entry], log_header[entry][30:24]));
    end
    queue_tiles(2);
    wait_settled();
    run_handshake_sweep();
  endtask

  // With no tile in flight, a first reset of either domain, then a second reset of each kind at each
  // core_clk cycle after the first one's release, over the whole flush handshake and the restart of the
  // write side. Nothing may leave m_axis, and the next header has bit 31 set.
  localparam int HandshakeSteps = 48;

  task automatic run_handshake_sweep();
    int mark;

    expect_quiet = 1'b1;
    for (int first = 0; first < 2; first++)
      for (int second = 0; second < 3; second++)
        for (int step = 0; step < HandshakeSteps; step++) begin
          align_acc(random_fraction());
          if (first == 0)
            core_reset(100.0);
          else
            acc_reset(100.0);
          #(core_period * (real'(step) + random_fraction()));
          if (second == 0)
            core_reset(100.0);
          else if (second == 1)
            acc_reset(100.0);
          else
            both_reset(100.0, 100.0, 0.0);
          wait_acc(80);
        end
    expect_quiet = 1'b0;

    mark = log_count;
    queue_tiles(2);
    expect_log(mark, -1, -1, 1, 0, 0, "first packet after the handshake sweep");
    wait_settled();
  endtask

  // Nothing may leave m_axis after a reset when no tile is in flight.
  task automatic run_phantom();
    int mark;

    queue_tiles(3);
    wait_settled();
    for (int kind = 0; kind < 3; kind++) begin
      wait_acc(300);
      expect_quiet = 1'b1;
      if (kind == 1)
        align_core(random_fraction());
      else
        align_acc(random_fraction());
      if (kind == 0)
        core_reset(100.0);
      else if (kind == 1)
        acc_reset(100.0);
      else
        both_reset(100.0, 100.0, 10.0 * random_fraction());
      wait_acc(3000);
      expect_quiet = 1'b0;
      mark = log_count;
      queue_tiles(1);
      expect_log(mark, send_count - 1, -1, kind == 0 ? 1 : kind == 1 ? 0 : -1, 0, 0,
                 $sformatf("first packet after reset kind %0d with no tile in flight", kind));
    end
    wait_settled();
    run_test_mode();
  endtask

  // Test mode bypasses the reset synchronizers. It changes only while both resets are low. Tiles wait
  // on s_axis through the reset, so the first is taken on the second core_clk edge after release.
  task automatic test_mode_reset(logic value);
    wait_acc(300);
    align_core(random_fraction());
    acc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(50.0);
    test_mode = value;
    queue_tiles(2);
    #(50.0 + 20.0 * random_fraction());
    acc_rst_n = 1'b1;
    #(20.0 * random_fraction());
    core_rst_n = 1'b1;
  endtask

  // In test mode a domain leaves reset with its pin and needs no clock edge for it. Both resets fall
  // with both clocks running and a tile waiting on s_axis. acc_clk then stops, and acc_rst_n rises while
  // core_rst_n is still low, which also releases the FIFO pointers. acc_clk gives edges clocks before
  // it stops again, with the core_clk domain held in reset, so that these edges change no state of the unit. Then
  // core_clk takes the tile through a slice into the collector, which waits for the output side, and
  // acc_clk restarts at a fixed point of the core_clk cycle with m_axis ready. The result is the number of
  // acc_clk edges up to the first one after which m_axis_tvalid is high. It must not depend on edges.
  localparam int RestartCoreCycles = 12000;
  localparam int RestartEdgeMax = 64;

  task automatic test_mode_restart(input int edges, output int shown);
    int mark;

    wait_acc(300);
    mark = log_count;
    align_core(0.25);
    acc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    queue_tiles(1);
    #(100.0);
    acc_clk_stop = 1'b1;
    #(acc_period + 1.0);
    acc_rst_n = 1'b1;
    #(acc_period);
    if (edges > 0) begin
      acc_clk_stop = 1'b0;
      repeat (edges)
        @(posedge acc_clk);
      acc_clk_stop = 1'b1;
      #(acc_period + 1.0);
    end
    #(20.0);
    align_core(0.5);
    core_rst_n = 1'b1;
    wait_core(RestartCoreCycles);
    align_core(0.5);
    acc_clk_stop = 1'b0;
    shown = 0;
    while (!m_axis_tvalid && shown < 4 * RestartEdgeMax) begin
      @(posedge acc_clk);
      shown++;
      #(0.1);
    end
    expect_log(mark, send_count - 1, -1, -1, 0, 0,
               $sformatf("first packet in test mode after a restart with %0d acc_clk edges", edges));
    wait_settled();
  endtask

  task automatic run_test_mode();
    int mark;
    int first;
    int restart_edges [2];

    mark = log_count;
    first = send_count;
    test_mode_reset(1'b1);
    wait_core(2);
    #(0.1);
    if (!send_accepted[first])
      fail("the first tile after a reset in test mode was not taken on the second core_clk edge");
    expect_log(mark, -1, -1, -1, 0, 0, "first packet in test mode");
    wait_settled();

    // A release with acc_clk stopped, against the same release followed by four acc_clk edges
    test_mode_restart(4, restart_edges[0]);
    test_mode_restart(0, restart_edges[1]);
    $display("test mode: first m_axis_tvalid on acc_clk edge %0d of the restart after four edges, %0d after none",
             restart_edges[0], restart_edges[1]);
    if (restart_edges[0] > RestartEdgeMax)
      fail($sformatf("test mode: the waiting tile took %0d acc_clk edges to show, more than %0d",
                     restart_edges[0], RestartEdgeMax));
    if (restart_edges[1] != restart_edges[0])
      fail($sformatf("test mode: a reset released with acc_clk stopped restarts in %0d acc_clk edges, not %0d as after edges",
                     restart_edges[1], restart_edges[0]));

    mark = log_count;
    test_mode_reset(1'b0);
    expect_log(mark, -1, -1, -1, 0, 0, "first packet after test mode");
    wait_settled();
  endtask

  // FINAL ACCOUNTING
  task automatic final_checks();
    int lost_core;
    int lost_acc;

    lost_core = 0;
    lost_acc = 0;
    for (int i = 0; i < send_count; i++) begin
      if (packet_kind[send_packet[i]] != KindTile)
        continue;
      if (!send_accepted[i])
        fail($sformatf("tile %04h was never accepted on s_axis", send_id[i]));
      else if (!send_delivered[i]) begin
        if (send_epoch[i] < core_resets)
          lost_core++;
        else if (send_acc_resets[i] < acc_resets)
          lost_acc++;
        else
          fail($sformatf("tile %04h was accepted at %t and never delivered", send_id[i],
                         send_accept_time[i]));
      end
    end
    if (drive_item != send_count)
      fail($sformatf("s_axis took %0d of %0d packets", drive_item, send_count));
    if (packet_fill != 0)
      fail($sformatf("an m_axis packet of %0d words is still open", packet_fill));
    if (flag_pending && flag_required)
      fail("no header with bit 31 followed the last core reset");

    // Tiles lost to an acc_clk reset alone must be reported, up to the saturation of the field; a core_clk
    // reset may lose tiles silently.
    if (dropped_reported + dropped_unreported < lost_acc || dropped_reported > lost_acc + lost_core)
      fail($sformatf("headers report %0d dropped tiles (%0d more beyond saturation); %0d were lost to acc_clk resets and %0d to core_clk resets",
                     dropped_reported, dropped_unreported, lost_acc, lost_core));

    for (int epoch = 1; epoch <= core_resets; epoch++) begin
      if (malformed_reported[epoch] > malformed_sent[epoch])
        fail($sformatf("headers of reset epoch %0d report %0d malformed packets, %0d were sent", epoch,
                       malformed_reported[epoch], malformed_sent[epoch]));
      if (epoch_acc_resets[epoch] == 0
          && malformed_reported[epoch] + malformed_unreported[epoch] < malformed_lower[epoch])
        fail($sformatf("headers of reset epoch %0d report %0d malformed packets, at least %0d came before them",
                       epoch, malformed_reported[epoch], malformed_lower[epoch]));
    end

    $display("summary: %0d tiles sent, %0d delivered, %0d cut by a core reset, %0d discarded by an acc reset",
             tiles_queued, delivered_total, cut_total, discarded_total);
    $display("summary: lost %0d to core resets, %0d to acc resets; headers report %0d dropped, %0d with bit 31",
             lost_core, lost_acc, dropped_reported, bit31_headers);
    $display("summary: %0d core resets, %0d acc resets (power-up included), %0d core cycles", core_resets,
             acc_resets, core_cycles);
  endtask

  // WATCHDOG
  initial begin
    wait (setup_done);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still busy after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int unused;

    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < EpochMax; i++) begin
      malformed_sent[i] = 0;
      malformed_reported[i] = 0;
      malformed_lower[i] = 0;
      malformed_unreported[i] = 0;
      epoch_acc_resets[i] = 0;
    end
    unused = $value$plusargs("test=%s", test_name);
    unused = $value$plusargs("seed=%d", seed);
    unused = $value$plusargs("copies=%d", copies);
    case (test_name)
      "config": scene_count = 64;
      "malformed": scene_count = 48;
      "stalls": scene_count = 32;
      default: scene_count = 0;
    endcase
    unused = $value$plusargs("period_ns=%f", core_period);
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "stalls": case_name = "workload";
        "core_reset", "acc_reset", "both_reset", "both_resets", "reset_sweep", "phantom": case_name = "resets";
        default: case_name = test_name;
      endcase
    unused = $urandom(seed);
    core_phase = 1.0 + random_fraction() * core_period;
    acc_phase = 1.0 + random_fraction() * acc_period;
    $display("run %s, case %s, seed %0d, core_clk %0.3f ns, acc_clk %0.3f ns", test_name, case_name, seed,
             core_period, acc_period);

    load_cases();
    check_model();
    if (scene_count > 0)
      add_scenes(scene_count);
    if (case_tiles == 0)
      fail($sformatf("case %s has no tile", case_name));
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    case (test_name)
      "stalls": watchdog_us = 3000.0;
      "reset_sweep": watchdog_us = 3000.0;
      "acc_reset": watchdog_us = 8000.0;
      default: watchdog_us = 1500.0;
    endcase
    watchdog_us += 30.0 * real'(case_tiles * (copies - 1)) + 40.0 * real'(scene_count);
    setup_done = 1'b1;
    power_up();

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "acc_reset": run_acc_reset();
      "both_reset", "both_resets": run_both_reset();
      "reset_sweep": run_reset_sweep();
      "phantom": run_phantom();
      "malformed": run_malformed();
      "config", "patterns", "extremes": run_case();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    final_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
