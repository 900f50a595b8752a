// ============================================================================
// walk_ctrl_tb.sv : unit testbench of walk control and the schema store
// ============================================================================

module walk_ctrl_tb;
  import r2c_pkg::*;

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      cycle = 0;
  int          fails = 0;
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] random64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int pick(int range);
    return int'(random64() % 64'(range));
  endfunction

  function automatic void fail(string text);
    fails++;
    if (fails <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic [6:0]      cfg_columns = 7'd0;
  logic            cfg_changed = 1'b0;
  logic [3:0]      fill_side;
  logic [3:0]      fill_ready;
  logic [3:0]      other_ready;
  logic [3:0]      lane_close = '0;
  logic [3:0][4:0] lane_rows = '0;
  logic            group_close = 1'b0;
  logic [6:0]      group_rows = '0;
  logic [1:0]      group_first_lane = '0;
  logic [3:0]      job_valid;
  logic [3:0]      job_side;
  logic [3:0][4:0] job_rows;
  logic [3:0]      job_take = '0;
  logic [3:0]      job_done = '0;
  logic            pass_valid;
  pass_t           pass;
  logic [3:0]      pass_take = '0;
  logic            pass_take_build = 1'b0;
  logic            build_group_valid;
  logic [6:0]      build_group_rows;
  logic [1:0]      build_group_first_lane;
  logic            build_group_take = 1'b0;
  logic            desc_read;
  logic [5:0]      desc_index;
  logic [27:0]     desc_data;
  logic            cfg_request = 1'b0;
  logic            cfg_write = 1'b0;
  logic [5:0]      cfg_index = '0;
  logic [27:0]     cfg_wdata = '0;
  logic            cfg_ack;
  logic [27:0]     cfg_rdata;
  logic            idle;

  r2c_walk_ctrl u_walk_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_columns            (cfg_columns),
    .cfg_changed            (cfg_changed),
    .fill_side              (fill_side),
    .fill_ready             (fill_ready),
    .other_ready            (other_ready),
    .lane_close             (lane_close),
    .lane_rows              (lane_rows),
    .group_close            (group_close),
    .group_rows             (group_rows),
    .group_first_lane       (group_first_lane),
    .job_valid              (job_valid),
    .job_side               (job_side),
    .job_rows               (job_rows),
    .job_take               (job_take),
    .job_done               (job_done),
    .pass_valid             (pass_valid),
    .pass                   (pass),
    .pass_take              (pass_take),
    .pass_take_build        (pass_take_build),
    .build_group_valid      (build_group_valid),
    .build_group_rows       (build_group_rows),
    .build_group_first_lane (build_group_first_lane),
    .build_group_take       (build_group_take),
    .desc_read              (desc_read),
    .desc_index             (desc_index),
    .desc_data              (desc_data),
    .idle                   (idle)
  );

  r2c_schema u_schema (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .desc_read   (desc_read),
    .desc_index  (desc_index),
    .desc_data   (desc_data),
    .cfg_request (cfg_request),
    .cfg_write   (cfg_write),
    .cfg_index   (cfg_index),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

  // ==========================================================================
  // Reference passes
  // ==========================================================================
  // Formed from the rule of the interface document, section 3.3.
  logic [27:0] descriptors [64];
  bit          written [64];
  int          columns = 0;
  pass_t       expect_passes [$];
  int          cover_cut = 0;
  int          cover_array_leaf = 0;
  int          cover_split = 0;

  function automatic int code(logic [27:0] descriptor, int level);
    return int'(descriptor[6 * level +: 6]);
  endfunction

  function automatic int depth_of(logic [27:0] descriptor);
    return int'(descriptor[25:24]) + 1;
  endfunction

  function automatic void form_passes();
    int    column = 0;
    int    depth;
    pass_t candidate;
    bit    same;
    expect_passes = {};
    while (column < columns) begin
      depth = depth_of(descriptors[column]);
      candidate = '0;
      candidate.first_column = 6'(column);
      candidate.depth = 3'(depth);
      for (int level = 0; level < depth - 1; level++) candidate.step[level] = 6'(code(descriptors[column], level));
      candidate.leaf_step[0] = 6'(code(descriptors[column], depth - 1));
      candidate.leaf_width[0] = descriptors[column][27:26];
      candidate.leaves = 4'd1;
      column++;
      if (candidate.leaf_step[0] == STEP_ARRAY) cover_array_leaf++;
      while (candidate.leaf_step[0] != STEP_ARRAY && column < columns) begin
        same = depth_of(descriptors[column]) == depth && code(descriptors[column], depth - 1) != 63;
        for (int level = 0; level < depth - 1; level++) begin
          if (code(descriptors[column], level) != int'(candidate.step[level])) same = 1'b0;
        end
        if (!same) begin
          cover_split++;
          break;
        end
        if (candidate.leaves == 4'd8) begin
          cover_cut++;
          break;
        end
        candidate.leaf_step[candidate.leaves] = 6'(code(descriptors[column], depth - 1));
        candidate.leaf_width[candidate.leaves] = descriptors[column][27:26];
        candidate.leaves = candidate.leaves + 4'd1;
        column++;
      end
      candidate.last = column == columns;
      expect_passes.push_back(candidate);
    end
  endfunction

  // ==========================================================================
  // Configuration port
  // ==========================================================================
  task automatic schema_access(bit write, int index, logic [27:0] data);
    @(negedge clk);
    cfg_request <= 1'b1;
    cfg_write <= write;
    cfg_index <= 6'(index);
    cfg_wdata <= data;
    do @(negedge clk); while (!cfg_ack);
    cfg_request <= 1'b0;
    if (!write && cfg_rdata !== descriptors[index]) begin
      fail($sformatf("descriptor %0d read as %h, expected %h", index, cfg_rdata, descriptors[index]));
    end
  endtask

  // reads of the schema during traffic, which wait for walk control
  bit background_reads = 1'b0;
  bit reader_busy = 1'b0;
  int reads_done = 0;

  task automatic reader();
    int index;
    forever begin
      repeat (1 + pick(12)) @(negedge clk);
      index = pick(64);
      if (background_reads && written[index]) begin
        reader_busy = 1'b1;
        schema_access(1'b0, index, 28'd0);
        reads_done++;
        reader_busy = 1'b0;
      end
    end
  endtask

  task automatic stop_reads();
    background_reads = 1'b0;
    while (reader_busy) @(negedge clk);
  endtask

  // writes the schema while idle, as the configuration unit does
  task automatic load_schema(int count, bit read_back);
    stop_reads();
    for (int column = 0; column < 64; column++) begin
      if (column < count || pick(4) == 0) begin
        schema_access(1'b1, column, descriptors[column]);
        written[column] = 1'b1;
      end else begin
        written[column] = 1'b0;
      end
    end
    if (read_back) begin
      for (int n = 0; n < 8; n++) begin
        int index;
        index = pick(64);
        if (written[index]) schema_access(1'b0, index, 28'd0);
      end
    end
    @(negedge clk);
    if (!idle) fail("schema written while walk control is busy");
    cfg_changed <= 1'b1;
    cfg_columns <= 7'(count);
    columns = count;
    form_passes();
    @(negedge clk);
    cfg_changed <= 1'b0;
    background_reads = 1'b1;
  endtask

  function automatic logic [27:0] descriptor(int depth, int code0, int code1, int code2, int code3, int width);
    return {2'(width), 2'(depth - 1), 6'(code3), 6'(code2), 6'(code1), 6'(code0)};
  endfunction

  // ==========================================================================
  // Ingest
  // ==========================================================================
  typedef struct {
    int side;
    int rows;
  } job_t;

  typedef struct {
    int rows;
    int first_lane;
  } group_t;

  job_t   lane_jobs [4][$];
  group_t group_records [$];
  int     rows_total = 0;
  int     held_side [4] = '{-1, -1, -1, -1};
  int     flip_side [4] = '{-1, -1, -1, -1};
  int     groups_closed = 0;
  int     close_percent = 40;

  task automatic run_group(int rows);
    int  lane_count [4];
    bit  pending [4];
    bit  group_sent = 1'b0;
    int  first = rows_total % 4;
    int  left = 4;
    for (int w = 0; w < 4; w++) lane_count[w] = 0;
    for (int row = 0; row < rows; row++) lane_count[(first + row) % 4]++;
    for (int w = 0; w < 4; w++) pending[w] = 1'b1;
    rows_total += rows;
    while (left > 0) begin
      if (cycle > 2000000) $fatal(1, "walk_ctrl_tb FAILED: the ingest waits for a bank for good");
      @(negedge clk);
      lane_close <= '0;
      group_close <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        bit can_close;
        can_close = pending[w] && pick(100) < close_percent;
        if (lane_count[w] != 0) begin
          // the ingest writes only a free bank, after the side has moved
          can_close = can_close && fill_ready[w] && (int'(fill_side[w]) != flip_side[w]);
          if (pending[w] && fill_ready[w] && int'(fill_side[w]) == held_side[w]) fail($sformatf("lane %0d offers the bank its walker holds", w));
          if (other_ready[w] && int'(!fill_side[w]) == held_side[w]) fail($sformatf("lane %0d offers its other bank while its walker holds it", w));
        end
        if (can_close) begin
          pending[w] = 1'b0;
          left--;
          lane_close[w] <= 1'b1;
          lane_rows[w] <= 5'(lane_count[w]);
          if (columns != 0) lane_jobs[w].push_back('{side: (lane_count[w] != 0) ? int'(fill_side[w]) : 0, rows: lane_count[w]});
          if (lane_count[w] != 0) flip_side[w] = int'(fill_side[w]);
        end
      end
      if (!group_sent && (left == 0 || pick(4) == 0)) begin
        group_sent = 1'b1;
        group_close <= 1'b1;
        group_rows <= 7'(rows);
        group_first_lane <= 2'(first);
        if (columns != 0) group_records.push_back('{rows: rows, first_lane: first});
      end
    end
    groups_closed++;
    @(negedge clk);
    lane_close <= '0;
    group_close <= 1'b0;
  endtask

  // the side moves one cycle after a close with rows
  always @(negedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (flip_side[w] >= 0 && int'(fill_side[w]) != flip_side[w]) flip_side[w] = -1;
    end
  end

  // ==========================================================================
  // Walkers and builder
  // ==========================================================================
  int     taker_delay = 4;
  int     jobs_walked [4] = '{0, 0, 0, 0};
  int     groups_built = 0;
  int     passes_taken [5] = '{0, 0, 0, 0, 0};
  bit     offer_seen [5] = '{0, 0, 0, 0, 0};

  always @(negedge clk) begin
    if (!pass_valid) begin
      for (int t = 0; t < 5; t++) offer_seen[t] = 1'b0;
    end
  end

  // one taker takes every pass of a group in order
  task automatic take_passes(int taker, int rows);
    int index = 0;
    bit last = 1'b0;
    while (!last) begin
      repeat (pick(taker_delay + 1)) @(negedge clk);
      while (!(pass_valid && !offer_seen[taker])) @(negedge clk);
      if (index >= expect_passes.size()) begin
        fail($sformatf("taker %0d: pass beyond the schema", taker));
      end else if (pass !== expect_passes[index]) begin
        fail($sformatf("taker %0d: pass %p, expected %p", taker, pass, expect_passes[index]));
      end
      last = pass.last;
      offer_seen[taker] = 1'b1;
      passes_taken[taker]++;
      if (taker < 4) pass_take[taker] <= 1'b1;
      else pass_take_build <= 1'b1;
      @(negedge clk);
      if (taker < 4) pass_take[taker] <= 1'b0;
      else pass_take_build <= 1'b0;
      repeat (pick(2 * rows + 1)) @(negedge clk);
      index++;
    end
  endtask

  task automatic walker(int w);
    job_t expected;
    forever begin
      repeat (pick(taker_delay + 1)) @(negedge clk);
      while (!job_valid[w]) @(negedge clk);
      if (lane_jobs[w].size() == 0) begin
        fail($sformatf("walker %0d: job without a lane close", w));
        expected = '{side: 0, rows: 0};
      end else begin
        expected = lane_jobs[w].pop_front();
      end
      if (int'(job_rows[w]) != expected.rows || (expected.rows != 0 && int'(job_side[w]) != expected.side)) begin
        fail($sformatf("walker %0d: job side %0d rows %0d, expected side %0d rows %0d", w, job_side[w], job_rows[w],
                       expected.side, expected.rows));
      end
      job_take[w] <= 1'b1;
      if (job_rows[w] != 5'd0) held_side[w] = int'(job_side[w]);
      @(negedge clk);
      job_take[w] <= 1'b0;
      take_passes(w, int'(job_rows[w]));
      held_side[w] = -1;
      job_done[w] <= 1'b1;
      jobs_walked[w]++;
      @(negedge clk);
      job_done[w] <= 1'b0;
    end
  endtask

  task automatic builder();
    group_t expected;
    forever begin
      repeat (pick(taker_delay + 1)) @(negedge clk);
      while (!build_group_valid) @(negedge clk);
      if (group_records.size() == 0) begin
        fail("group record without a group close");
        expected = '{rows: 0, first_lane: 0};
      end else begin
        expected = group_records.pop_front();
      end
      if (int'(build_group_rows) != expected.rows || int'(build_group_first_lane) != expected.first_lane) begin
        fail($sformatf("group record rows %0d lane %0d, expected rows %0d lane %0d", build_group_rows,
                       build_group_first_lane, expected.rows, expected.first_lane));
      end
      build_group_take <= 1'b1;
      @(negedge clk);
      build_group_take <= 1'b0;
      take_passes(4, 0);
      groups_built++;
    end
  endtask

  // a new pass is offered only after pass_valid has been low
  pass_t pass_before;
  logic  valid_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (valid_before && pass_valid && pass !== pass_before) fail("pass changed without a low cycle");
      if (columns == 0 && (job_valid != '0 || build_group_valid)) fail("job or group record without passes");
      valid_before <= pass_valid;
      pass_before <= pass;
    end
  end

  // ==========================================================================
  // Sections
  // ==========================================================================
  task automatic wait_idle(string name);
    int waited = 0;
    while (waited < 20000 && !(idle && lane_jobs[0].size() == 0 && lane_jobs[1].size() == 0 && lane_jobs[2].size() == 0
                               && lane_jobs[3].size() == 0 && group_records.size() == 0
                               && held_side[0] < 0 && held_side[1] < 0 && held_side[2] < 0 && held_side[3] < 0)) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    if (!idle || group_records.size() != 0) fail($sformatf("%s: not idle after the last group", name));
    $display("%s: %0d groups closed, jobs %0d %0d %0d %0d, groups built %0d, passes %0d %0d %0d %0d %0d", name,
             groups_closed, jobs_walked[0], jobs_walked[1], jobs_walked[2], jobs_walked[3], groups_built,
             passes_taken[0], passes_taken[1], passes_taken[2], passes_taken[3], passes_taken[4]);
  endtask

  task automatic run_groups(int count, int largest);
    for (int n = 0; n < count; n++) begin
      run_group((pick(5) == 0) ? 1 + pick(3) : 1 + pick(largest));
    end
  endtask

  function automatic void random_schema(int count);
    int depth;
    int codes [4];
    for (int column = 0; column < count; column++) begin
      if (column == 0 || pick(3) == 0) begin
        depth = 1 + pick(4);
        for (int level = 0; level < 4; level++) codes[level] = (pick(4) == 0) ? 63 : pick(3);
      end
      codes[depth - 1] = (pick(8) == 0) ? 63 : pick(62);
      descriptors[column] = descriptor(depth, codes[0], codes[1], codes[2], codes[3], pick(4));
      if (pick(6) == 0) descriptors[column][27:24] = 4'(pick(16));
    end
  endfunction

  int seed = 1;

  initial begin
    int group_passes;
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int column = 0; column < 64; column++) descriptors[column] = 28'(random64());
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      walker(0);
      walker(1);
      walker(2);
      walker(3);
      builder();
      reader();
    join_none

    // schema: siblings, an 8-leaf cut, list leaves, changes of depth and path
    descriptors[0] = descriptor(1, 0, 0, 0, 0, 0);
    descriptors[1] = descriptor(1, 1, 0, 0, 0, 1);
    descriptors[2] = descriptor(1, 5, 0, 0, 0, 2);
    for (int leaf = 0; leaf < 10; leaf++) descriptors[3 + leaf] = descriptor(2, 7, leaf, 0, 0, leaf % 4);
    descriptors[13] = descriptor(2, 7, 63, 0, 0, 3);
    descriptors[14] = descriptor(2, 7, 11, 0, 0, 3);
    descriptors[15] = descriptor(3, 63, 2, 4, 0, 0);
    descriptors[16] = descriptor(3, 63, 2, 5, 0, 1);
    descriptors[17] = descriptor(3, 63, 3, 5, 0, 1);
    descriptors[18] = descriptor(4, 63, 63, 63, 63, 0);
    descriptors[19] = descriptor(4, 1, 2, 63, 0, 2);
    descriptors[20] = descriptor(4, 1, 2, 63, 1, 2);
    descriptors[21] = descriptor(1, 63, 9, 9, 9, 0);
    descriptors[22] = descriptor(1, 3, 9, 9, 9, 0);
    load_schema(23, 1'b1);
    group_passes = expect_passes.size();
    run_groups(40, 64);
    wait_idle("mixed schema");

    // no columns: the banks come back without jobs or group records
    load_schema(0, 1'b0);
    run_groups(20, 64);
    wait_idle("no columns");

    // one column, small groups, hasty takers
    stop_reads();
    descriptors[0] = descriptor(1, 2, 0, 0, 0, 0);
    load_schema(1, 1'b0);
    taker_delay = 0;
    run_groups(30, 4);
    wait_idle("one column");

    // the reference schema of six fields, with slow takers
    stop_reads();
    for (int leaf = 0; leaf < 6; leaf++) descriptors[leaf] = descriptor(1, leaf, 0, 0, 0, 0);
    load_schema(6, 1'b1);
    taker_delay = 12;
    close_percent = 80;
    run_groups(20, 64);
    wait_idle("reference schema");

    // random schemas, each loaded while idle over a pass fetched ahead
    taker_delay = 4;
    close_percent = 40;
    for (int n = 0; n < 12; n++) begin
      int count;
      count = 1 + pick(64);
      stop_reads();
      random_schema(count);
      load_schema(count, pick(2) == 1);
      run_groups(6 + pick(6), 64);
      wait_idle($sformatf("random schema %0d of %0d columns, %0d passes", n, count, expect_passes.size()));
    end

    // full schema of 64 columns
    stop_reads();
    random_schema(64);
    load_schema(64, 1'b1);
    run_groups(8, 64);
    wait_idle("64 columns");

    if (cover_cut == 0) fail("no pass was cut at eight leaves");
    if (reads_done < 100) fail($sformatf("only %0d schema reads during traffic", reads_done));
    if (cover_array_leaf == 0) fail("no list leaf");
    if (cover_split == 0) fail("no pass ended at a change of path");
    if (group_passes != 11) fail($sformatf("mixed schema formed %0d passes, expected 11", group_passes));
    for (int t = 0; t < 4; t++) begin
      if (passes_taken[t] != passes_taken[4]) fail($sformatf("walker %0d took %0d passes, the builder %0d", t, passes_taken[t], passes_taken[4]));
    end
    if (fails != 0) $fatal(1, "walk_ctrl_tb FAILED with %0d mismatches", fails);
    $display("walk_ctrl_tb PASSED");
    $finish;
  end

endmodule
