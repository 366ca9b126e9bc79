`timescale 1ns / 1ps

module uf_engine_tb;

  parameter int UF_SLOTS = 8;

  localparam int SortPositions = 2048;
  localparam int OutputWords = 257;
  localparam int CaseWords = 5 + SortPositions + OutputWords;
  localparam int TileCycleLimit = 60000;

  // CASE
  string       case_path = "";
  logic [31:0] case_words [CaseWords];
  int          errors = 0;
  int          cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %s cycle %0d: %s", case_path, cycle, message);
  endfunction

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tile_start = 1'b0;
  logic [11:0] k = '0;
  logic [9:0]  min_size = '0;
  logic [15:0] tile_id = '0;
  logic        sort_done = 1'b0;
  logic [10:0] split = '0;
  logic [10:0] edge_count = '0;
  logic [1:0]  sort_enable;
  logic [1:0]  sort_write;
  logic [9:0]  sort_address0;
  logic [9:0]  sort_address1;
  logic [15:0] sort_write_data0;
  logic [15:0] sort_write_data1;
  logic [15:0] sort_read_data0 = '0;
  logic [15:0] sort_read_data1 = '0;
  logic        l_request;
  logic        l_valid;
  logic [31:0] l_data;
  logic        l_last;
  logic        l_credit = 1'b0;
  logic        done;

  uf_engine #(.UF_SLOTS(UF_SLOTS)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tile_start       (tile_start),
    .k                (k),
    .min_size         (min_size),
    .tile_id          (tile_id),
    .sort_done        (sort_done),
    .split            (split),
    .edge_count       (edge_count),
    .sort_enable      (sort_enable),
    .sort_write       (sort_write),
    .sort_address0    (sort_address0),
    .sort_address1    (sort_address1),
    .sort_write_data0 (sort_write_data0),
    .sort_write_data1 (sort_write_data1),
    .sort_read_data0  (sort_read_data0),
    .sort_read_data1  (sort_read_data1),
    .l_request        (l_request),
    .l_valid          (l_valid),
    .l_data           (l_data),
    .l_last           (l_last),
    .l_credit         (l_credit),
    .done             (done)
  );

  always #4.854 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SORT BANKS
  // Position p sits in bank p[0] at address p[10:1]; read data is registered and held until the next read.
  logic [15:0] bank0 [1024];
  logic [15:0] bank1 [1024];
  logic        window = 1'b0;

  always @(posedge clk) begin
    if (sort_enable[0]) begin
      if (!window)
        fail("sort bank 0 accessed outside sort_done to done");
      if (2 * int'(sort_address0) >= int'(edge_count))
        fail($sformatf("sort bank 0 address %0d is past the edge list", sort_address0));
      if (sort_write[0])
        bank0[sort_address0] <= sort_write_data0;
      else
        sort_read_data0 <= bank0[sort_address0];
    end
    if (sort_enable[1]) begin
      if (!window)
        fail("sort bank 1 accessed outside sort_done to done");
      if (2 * int'(sort_address1) + 1 >= int'(edge_count))
        fail($sformatf("sort bank 1 address %0d is past the edge list", sort_address1));
      if (sort_write[1])
        bank1[sort_address1] <= sort_write_data1;
      else
        sort_read_data1 <= bank1[sort_address1];
    end
  end

  // LABEL STREAM
  logic [31:0] received [OutputWords];
  int          beats = 0;
  int          credits_given = 0;
  int          credits_owed = 0;
  logic        request_seen = 1'b0;
  int          done_pulses = 0;
  int          last_beat_cycle = -10;
  logic        previous_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (l_valid) begin
        if (beats >= credits_given)
          fail($sformatf("beat %0d sent with %0d credits given", beats, credits_given));
        if (beats < OutputWords)
          received[beats] = l_data;
        if (l_last != (beats == OutputWords - 1))
          fail($sformatf("l_last is %0b on beat %0d", l_last, beats));
        if (l_last)
          last_beat_cycle = cycle;
        beats++;
        credits_owed++;
      end
      if (l_request && beats > 0)
        fail("l_request still high after the header beat");
      if (l_request && !request_seen) begin
        request_seen = 1'b1;
        credits_owed += 8;
      end
      if (done) begin
        done_pulses++;
        if (cycle != last_beat_cycle + 1)
          fail($sformatf("done pulsed %0d cycles after the last beat", cycle - last_beat_cycle));
      end
      if (done && previous_done)
        fail("done is longer than one cycle");
      previous_done = done;
    end

    // Credits come back one a cycle after a random delay, as the collector would send them.
    if (credits_owed > 0 && $urandom_range(3) != 0) begin
      l_credit <= 1'b1;
      credits_owed--;
      credits_given++;
    end else begin
      l_credit <= 1'b0;
    end
  end

  // TILE RUN
  task automatic load_banks();
    for (int p = 0; p < SortPositions; p++)
      if (p % 2 == 0)
        bank0[p / 2] = case_words[5 + p][15:0];
      else
        bank1[p / 2] = case_words[5 + p][15:0];
  endtask

  task automatic run_tile(int sort_delay);
    int start;
    int mismatches;

    load_banks();
    beats = 0;
    credits_given = 0;
    credits_owed = 0;
    request_seen = 1'b0;
    done_pulses = 0;

    @(posedge clk);
    tile_start <= 1'b1;
    k <= case_words[0][11:0];
    min_size <= case_words[1][9:0];
    tile_id <= case_words[2][15:0];
    @(posedge clk);
    tile_start <= 1'b0;
    repeat (sort_delay) @(posedge clk);
    sort_done <= 1'b1;
    split <= case_words[3][10:0];
    edge_count <= case_words[4][10:0];
    window <= 1'b1;
    start = cycle;
    @(posedge clk);
    sort_done <= 1'b0;

    while (done_pulses == 0 && cycle - start < TileCycleLimit)
      @(posedge clk);
    window <= 1'b0;
    if (done_pulses == 0) begin
      fail($sformatf("no done within %0d cycles, %0d beats received", TileCycleLimit, beats));
      return;
    end
    $display("%s UF_SLOTS=%0d: sort_done to done %0d cycles", case_path, UF_SLOTS, cycle - start);

    if (beats != OutputWords)
      fail($sformatf("%0d beats, expected %0d", beats, OutputWords));
    if (received[0][15:0] != case_words[5 + SortPositions][15:0])
      fail($sformatf("header beat %08h, tile ID %04h expected", received[0], case_words[5 + SortPositions][15:0]));
    mismatches = 0;
    for (int j = 1; j < OutputWords && j < beats; j++)
      if (received[j] != case_words[5 + SortPositions + j]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("label word %0d (pixels %0d, %0d): expected %08h, got %08h", j, 2 * j - 2, 2 * j - 1,
                         case_words[5 + SortPositions + j], received[j]));
      end
    if (mismatches > 0)
      fail($sformatf("%0d of 256 label words differ", mismatches));
    repeat (20) @(posedge clk);
    if (done_pulses != 1)
      fail($sformatf("done pulsed %0d times", done_pulses));
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    int handle;

    seed = 1;
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("ERROR: no +case=FILE given");
      $display("ENGINE FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      $display("ERROR: case %s not found", case_path);
      $display("ENGINE FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh(case_path, case_words);

    // The reset falls after time zero, so it acts even on flops that start at random values.
    #1.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // The union pass may start on sort_done before init has finished, or long after it.
    run_tile(8);
    run_tile(1700);

    if (errors == 0)
      $display("ENGINE PASS %s UF_SLOTS=%0d", case_path, UF_SLOTS);
    else
      $display("ENGINE FAIL %s UF_SLOTS=%0d, %0d errors", case_path, UF_SLOTS, errors);
    $finish;
  end

endmodule
