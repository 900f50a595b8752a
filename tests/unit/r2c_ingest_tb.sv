// ============================================================================
// r2c_ingest_tb.sv : self-checking unit testbench of the ingest
// ============================================================================
`timescale 1ns / 1ps

module r2c_ingest_tb;

  localparam logic [63:0] NULL_ROW = {1'b1, 47'd0, 16'd1};

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en   = 1'b0;
  logic             row_tvalid = 1'b0;
  logic             row_tready;
  logic [255:0]     row_tdata = '0;
  logic [31:0]      row_tkeep = '0;
  logic             row_tlast = 1'b0;
  logic             row_tuser = 1'b0;
  logic             cfg_enable = 1'b0;
  logic [6:0]       cfg_group = 7'd64;
  logic [3:0]       write;
  logic [3:0]       write_side;
  logic [3:0][7:0]  write_addr;
  logic [3:0][63:0] write_data;
  logic [3:0]       fill_side;
  logic [3:0]       fill_ready;
  logic [3:0]       other_ready;
  logic [3:0]       lane_close;
  logic [3:0][4:0]  lane_rows;
  logic             group_close;
  logic [6:0]       group_rows;
  logic [1:0]       group_first_lane;
  logic             idle;
  logic             count_row;
  logic             count_discard;

  always #0.5 clk = ~clk;

  r2c_ingest u_ingest (.*);

  // ==========================================================================
  // Test settings
  // ==========================================================================
  int  handover_min;
  int  handover_max;
  int  gap_percent;
  bit  inject;
  int  errors;
  int  cycle;

  // ==========================================================================
  // Stimulus and expected layout
  // ==========================================================================
  logic [63:0] tx_word [$];
  bit          tx_last [$];
  bit          tx_user [$];

  logic [63:0] expect_word   [4][$];
  int          expect_length [4][$];
  int          expect_lane   [4][$];
  int          expect_rows   [$];
  int          expect_first  [$];
  int          expect_count_rows;
  int          expect_count_discards;

  // model of the open group
  int model_row;
  bit model_open;
  int model_count;
  int model_size;
  int model_first;
  int model_lane_rows [4];
  int model_used [4];

  function automatic void model_reset();
    for (int w = 0; w < 4; w++) begin
      expect_word[w].delete();
      expect_length[w].delete();
      expect_lane[w].delete();
      model_lane_rows[w] = 0;
      model_used[w] = 0;
    end
    expect_rows.delete();
    expect_first.delete();
    tx_word.delete();
    tx_last.delete();
    tx_user.delete();
    expect_count_rows = 0;
    expect_count_discards = 0;
    model_row = 0;
    model_open = 0;
    model_count = 0;
  endfunction

  function automatic void model_close();
    expect_rows.push_back(model_count);
    expect_first.push_back(model_first);
    for (int w = 0; w < 4; w++) begin
      expect_lane[w].push_back(model_lane_rows[w]);
      expect_length[w].push_back(model_used[w]);
      model_lane_rows[w] = 0;
      model_used[w] = 0;
    end
    model_open = 0;
  endfunction

  // Queue one row: header length, words sent, N, and the end-of-batch flag.
  function automatic void add_row(int length, int sent, int fields, bit user);
    logic [63:0] word;
    int lane;
    int size;
    bit bad;
    bit discard;

    lane = model_row % 4;
    bad  = (length == 0) || (length > 256);
    size = bad ? 1 : length;
    discard = bad || (sent != length);

    if (model_open && (model_used[lane] + size > 256)) begin
      model_close();
    end
    if (!model_open) begin
      model_open  = 1;
      model_count = 0;
      model_size  = int'(cfg_group);
      model_first = lane;
    end
    model_count++;
    model_lane_rows[lane]++;

    for (int i = 0; i < sent; i++) begin
      if (i == 0) begin
        word = {16'h0, 16'(fields), 16'h0, 16'(length)};
        // bit 63 is cleared when stored
        word[63] = ($urandom_range(3, 0) == 0);
      end else begin
        word = {16'(model_row), 16'(i), $urandom()};
      end
      tx_word.push_back(word);
      tx_last.push_back(i == sent - 1);
      tx_user.push_back(user);
      if (!discard) begin
        expect_word[lane].push_back(i == 0 ? {1'b0, word[62:0]} : word);
      end
    end

    if (discard) begin
      expect_word[lane].push_back(NULL_ROW);
      model_used[lane] += 1;
      expect_count_discards++;
    end else begin
      model_used[lane] += length;
    end
    expect_count_rows++;
    model_row++;

    if ((model_count == model_size) || user) begin
      model_close();
    end
  endfunction

  // A reference-workload row: L = 16, N = 14, an empty bitmap and 14 slots.
  function automatic void add_workload_row();
    add_row(16, 16, 14, 1'b0);
  endfunction

  // ==========================================================================
  // Row driver
  // ==========================================================================
  int  beat_words;
  int  first_accept;
  int  last_accept;
  int  stall_cycles;
  int  first_stall;
  int  accepted_beats;
  bit  port_row_open;

  task automatic offer_beat();
    int n;
    n = 0;
    row_tdata  <= '0;
    row_tkeep  <= '0;
    while ((n < 4) && (n < tx_word.size())) begin
      row_tdata[64*n +: 64] <= tx_word[n];
      row_tkeep[8*n +: 8]   <= 8'hff;
      n++;
      if (tx_last[n-1]) begin
        break;
      end
    end
    beat_words = n;
    row_tlast  <= tx_last[n-1];
    // tuser is read on the last beat only, so other beats carry noise
    row_tuser  <= tx_last[n-1] ? tx_user[n-1] : 1'($urandom_range(1, 0));
    row_tvalid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      row_tvalid    <= 1'b0;
      beat_words    = 0;
      port_row_open = 0;
    end else begin
      if (!cfg_enable && !port_row_open && row_tready) begin
        $display("ERROR %0d: row_tready with enable clear between rows", cycle);
        errors++;
      end

      if (row_tvalid && row_tready) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        accepted_beats++;
        if (!cfg_enable && !port_row_open) begin
          $display("ERROR %0d: beat accepted with enable clear between rows", cycle);
          errors++;
        end
        port_row_open = !row_tlast;
        for (int i = 0; i < beat_words; i++) begin
          void'(tx_word.pop_front());
          void'(tx_last.pop_front());
          void'(tx_user.pop_front());
        end
      end else if (row_tvalid && cfg_enable) begin
        stall_cycles++;
        if (first_stall < 0) begin
          first_stall = accepted_beats;
        end
      end

      if (!row_tvalid || row_tready) begin
        if ((tx_word.size() != 0) && ($urandom_range(99, 0) >= gap_percent)) begin
          offer_beat();
        end else begin
          row_tvalid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Walk control model and row buffer model
  // ==========================================================================
  logic [63:0] bank [8][256];
  logic [3:0]  side_model = '0;
  logic [3:0]  ready_model = '0;
  logic [3:0]  flip_now;
  int          wait_cycles [4];
  logic [3:0]  side_before;
  logic [3:0]  ready_before;
  int          groups_closed;
  int          lane_closes [4];
  int          lane_closes_of [int];
  int          count_rows_seen;
  int          count_discards_seen;
  bit          injected;

  // With a hand-over of 0 the side flips and the new bank is ready in the
  // cycle of lane_close itself.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      flip_now[w] = (handover_max == 0) && lane_close[w] && (lane_rows[w] != 0);
    end
  end

  assign fill_side  = side_model ^ flip_now;
  assign fill_ready = ready_model | flip_now;

  // The other bank is taken as busy, so the writer waits for the model's flip
  // and the hand-over latency of each test shows in the rate.
  assign other_ready = '0;

  task automatic check_lane(int w, int rows);
    int length;
    int b;
    if (lane_closes[w] >= expect_lane[w].size()) begin
      $display("ERROR %0d: lane %0d close %0d not expected", cycle, w, lane_closes[w]);
      errors++;
      return;
    end
    if (rows != expect_lane[w][lane_closes[w]]) begin
      $display("ERROR %0d: lane %0d group %0d rows %0d, expected %0d",
               cycle, w, lane_closes[w], rows, expect_lane[w][lane_closes[w]]);
      errors++;
    end
    length = expect_length[w][lane_closes[w]];
    b = w + 4 * int'(side_model[w]);
    for (int i = 0; i < length; i++) begin
      logic [63:0] want;
      want = expect_word[w].pop_front();
      if (bank[b][i] !== want) begin
        if (errors < 20) begin
          $display("ERROR %0d: bank %0d word %0d is %h, expected %h", cycle, b, i, bank[b][i], want);
        end
        errors++;
      end
    end
    if (rows != 0) begin
      for (int i = 0; i < 256; i++) begin
        bank[b][i] = {16'hdead, 8'(b), 8'(i), 32'h0};
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      side_model  <= '0;
      ready_model <= '1;
      side_before  = '0;
      ready_before = '1;
      groups_closed = 0;
      count_rows_seen = 0;
      count_discards_seen = 0;
      lane_closes_of.delete();
      for (int w = 0; w < 4; w++) begin
        wait_cycles[w] = 0;
        lane_closes[w] = 0;
      end
    end else begin
      // bank writes of this cycle
      for (int w = 0; w < 4; w++) begin
        if (write[w]) begin
          if (!ready_before[w] || (write_side[w] != side_before[w])) begin
            $display("ERROR %0d: lane %0d writes side %0d without the bank", cycle, w, write_side[w]);
            errors++;
          end
          bank[w + 4 * int'(write_side[w])][write_addr[w]] = write_data[w];
          if (inject && !injected && (cycle > 200)) begin
            bank[w + 4 * int'(write_side[w])][write_addr[w]][5] ^= 1'b1;
            injected = 1;
          end
        end
      end

      if (count_row) begin
        count_rows_seen++;
      end
      if (count_discard) begin
        count_discards_seen++;
      end

      // group record
      if (group_close) begin
        if (groups_closed >= expect_rows.size()) begin
          $display("ERROR %0d: group %0d closed, not expected", cycle, groups_closed);
          errors++;
        end else if ((int'(group_rows) != expect_rows[groups_closed])
                  || (int'(group_first_lane) != expect_first[groups_closed])) begin
          $display("ERROR %0d: group %0d has %0d rows from lane %0d, expected %0d from lane %0d",
                   cycle, groups_closed, group_rows, group_first_lane,
                   expect_rows[groups_closed], expect_first[groups_closed]);
          errors++;
        end
        groups_closed++;
      end

      // lane records, the bank checked word by word
      for (int w = 0; w < 4; w++) begin
        if (lane_close[w]) begin
          check_lane(w, int'(lane_rows[w]));
          lane_closes_of[lane_closes[w]] = lane_closes_of.exists(lane_closes[w])
                                         ? lane_closes_of[lane_closes[w]] + 1 : 1;
          if ((lane_closes_of[lane_closes[w]] == 4) && (groups_closed <= lane_closes[w])) begin
            $display("ERROR %0d: group %0d closed after its last lane", cycle, lane_closes[w]);
            errors++;
          end
          lane_closes[w]++;
        end
      end

      // hand-over: the side flips at once, the bank frees some cycles later
      side_before  = fill_side;
      ready_before = fill_ready;
      for (int w = 0; w < 4; w++) begin
        if (lane_close[w] && (lane_rows[w] != 0)) begin
          side_model[w] <= !side_model[w];
          wait_cycles[w] = $urandom_range(handover_max, handover_min) - 1;
          ready_model[w] <= (wait_cycles[w] <= 0);
        end else if (wait_cycles[w] > 0) begin
          wait_cycles[w]--;
          if (wait_cycles[w] == 0) begin
            ready_model[w] <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Events seen inside the ingest
  // ==========================================================================
  int seen_fit_close;
  int seen_size_close;
  int seen_user_close;
  int seen_first_discard;
  int seen_late_discard;
  int seen_rewrite;
  int seen_full_lane;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_ingest.close_fire && u_ingest.close_before) begin
        seen_fit_close++;
      end
      if (u_ingest.close_fire && !u_ingest.close_before) begin
        if (u_ingest.size_hit) begin
          seen_size_close++;
        end
        if (u_ingest.main_q.user) begin
          seen_user_close++;
        end
      end
      if (u_ingest.take && u_ingest.discard_first) begin
        seen_first_discard++;
      end
      if (u_ingest.take && u_ingest.discard_late) begin
        seen_late_discard++;
      end
      seen_rewrite += int'(u_ingest.g_lane[0].fix) + int'(u_ingest.g_lane[1].fix)
                    + int'(u_ingest.g_lane[2].fix) + int'(u_ingest.g_lane[3].fix);
      if (u_ingest.main_valid_q && !u_ingest.lane_room) begin
        seen_full_lane++;
      end
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int passed;
  int failed;
  string misses [$];

  task automatic start_test(int group, int hold_min, int hold_max, int gaps);
    rst_n <= 1'b0;
    cfg_enable <= 1'b0;
    repeat (4) @(posedge clk);
    cfg_group    = 7'(group);
    handover_min = hold_min;
    handover_max = hold_max;
    gap_percent  = gaps;
    errors       = 0;
    first_accept = -1;
    last_accept  = -1;
    stall_cycles = 0;
    first_stall  = -1;
    accepted_beats = 0;
    injected     = 0;
    seen_fit_close     = 0;
    seen_size_close    = 0;
    seen_user_close    = 0;
    seen_first_discard = 0;
    seen_late_discard  = 0;
    seen_rewrite       = 0;
    seen_full_lane     = 0;
    model_reset();
  endtask

  task automatic run_test(string name, int limit, bit no_stall);
    int start;
    int rows;
    real per_row;
    // the last group ends on row_tuser
    if (model_open) begin
      add_row(1, 1, 0, 1'b1);
    end
    rows = expect_count_rows;
    start = cycle;
    rst_n <= 1'b1;
    cfg_enable <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    while (((tx_word.size() != 0) || row_tvalid || !idle) && (cycle - start < limit)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (cycle - start >= limit) begin
      $display("ERROR: %s timed out after %0d cycles", name, limit);
      errors++;
    end
    if (groups_closed != expect_rows.size()) begin
      $display("ERROR: %s closed %0d groups, expected %0d", name, groups_closed, expect_rows.size());
      errors++;
    end
    for (int w = 0; w < 4; w++) begin
      if (lane_closes[w] != expect_lane[w].size()) begin
        $display("ERROR: %s lane %0d closed %0d times, expected %0d",
                 name, w, lane_closes[w], expect_lane[w].size());
        errors++;
      end
    end
    if ((count_rows_seen != expect_count_rows) || (count_discards_seen != expect_count_discards)) begin
      $display("ERROR: %s counted %0d rows and %0d discards, expected %0d and %0d", name,
               count_rows_seen, count_discards_seen, expect_count_rows, expect_count_discards);
      errors++;
    end
    per_row = real'(last_accept - first_accept + 1) / real'(rows);
    $display("FIGURE %s cycles_per_row %0.4f rows %0d stall_cycles %0d first_stall_beat %0d",
             name, per_row, rows, stall_cycles, first_stall);
    $display("COVER %s closes_on_fit %0d closes_on_g %0d closes_on_tuser %0d discards_first_beat %0d discards_later %0d rewrites %0d full_lane_cycles %0d",
             name, seen_fit_close, seen_size_close, seen_user_close, seen_first_discard,
             seen_late_discard, seen_rewrite, seen_full_lane);
    if (no_stall && (stall_cycles != 0)) begin
      $display("ERROR: %s stalled the input for %0d cycles", name, stall_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors);
      failed++;
      misses.push_back(name);
    end
  endtask

  // Rows of every length class in random order
  function automatic void add_mixed_rows(int count, int max_length, int user_percent);
    int lengths [] = '{1, 2, 3, 4, 5, 6, 7, 9, 13, 16, 17, 31, 33, 63, 64, 100, 129, 200, 255, 256};
    for (int i = 0; i < count; i++) begin
      int length;
      do begin
        length = lengths[$urandom_range(lengths.size() - 1, 0)];
      end while (length > max_length);
      add_row(length, length, $urandom_range(3, 0), $urandom_range(99, 0) < user_percent);
    end
  endfunction

  // Rows with a wrong header: short and long against row_tlast, 0 and over 256
  function automatic void add_bad_rows(int count);
    for (int i = 0; i < count; i++) begin
      int length;
      case ($urandom_range(11, 0))
        0: add_row(20, 12, 3, 0);
        1: add_row(20, 30, 3, 0);
        2: add_row(20, 21, 3, 0);
        3: add_row(18, 19, 3, 0);
        4: add_row(3, 2, 1, 0);
        5: add_row(3, 4, 1, 0);
        6: add_row(4, 8, 1, 0);
        7: add_row(0, 3, 0, 0);
        8: add_row(300, 300, 2, 0);
        9: add_row(5, 4, 2, 0);
        10: begin
          length = $urandom_range(40, 1);
          add_row(length, $urandom_range(44, 1), 1, 0);
        end
        default: begin
          length = $urandom_range(40, 1);
          add_row(length, length, 1, 0);
        end
      endcase
    end
  endfunction

  task automatic enable_test();
    int row_start;
    int disabled_beats;
    start_test(64, 1, 3, 0);
    for (int i = 0; i < 12; i++) begin
      add_row(20, 20, 2, 0);
    end
    fork
      run_test("enable_mid_row", 4000, 0);
      begin
        // clear enable after the second beat of row 5, hold it for 60 cycles
        wait (rst_n);
        wait (accepted_beats == 5 * 5 + 2);
        @(negedge clk);
        cfg_enable <= 1'b0;
        row_start = accepted_beats;
        repeat (60) @(posedge clk);
        disabled_beats = accepted_beats - row_start;
        if (disabled_beats != 3) begin
          $display("ERROR: %0d beats taken with enable clear, expected the 3 left of the row",
                   disabled_beats);
          errors++;
        end
        cfg_enable <= 1'b1;
      end
    join
  endtask

  initial begin
    string name;
    passed = 0;
    failed = 0;
    cycle  = 0;
    inject = $test$plusargs("inject");

    // reference workload, eight groups, bank freed 0 to 6 cycles after the close
    for (int hold = 0; hold <= 6; hold++) begin
      start_test(64, hold, hold, 0);
      for (int i = 0; i < 512; i++) begin
        add_workload_row();
      end
      name = $sformatf("workload_handover_%0d", hold);
      run_test(name, 6000, 1);
    end

    // lengths that do not divide 256, groups closing on G, row_tuser and fit
    start_test(64, 1, 8, 10);
    add_mixed_rows(400, 256, 3);
    run_test("mixed_lengths", 60000, 0);

    // 256-word and 257-word rows
    start_test(3, 1, 4, 0);
    add_row(256, 256, 8, 0);
    add_row(257, 257, 8, 0);
    add_row(5, 5, 1, 0);
    add_row(256, 256, 8, 0);
    add_row(256, 256, 8, 1);
    add_row(3, 3, 1, 0);
    add_row(256, 256, 8, 0);
    add_row(257, 257, 8, 0);
    add_row(1, 1, 0, 0);
    add_row(256, 256, 8, 0);
    run_test("rows_256_257", 20000, 0);

    // wrong header lengths
    start_test(64, 1, 4, 5);
    add_bad_rows(300);
    run_test("header_length", 40000, 0);

    // words taken back after a mismatch count as free: the second row of
    // lanes 0 and 1 fits only if they do
    start_test(64, 1, 3, 0);
    add_row(200, 12, 3, 0);
    add_row(240, 300, 3, 0);
    add_row(5, 5, 1, 0);
    add_row(5, 5, 1, 0);
    add_row(250, 250, 4, 0);
    add_row(255, 255, 4, 0);
    add_row(5, 5, 1, 0);
    add_row(5, 5, 1, 0);
    add_row(5, 5, 1, 0);
    add_row(1, 1, 0, 1);
    run_test("take_back", 20000, 0);

    // a one-beat row closing its group leaves the next group's lane empty
    start_test(64, 1, 3, 0);
    add_row(4, 4, 1, 1);
    add_row(5, 5, 1, 0);
    add_row(5, 5, 1, 0);
    add_row(5, 5, 1, 0);
    add_row(256, 256, 8, 0);
    add_row(3, 3, 1, 1);
    run_test("short_row_close", 20000, 0);

    // close on G, on row_tuser and before a row that does not fit
    start_test(7, 2, 5, 0);
    for (int i = 0; i < 20; i++) begin
      add_row(60, 60, 4, 0);
    end
    add_row(10, 10, 4, 1);
    add_row(10, 10, 4, 0);
    add_row(10, 10, 4, 1);
    run_test("close_on_g_and_tuser", 20000, 0);

    start_test(64, 2, 5, 0);
    for (int i = 0; i < 40; i++) begin
      add_row(100, 100, 4, 0);
    end
    for (int i = 0; i < 40; i++) begin
      add_row(64, 64, 4, 0);
    end
    run_test("close_on_fit", 20000, 0);

    // G = 1
    start_test(1, 1, 5, 5);
    add_mixed_rows(150, 40, 0);
    add_bad_rows(50);
    run_test("group_of_one", 40000, 0);

    // cfg_enable cleared inside a row
    enable_test();

    // long fill_ready stalls
    start_test(16, 100, 400, 0);
    for (int i = 0; i < 160; i++) begin
      add_workload_row();
    end
    add_mixed_rows(60, 256, 5);
    run_test("long_bank_stall", 100000, 0);

    // everything at random
    start_test(int'($urandom_range(64, 1)), 1, 30, 20);
    add_mixed_rows(300, 256, 5);
    add_bad_rows(100);
    add_mixed_rows(300, 64, 2);
    run_test("random", 200000, 0);

    foreach (misses[i]) begin
      $display("MISS %s", misses[i]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ingest unit test failed");
    end
    $finish;
  end

endmodule
