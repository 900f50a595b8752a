// ============================================================================
// walker_tb.sv : unit testbench of the walker against the walk
// ============================================================================

module walker_tb;
  import r2c_pkg::*;

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      cycle = 0;
  int          fails = 0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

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
  // Device under test
  // ==========================================================================
  logic        job_valid = 1'b0;
  logic        job_side = 1'b0;
  logic [4:0]  job_rows = 5'd0;
  logic        job_take;
  logic        job_done;
  logic        pass_valid = 1'b0;
  pass_t       pass = '0;
  logic        pass_take;
  logic        read;
  logic        read_side;
  logic [7:0]  read_addr;
  logic [63:0] read_data;
  logic [1:0]  item_count;
  item_t [1:0] item_head;
  logic [1:0]  item_pop = 2'd0;
  logic        idle;
  logic        count_read;
  logic        count_error;

  r2c_walker #(.INDEX(0)) u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .job_valid   (job_valid),
    .job_side    (job_side),
    .job_rows    (job_rows),
    .job_take    (job_take),
    .job_done    (job_done),
    .pass_valid  (pass_valid),
    .pass        (pass),
    .pass_take   (pass_take),
    .read        (read),
    .read_side   (read_side),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .item_count  (item_count),
    .item_head   (item_head),
    .item_pop    (item_pop),
    .idle        (idle),
    .count_read  (count_read),
    .count_error (count_error)
  );

  // ==========================================================================
  // Bank model
  // ==========================================================================
  // Read data is random after a cycle without a read, so that a stale word
  // used by the walker shows up as a wrong item.
  logic [63:0] bank [2][256];

  always @(posedge clk) begin
    if (read) read_data <= bank[read_side][read_addr];
    else read_data <= random64();
  end

  // ==========================================================================
  // Reference walk
  // ==========================================================================
  typedef struct {
    longint      base;
    longint      count;
    longint      bitmaps;
    bit          held;
    longint      held_index;
    logic [63:0] held_word;
  } object_t;

  logic [63:0] image [256];
  pass_t       model_pass;
  longint      model_reads = 0;
  longint      model_errors = 0;
  longint      model_row_base;
  longint      model_row_length;
  longint      model_final_read = -1;
  item_t       expect_queue [$];

  // coverage of the listed cases
  int cover_discard = 0;
  int cover_row_fail = 0;
  int cover_fail [7];
  int cover_null_node [4];
  int cover_null_leaf [4];
  int cover_range = 0;
  int cover_array [4][4];
  int cover_depth4 = 0;

  function automatic logic [63:0] model_read(longint address);
    model_reads++;
    return image[int'(address & 255)];
  endfunction

  function automatic void model_emit(item_kind_t kind, int index, bit present, bit error, logic [63:0] data);
    item_t item;
    item.kind = kind;
    item.index = 3'(index);
    item.present = present;
    item.error = error;
    item.data = data;
    expect_queue.push_back(item);
  endfunction

  function automatic int model_step(int level);
    if (level < int'(model_pass.depth) - 1) return int'(model_pass.step[level]);
    return int'(model_pass.leaf_step[0]);
  endfunction

  function automatic bit model_is_null(inout object_t object, input longint index);
    longint word = index / 64;
    if (!(object.held && object.held_index == word)) begin
      object.held_word = model_read(object.base + 1 + word);
      object.held = 1'b1;
      object.held_index = word;
    end
    return object.held_word[index % 64];
  endfunction

  function automatic void model_child(inout object_t object, input bit present, input longint index, input int level,
                                      output bit child_present, output object_t child, output bit child_error);
    logic [63:0] slot;
    logic [63:0] count_word;
    longint      offset;
    longint      length;
    longint      count;
    longint      bitmaps;
    child_present = 1'b0;
    child_error = 1'b0;
    child = '{default: 0};
    if (!present || index >= object.count) begin
      cover_range += (present ? 1 : 0);
      return;
    end
    if (model_is_null(object, index)) begin
      cover_null_node[level]++;
      return;
    end
    slot = model_read(object.base + 1 + object.bitmaps + index);
    offset = longint'(slot[31:0]);
    length = longint'(slot[63:32]);
    if (offset % 8 != 0) cover_fail[0]++;
    else if (length % 8 != 0) cover_fail[1]++;
    else if (offset < 8) cover_fail[2]++;
    else if (length < 8) cover_fail[3]++;
    else if (offset + length > 8 * model_row_length) cover_fail[(offset + length >= 64'h1_0000_0000) ? 5 : 4]++;
    if (offset % 8 != 0 || length % 8 != 0 || offset < 8 || length < 8 || offset + length > 8 * model_row_length) begin
      model_errors++;
      child_error = 1'b1;
      return;
    end
    count_word = model_read(model_row_base + offset / 8);
    count = longint'(count_word[31:0]);
    bitmaps = (count + 63) / 64;
    if (8 * (1 + bitmaps + count) > length) begin
      cover_fail[6]++;
      model_errors++;
      child_error = 1'b1;
      return;
    end
    child_present = 1'b1;
    child.base = model_row_base + offset / 8;
    child.count = count;
    child.bitmaps = bitmaps;
  endfunction

  function automatic void model_leaf(inout object_t object, input bit present, input longint index, input int width,
                                     input int level, output bit value_present, output logic [63:0] value);
    logic [63:0] slot;
    value_present = 1'b0;
    value = 64'd0;
    if (!present || index >= object.count) begin
      cover_range += (present ? 1 : 0);
      return;
    end
    if (model_is_null(object, index)) begin
      cover_null_leaf[level]++;
      return;
    end
    slot = model_read(object.base + 1 + object.bitmaps + index);
    value_present = 1'b1;
    case (width)
      0: value = slot;
      1: value = {32'd0, slot[31:0]};
      2: value = {48'd0, slot[15:0]};
      default: value = {56'd0, slot[7:0]};
    endcase
  endfunction

  function automatic void cover_array_size(int level, longint count);
    if (count == 0) cover_array[level][0]++;
    if (count == 1) cover_array[level][1]++;
    if (count == 64) cover_array[level][2]++;
    if (count == 65) cover_array[level][3]++;
  endfunction

  // The walker can release its bank right after a slot read of the last leaf
  // when no array level above it can read again.
  function automatic bit model_array_above(int level);
    for (int above = 0; above < level; above++) begin
      if (model_pass.step[above] == STEP_ARRAY) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void model_visit(int level, inout object_t object, input bit present, input bit error_here);
    bit          child_present;
    bit          child_error;
    object_t     child;
    bit          value_present;
    logic [63:0] value;
    int          last = int'(model_pass.depth) - 1;
    bit          list = (level < last) && (model_step(level + 1) == 63);
    if (level < last) begin
      if (model_pass.step[level] != STEP_ARRAY) begin
        model_child(object, present, longint'(model_pass.step[level]), level, child_present, child, child_error);
        model_emit(ITEM_VALID, level, child_present, child_error | error_here, 64'd0);
        if (list) model_emit(ITEM_COUNT, level, child_present, child_error | error_here, child_present ? 64'(child.count) : 64'd0);
        model_visit(level + 1, child, child_present, 1'b0);
      end else if (present) begin
        cover_array_size(level, object.count);
        for (longint index = 0; index < object.count; index++) begin
          model_child(object, 1'b1, index, level, child_present, child, child_error);
          model_emit(ITEM_VALID, level, child_present, child_error, 64'd0);
          if (list) model_emit(ITEM_COUNT, level, child_present, child_error, child_present ? 64'(child.count) : 64'd0);
          model_visit(level + 1, child, child_present, 1'b0);
        end
      end
    end else begin
      if (model_pass.leaf_step[0] != STEP_ARRAY) begin
        for (int leaf = 0; leaf < int'(model_pass.leaves); leaf++) begin
          model_leaf(object, present, longint'(model_pass.leaf_step[leaf]), int'(model_pass.leaf_width[leaf]), level,
                     value_present, value);
          model_emit(ITEM_VALUE, leaf, value_present, error_here, value);
          if (value_present && leaf == int'(model_pass.leaves) - 1 && !model_array_above(level)) model_final_read = model_reads;
        end
      end else if (present) begin
        cover_array_size(level, object.count);
        for (longint index = 0; index < object.count; index++) begin
          model_leaf(object, 1'b1, index, int'(model_pass.leaf_width[0]), level, value_present, value);
          model_emit(ITEM_VALUE, 0, value_present, 1'b0, value);
          if (value_present && index == object.count - 1 && !model_array_above(level)) model_final_read = model_reads;
        end
      end
    end
  endfunction

  function automatic longint model_row(longint base);
    logic [63:0] header;
    longint      count;
    longint      bitmaps;
    bit          row_present;
    bit          row_error;
    object_t     root;
    header = model_read(base);
    count = 0;
    bitmaps = 0;
    if (header[63]) begin
      model_row_length = 1;
      row_present = 1'b0;
      row_error = 1'b1;
      cover_discard++;
    end else begin
      model_row_length = longint'(header[15:0]);
      count = longint'(header[47:32]);
      bitmaps = (count + 63) / 64;
      row_present = (1 + bitmaps + count <= model_row_length);
      row_error = !row_present;
      if (row_error) begin
        model_errors++;
        cover_row_fail++;
      end
      if (row_present && model_pass.depth == 3'd4) cover_depth4++;
    end
    model_row_base = base;
    root = '{base: base, count: count, bitmaps: bitmaps, held: 1'b0, held_index: 0, held_word: 64'd0};
    model_visit(0, root, row_present, row_error);
    model_emit(ITEM_ROW_END, 0, 1'b0, 1'b0, 64'd0);
    return base + model_row_length;
  endfunction

  // ==========================================================================
  // Row generator
  // ==========================================================================
  // Rows follow the passes of their group, so that every path is walked.
  // Objects are laid out depth first after their parent, and some slots and
  // headers are spoiled on purpose.
  pass_t       group_passes [$];
  longint      generate_alloc;
  longint      generate_row_base;
  bit          generate_overflow;
  bit          generate_small;
  int          generate_null_percent = 8;
  int          dense_null_level = -1;
  int          generate_spoil_percent = 6;
  int          force_spoil = -1;
  int          force_array = -1;

  function automatic void generate_put(longint address, logic [63:0] word);
    if (address > 255) generate_overflow = 1'b1;
    else image[int'(address)] = word;
  endfunction

  function automatic int pass_step(pass_t candidate, int level);
    if (level < int'(candidate.depth) - 1) return int'(candidate.step[level]);
    return int'(candidate.leaf_step[0]);
  endfunction

  function automatic longint array_size();
    int choice;
    if (force_array >= 0) return longint'(force_array);
    choice = pick(100);
    if (!generate_small && choice < 8) return 64;
    if (!generate_small && choice < 16) return 65;
    if (choice < 30) return 0;
    if (choice < 45) return 1;
    return longint'(2 + pick(4));
  endfunction

  // highest field index that pass p needs at level, or -1
  function automatic int field_need(pass_t candidate, int level);
    int need = -1;
    if (level == int'(candidate.depth) - 1) begin
      if (candidate.leaf_step[0] == STEP_ARRAY) return -1;
      for (int leaf = 0; leaf < int'(candidate.leaves); leaf++) begin
        if (int'(candidate.leaf_step[leaf]) > need) need = int'(candidate.leaf_step[leaf]);
      end
      return need;
    end
    if (candidate.step[level] == STEP_ARRAY) return -1;
    return int'(candidate.step[level]);
  endfunction

  function automatic longint object_count(bit [7:0] active, int level);
    bit     need_array = 1'b0;
    int     need = -1;
    longint count;
    foreach (group_passes[p]) begin
      if (active[p]) begin
        if (pass_step(group_passes[p], level) == 63) need_array = 1'b1;
        if (field_need(group_passes[p], level) > need) need = field_need(group_passes[p], level);
      end
    end
    count = need_array ? array_size() : 0;
    if (need >= 0) begin
      if (longint'(need + 1) > count) count = longint'(need + 1);
      if (pick(100) < 10) count = longint'(need);
      else if (pick(100) < 20) count = count + longint'(pick(3));
    end
    return count;
  endfunction

  function automatic void spoil(inout logic [63:0] slot, input longint child);
    int kind = (force_spoil >= 0) ? force_spoil : pick(7);
    force_spoil = -1;
    case (kind)
      0: slot[31:0] = slot[31:0] | 32'(1 + pick(7));
      1: slot[63:32] = slot[63:32] | 32'(1 + pick(7));
      2: slot[31:0] = 32'd0;
      3: slot[63:32] = 32'd0;
      4: slot[63:32] = slot[63:32] + 32'h0001_0000;
      5: slot[63:32] = 32'h0 - slot[31:0] + 32'd8;
      default: begin
        if (pick(2) == 0) image[int'(child & 255)] = {32'd0, 32'hFFFF_FFFF};
        else image[int'(child & 255)] = {32'd0, 32'(slot[63:35])};
      end
    endcase
  endfunction

  function automatic void generate_object(int level, longint base, longint count, bit [7:0] active);
    longint      bitmaps = (count + 63) / 64;
    bit [7:0]    through;
    logic [63:0] slot;
    longint      child;
    longint      child_count;
    longint      child_words;
    bit          null_bit;
    for (longint word = 0; word < bitmaps; word++) generate_put(base + 1 + word, 64'd0);
    for (longint index = 0; index < count; index++) begin
      through = '0;
      foreach (group_passes[p]) begin
        if (active[p] && level < int'(group_passes[p].depth) - 1
            && (group_passes[p].step[level] == STEP_ARRAY || longint'(group_passes[p].step[level]) == index)) begin
          through[p] = 1'b1;
        end
      end
      null_bit = pick(100) < ((level == dense_null_level) ? 95 : generate_null_percent);
      if (null_bit && !generate_overflow) begin
        image[int'((base + 1 + index / 64) & 255)][index % 64] = 1'b1;
      end
      slot = random64();
      if (through != 0 && !null_bit && !generate_overflow) begin
        child_count = object_count(through, level + 1);
        child_words = 1 + (child_count + 63) / 64 + child_count;
        child = generate_alloc;
        generate_alloc = generate_alloc + child_words;
        if (generate_alloc > 256) begin
          generate_overflow = 1'b1;
        end else begin
          slot = {32'(child_words * 8), 32'((child - generate_row_base) * 8)};
          generate_put(child, {32'd0, 32'(child_count)});
          generate_object(level + 1, child, child_count, through);
          if (force_spoil >= 0 || pick(100) < generate_spoil_percent) spoil(slot, child);
        end
      end
      generate_put(base + 1 + bitmaps + index, slot);
    end
  endfunction

  // one row at base; returns its length in words, or 0 when it does not fit
  function automatic longint generate_row(longint base, int row_kind);
    longint count;
    longint bitmaps;
    longint length;
    bit [7:0] active;
    active = '0;
    foreach (group_passes[p]) active[p] = 1'b1;
    if (row_kind == 1) begin
      generate_put(base, {1'b1, 15'(pick(32768)), 16'(pick(65536)), 16'(pick(65536)), 16'd1});
      return (base > 255) ? 0 : 1;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      generate_overflow = 1'b0;
      generate_small = attempt > 0;
      generate_row_base = base;
      count = object_count(active, 0);
      bitmaps = (count + 63) / 64;
      generate_alloc = base + 1 + bitmaps + count;
      if (generate_alloc <= 256) begin
        generate_object(0, base, count, active);
      end else begin
        generate_overflow = 1'b1;
      end
      if (!generate_overflow) begin
        length = generate_alloc - base;
        generate_put(base, {16'd0, 16'(count), 16'd0, 16'(length)});
        if (row_kind == 2) generate_put(base, {16'd0, 16'(length), 16'd0, 16'(length)});
        return length;
      end
    end
    return 0;
  endfunction

  function automatic pass_t random_pass(bit last);
    pass_t candidate = '0;
    int    choice;
    choice = pick(100);
    candidate.depth = (choice < 25) ? 3'd1 : (choice < 55) ? 3'd2 : (choice < 80) ? 3'd3 : 3'd4;
    candidate.first_column = 6'(pick(64));
    for (int level = 0; level < 3; level++) begin
      choice = pick(100);
      if (choice < 35) candidate.step[level] = STEP_ARRAY;
      else if (choice < 38) candidate.step[level] = 6'd62;
      else candidate.step[level] = 6'(pick(4));
    end
    if (pick(100) < 20) begin
      candidate.leaves = 4'd1;
      candidate.leaf_step[0] = STEP_ARRAY;
    end else begin
      candidate.leaves = 4'(1 + pick(8));
      for (int leaf = 0; leaf < 8; leaf++) begin
        candidate.leaf_step[leaf] = (pick(100) < 3) ? 6'd62 : 6'(pick(8));
      end
    end
    for (int leaf = 0; leaf < 8; leaf++) candidate.leaf_width[leaf] = 2'(pick(4));
    candidate.last = last;
    return candidate;
  endfunction

  function automatic pass_t reference_pass(int first_leaf, bit last);
    pass_t candidate = '0;
    candidate.depth = 3'd1;
    candidate.leaves = 4'd6;
    candidate.first_column = 6'(first_leaf);
    for (int leaf = 0; leaf < 8; leaf++) candidate.leaf_step[leaf] = 6'(first_leaf + leaf);
    candidate.last = last;
    return candidate;
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================
  typedef struct {
    int          rows;
    logic [63:0] words [256];
    pass_t       passes [$];
    longint      reads;
    longint      errors;
    bit [255:0]  headers;
    bit          final_leaf;
  } job_t;

  job_t        jobs [$];
  pass_t       pass_queue [$];
  int          jobs_offered = 0;
  int          jobs_taken = 0;
  int          jobs_done = 0;
  int          held_side = -1;
  int          offer_gap_percent = 0;
  int          pop_percent = 100;
  longint      expect_reads = 0;
  longint      expect_errors = 0;
  longint      seen_reads = 0;
  longint      seen_errors = 0;

  // reads and bank release
  typedef struct {
    longint cycle;
    int     address;
  } read_t;

  read_t       read_log [$];
  longint      last_read [$];
  int          read_job;
  bit          read_header;
  bit          header_before = 1'b0;
  bit          read_before = 1'b0;
  bit          loop_read_before = 1'b0;
  int          done_late = 0;
  int          done_late_most = 0;
  int          done_checked = 0;

  // a job of rows laid out by the generator; row_kind 0 plain, 1 discarded, 2 failed row check
  function automatic void add_job(int rows, pass_t passes [$], int spoil_row, int spoil_kind);
    job_t   job;
    longint base = 0;
    longint length;
    int     made = 0;
    group_passes = passes;
    for (int word = 0; word < 256; word++) image[word] = random64();
    for (int row = 0; row < rows; row++) begin
      length = generate_row(base, (row == spoil_row) ? spoil_kind : 0);
      if (length == 0) break;
      base = base + length;
      made++;
      if (base >= 256) break;
    end
    job.rows = made;
    job.words = image;
    job.passes = passes;
    jobs.push_back(job);
    foreach (passes[p]) pass_queue.push_back(passes[p]);
  endfunction

  function automatic void add_reference_job(int rows, int passes_in_group);
    job_t job;
    for (int row = 0; row < 16; row++) begin
      job.words[row * 16] = {16'd0, 16'd14, 16'd0, 16'd16};
      job.words[row * 16 + 1] = 64'd0;
      for (int slot = 0; slot < 14; slot++) job.words[row * 16 + 2 + slot] = random64();
    end
    job.rows = rows;
    job.passes = {};
    for (int p = 0; p < passes_in_group; p++) job.passes.push_back(reference_pass((p == 2) ? 8 : 6 * p, p == passes_in_group - 1));
    jobs.push_back(job);
    foreach (job.passes[p]) pass_queue.push_back(job.passes[p]);
  endfunction

  // expected items and counts of job n, made when its bank is written
  function automatic void model_job(int n);
    longint base;
    longint reads_before = model_reads;
    longint errors_before = model_errors;
    image = jobs[n].words;
    jobs[n].headers = '0;
    foreach (jobs[n].passes[p]) begin
      model_pass = jobs[n].passes[p];
      base = 0;
      for (int row = 0; row < jobs[n].rows; row++) begin
        jobs[n].headers[base & 255] = 1'b1;
        base = model_row(base);
      end
    end
    jobs[n].reads = model_reads - reads_before;
    jobs[n].errors = model_errors - errors_before;
    jobs[n].final_leaf = (model_reads != reads_before) && (model_final_read == model_reads);
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // After a take the pass stays offered for a few cycles, as it does while
  // the other takers are late, and then drops for at least one cycle.
  int pass_gap = 0;
  int pass_hold = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      // job n uses side n mod 2, free once job n - 2 is done
      if (jobs_offered == jobs_taken) begin
        job_valid <= 1'b0;
        if (jobs_offered < jobs.size() && jobs_done >= jobs_offered - 1 && pick(100) >= offer_gap_percent) begin
          bank[jobs_offered % 2] = jobs[jobs_offered].words;
          model_job(jobs_offered);
          job_valid <= 1'b1;
          job_side <= 1'(jobs_offered % 2);
          job_rows <= 5'(jobs[jobs_offered].rows);
          jobs_offered++;
        end
      end
      if (pass_hold > 0) begin
        pass_valid <= 1'b1;
      end else if (pass_gap > 0) begin
        pass_valid <= 1'b0;
      end else if (pass_queue.size() != 0) begin
        pass_valid <= 1'b1;
        pass <= pass_queue[0];
      end else begin
        pass_valid <= 1'b0;
      end

      // pops, checked against the reference
      begin
        int pops;
        pops = int'(item_count);
        if (pick(100) >= pop_percent) pops = pick(pops + 1);
        for (int slot = 0; slot < pops; slot++) begin
          if (expect_queue.size() == 0) begin
            fail($sformatf("item %p beyond the expected sequence", item_head[slot]));
          end else begin
            if (item_head[slot] !== expect_queue[0]) begin
              fail($sformatf("item %p, expected %p", item_head[slot], expect_queue[0]));
            end
            void'(expect_queue.pop_front());
          end
        end
        item_pop <= 2'(pops);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (job_take) begin
        if (!job_valid) fail("job taken while none is offered");
        held_side <= int'(job_side);
        jobs_taken <= jobs_taken + 1;
      end
      if (job_done) begin
        expect_reads <= expect_reads + jobs[jobs_done].reads;
        expect_errors <= expect_errors + jobs[jobs_done].errors;
        jobs_done <= jobs_done + 1;
        if (!job_take) held_side <= -1;
      end
      if (pass_take) begin
        if (!pass_valid) fail("pass taken while none is offered");
        if (pass_hold > 0) fail("pass taken twice in one offer");
        void'(pass_queue.pop_front());
        pass_hold <= (pick(100) < 50) ? pick(6) : 0;
        pass_gap <= 1 + ((pick(100) < offer_gap_percent) ? pick(4) : 0);
      end else if (pass_hold > 0) begin
        pass_hold <= pass_hold - 1;
      end else if (pass_gap > 0) begin
        pass_gap <= pass_gap - 1;
      end
      // The loop reads at most every second cycle, so that its W1 registers
      // never take the data of another read. Every other read is a header.
      if (u_walker.loop_read && loop_read_before) fail("loop read in two consecutive cycles");
      loop_read_before = u_walker.loop_read;
      if (read) begin
        read_job = job_take ? jobs_taken : jobs_taken - 1;
        read_log.push_back(read_t'{cycle: cycle, address: int'(read_addr)});
        if (job_take) begin
          if (read_side !== job_side) fail("read from the wrong side at a job start");
        end else if (held_side < 0 || int'(read_side) != held_side) begin
          fail("read without a job or from the wrong side");
        end
        if (read_job >= 0 && read_job < jobs.size()) begin
          read_header = jobs[read_job].headers[read_addr];
          while (last_read.size() <= read_job) last_read.push_back(-1);
          last_read[read_job] = cycle;
        end else begin
          read_header = 1'b0;
        end
        if (read_before && (read_header == header_before)) begin
          fail($sformatf("reads in consecutive cycles at %0d, not one header and one other", read_addr));
        end
      end
      read_before = read;
      header_before = read && read_header;

      // Job n releases its bank after its last read, and one cycle after it
      // when that read is the last leaf with no array above. Other jobs have
      // walk steps after the last read that the walker cannot foresee, so
      // their delay is only counted.
      if (job_done && jobs_done < last_read.size() && last_read[jobs_done] >= 0) begin
        done_checked++;
        if (cycle - last_read[jobs_done] < 1) fail($sformatf("job %0d done in the cycle of its last read", jobs_done));
        if (jobs[jobs_done].final_leaf && cycle - last_read[jobs_done] != 1) begin
          fail($sformatf("job %0d done %0d cycles after its last read, a final leaf", jobs_done, cycle - last_read[jobs_done]));
        end
        if (cycle - last_read[jobs_done] > 1) begin
          done_late++;
          if (cycle - last_read[jobs_done] > done_late_most) done_late_most = int'(cycle - last_read[jobs_done]);
        end
      end
      if (count_read) seen_reads <= seen_reads + 1;
      if (count_error) seen_errors <= seen_errors + 1;
    end
  end

  // counts after each job, one cycle after its done pulse
  logic job_done_late = 1'b0;
  always @(posedge clk) begin
    job_done_late <= job_done;
    if (job_done_late) begin
      if (seen_reads != expect_reads) fail($sformatf("READS %0d after job %0d, expected %0d", seen_reads, jobs_done - 1, expect_reads));
      if (seen_errors != expect_errors) fail($sformatf("ERRORS %0d after job %0d, expected %0d", seen_errors, jobs_done - 1, expect_errors));
    end
  end

  // ==========================================================================
  // Sections
  // ==========================================================================
  task automatic run_until_done(int limit);
    longint start = cycle;
    while ((jobs_done < jobs.size() || expect_queue.size() != 0 || !idle) && cycle - start < limit) @(posedge clk);
    if (jobs_done < jobs.size() || expect_queue.size() != 0 || !idle) begin
      fail($sformatf("section stuck: %0d of %0d jobs done, %0d items expected", jobs_done, jobs.size(), expect_queue.size()));
    end
    repeat (3) @(posedge clk);
  endtask

  // Every read of the reference jobs at its expected cycle. The first row
  // after an idle walker reads its header two cycles before the bitmap word.
  // Every later header is read in a free cycle of the loop: the cycle after
  // the bitmap read of the row before, or, at a job start, the cycle after
  // the last read of the job before. A row then takes 14 cycles, and 15 when
  // it starts a later pass or job.
  task automatic check_reference(string name);
    read_t  planned [$];
    longint first;
    longint bitmap = read_log[0].cycle + 2;
    longint last = 0;
    longint base;
    int     rows = 0;
    int     first_leaf;
    for (int n = 0; n < jobs.size(); n++) begin
      foreach (jobs[n].passes[p]) begin
        first_leaf = int'(jobs[n].passes[p].leaf_step[0]);
        for (int row = 0; row < jobs[n].rows; row++) begin
          base = 16 * row;
          if (p == 0 && row == 0) begin
            if (n > 0) bitmap = last + 3;
            planned.push_back(read_t'{cycle: bitmap - 2, address: 0});
          end else begin
            bitmap = bitmap + ((row == 0) ? 15 : 14);
          end
          planned.push_back(read_t'{cycle: bitmap, address: int'(base) + 1});
          if (row < jobs[n].rows - 1) planned.push_back(read_t'{cycle: bitmap + 1, address: int'(base) + 16});
          else if (p < jobs[n].passes.size() - 1) planned.push_back(read_t'{cycle: bitmap + 1, address: 0});
          for (int leaf = 0; leaf < 6; leaf++) begin
            planned.push_back(read_t'{cycle: bitmap + 2 + 2 * leaf, address: int'(base) + 2 + first_leaf + leaf});
          end
          last = bitmap + 12;
          rows++;
        end
      end
    end
    planned.sort with (item.cycle);
    if (read_log.size() != planned.size()) begin
      fail($sformatf("%s: %0d reads, expected %0d", name, read_log.size(), planned.size()));
    end
    foreach (planned[n]) begin
      if (n >= read_log.size()) break;
      if (read_log[n].cycle != planned[n].cycle || read_log[n].address != planned[n].address) begin
        fail($sformatf("%s: read %0d of word %0d at cycle %0d, expected word %0d at cycle %0d", name, n,
                       read_log[n].address, read_log[n].cycle, planned[n].address, planned[n].cycle));
        break;
      end
    end
    first = read_log[0].cycle;
    last = read_log[read_log.size() - 1].cycle;
    $display("%s: %0d rows, %0d reads, %0d cycles from the first read to the end of the last row, %0.2f cycles per row",
             name, rows, read_log.size(), last + 2 - first, real'(last + 2 - first) / real'(rows));
  endtask

  function automatic pass_t directed_pass(int depth, int step0, int step1, int step2, int leaves, int first_leaf, bit last);
    pass_t candidate = '0;
    candidate.depth = 3'(depth);
    candidate.step[0] = 6'(step0);
    candidate.step[1] = 6'(step1);
    candidate.step[2] = 6'(step2);
    candidate.leaves = 4'(leaves);
    for (int leaf = 0; leaf < 8; leaf++) begin
      candidate.leaf_step[leaf] = 6'(first_leaf + leaf);
      candidate.leaf_width[leaf] = 2'(leaf % 4);
    end
    candidate.last = last;
    return candidate;
  endfunction

  int seed = 1;
  int soak_jobs = 400;

  initial begin
    pass_t passes [$];
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'($value$plusargs("jobs=%d", soak_jobs));
    for (int kind = 0; kind < 7; kind++) cover_fail[kind] = 0;
    for (int level = 0; level < 4; level++) begin
      cover_null_node[level] = 0;
      cover_null_leaf[level] = 0;
      for (int size = 0; size < 4; size++) cover_array[level][size] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // reference rows across rows, passes and jobs
    add_reference_job(16, 1);
    add_reference_job(16, 1);
    add_reference_job(16, 2);
    add_reference_job(16, 3);
    add_reference_job(16, 1);
    run_until_done(20000);
    check_reference("reference rows");

    // jobs of no rows between others
    add_reference_job(0, 2);
    add_reference_job(5, 1);
    add_reference_job(0, 1);
    add_reference_job(0, 3);
    add_reference_job(16, 2);
    run_until_done(20000);

    // directed rows: a list at every level of a depth-4 pass, nulls, sizes and every failed check
    pop_percent = 70;
    for (int size = 0; size < 4; size++) begin
      for (int level = 0; level < 4; level++) begin
        force_array = (size == 0) ? 0 : (size == 1) ? 1 : (size == 2) ? 64 : 65;
        dense_null_level = (size >= 2 && level < 3) ? level : -1;
        if (level < 3) begin
          passes = {directed_pass(level + 2, 1, 1, 1, 3, 0, 1'b1)};
          passes[0].step[level] = STEP_ARRAY;
        end else begin
          passes = {directed_pass(4, 1, 1, 1, 1, 0, 1'b1)};
          passes[0].leaf_step[0] = STEP_ARRAY;
        end
        add_job(2, passes, -1, 0);
      end
    end
    force_array = -1;
    dense_null_level = -1;
    passes = {directed_pass(4, 1, 2, 0, 4, 0, 1'b0), directed_pass(3, 63, 1, 0, 2, 3, 1'b0), directed_pass(2, 2, 0, 0, 8, 0, 1'b1)};
    for (int kind = 0; kind < 7; kind++) begin
      force_spoil = kind;
      add_job(3, passes, -1, 0);
    end
    add_job(4, passes, 1, 1);
    add_job(4, passes, 2, 2);
    passes = {directed_pass(1, 0, 0, 0, 8, 0, 1'b1)};
    add_job(4, passes, 0, 2);
    add_job(4, passes, 3, 1);
    generate_null_percent = 50;
    add_job(16, passes, -1, 0);
    passes = {directed_pass(4, 1, 2, 0, 4, 0, 1'b0), directed_pass(4, 63, 63, 63, 1, 63, 1'b1)};
    passes[1].leaf_step[0] = STEP_ARRAY;
    add_job(12, passes, -1, 0);
    generate_null_percent = 8;
    run_until_done(200000);

    // random groups with back-pressure and late jobs and passes
    offer_gap_percent = 20;
    pop_percent = 60;
    for (int n = 0; n < soak_jobs; n++) begin
      int count;
      int rows;
      int spoil_row;
      count = 1 + pick(3);
      rows = (pick(10) == 0) ? 0 : 1 + pick(16);
      spoil_row = (pick(4) == 0) ? pick(16) : -1;
      passes = {};
      for (int p = 0; p < count; p++) passes.push_back(random_pass(p == count - 1));
      generate_null_percent = pick(20);
      add_job(rows, passes, spoil_row, 1 + pick(2));
    end
    run_until_done(20000000);

    // listed cases must have been walked
    if (cover_discard == 0) fail("no discarded row walked");
    if (cover_row_fail == 0) fail("no row check failed");
    if (cover_range == 0) fail("no field beyond its count");
    if (cover_depth4 == 0) fail("no depth-4 row walked");
    for (int kind = 0; kind < 7; kind++) if (cover_fail[kind] == 0) fail($sformatf("object check %0d never failed", kind));
    for (int level = 0; level < 4; level++) begin
      if (level < 3 && cover_null_node[level] == 0) fail($sformatf("no null node at level %0d", level));
      if (cover_null_leaf[level] == 0) fail($sformatf("no null leaf at level %0d", level));
      for (int size = 0; size < 4; size++) begin
        if (cover_array[level][size] == 0) fail($sformatf("no list of size class %0d at level %0d", size, level));
      end
    end

    $display("walked %0d jobs, %0d reads, %0d errors; discarded %0d, row fails %0d, object fails %0d %0d %0d %0d %0d %0d %0d",
             jobs.size(), seen_reads, seen_errors, cover_discard, cover_row_fail, cover_fail[0], cover_fail[1],
             cover_fail[2], cover_fail[3], cover_fail[4], cover_fail[5], cover_fail[6]);
    $display("bank released one cycle after the last read in %0d of %0d jobs with reads, later in %0d (at most %0d cycles)",
             done_checked - done_late, done_checked, done_late, done_late_most);
    if (seen_reads != model_reads) fail($sformatf("READS %0d, expected %0d", seen_reads, model_reads));
    if (seen_errors != model_errors) fail($sformatf("ERRORS %0d, expected %0d", seen_errors, model_errors));
    if (fails != 0) $fatal(1, "walker_tb FAILED with %0d mismatches", fails);
    $display("walker_tb PASSED");
    $finish;
  end

endmodule
