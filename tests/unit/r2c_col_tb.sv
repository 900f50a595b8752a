// ============================================================================
// r2c_col_tb.sv : unit test of column build, buffer and drain
// ============================================================================

module r2c_col_tb;
  import r2c_pkg::*;

  // ==========================================================================
  // Clock, reset and bench controls
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  int unsigned seed;
  string       only;
  int          errors_total;
  int          passed;
  int          failed;
  longint      cycle;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic [3:0][1:0]   item_count;
  item_t [3:0][1:0]  item_head;
  logic [3:0][1:0]   item_pop;
  logic              pass_valid;
  pass_t             pass;
  logic              pass_take_build;
  logic              group_valid;
  logic [6:0]        group_rows;
  logic [1:0]        group_first_lane;
  logic              group_take;
  logic              build_idle;

  logic [1:0]        value_ready;
  logic [1:0][6:0]   value_ready_block;
  logic [1:0]        value_take;
  logic [1:0]        validity_ready;
  logic [1:0][3:0]   validity_ready_block;
  logic [1:0]        validity_take;
  logic [1:0]        value_write;
  logic [1:0][6:0]   value_write_block;
  logic [1:0][3:0]   value_write_word;
  logic [1:0][63:0]  value_write_data;
  logic [1:0]        validity_write;
  logic [1:0][3:0]   validity_write_block;
  logic [1:0][3:0]   validity_write_word;
  logic [1:0][63:0]  validity_write_data;
  logic [3:0]        close_push;
  logic [3:0][7:0]   close_block;
  logic [3:0][4:0]   close_count;
  logic [3:0][5:0]   close_tid;
  logic [3:0][5:0]   close_user;
  logic              buffer_hold;

  logic              queue_valid;
  logic [7:0]        queue_block;
  logic [4:0]        queue_count;
  logic [5:0]        queue_tid;
  logic [5:0]        queue_user;
  logic              queue_pop;
  logic              read_request;
  logic [7:0]        read_block;
  logic [3:0]        read_word;
  logic              read_grant;
  logic [3:0][63:0]  value_read_data;
  logic [63:0]       validity_read_data;
  logic              free;
  logic [7:0]        free_block;

  logic              col_tvalid;
  logic              col_tready;
  logic [255:0]      col_tdata;
  logic [31:0]       col_tkeep;
  logic              col_tlast;
  logic [5:0]        col_tid;
  logic [7:0]        col_tuser;
  logic              count_block;
  logic              drain_idle;

  r2c_colbuild u_colbuild (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .item_count           (item_count),
    .item_head            (item_head),
    .item_pop             (item_pop),
    .pass_valid           (pass_valid),
    .pass                 (pass),
    .pass_take_build      (pass_take_build),
    .group_valid          (group_valid),
    .group_rows           (group_rows),
    .group_first_lane     (group_first_lane),
    .group_take           (group_take),
    .value_ready          (value_ready),
    .value_ready_block    (value_ready_block),
    .value_take           (value_take),
    .validity_ready       (validity_ready),
    .validity_ready_block (validity_ready_block),
    .validity_take        (validity_take),
    .value_write          (value_write),
    .value_write_block    (value_write_block),
    .value_write_word     (value_write_word),
    .value_write_data     (value_write_data),
    .validity_write       (validity_write),
    .validity_write_block (validity_write_block),
    .validity_write_word  (validity_write_word),
    .validity_write_data  (validity_write_data),
    .close_push           (close_push),
    .close_block          (close_block),
    .close_count          (close_count),
    .close_tid            (close_tid),
    .close_user           (close_user),
    .buffer_hold          (buffer_hold),
    .idle                 (build_idle)
  );

  r2c_colbuf u_colbuf (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .value_ready          (value_ready),
    .value_ready_block    (value_ready_block),
    .value_take           (value_take),
    .validity_ready       (validity_ready),
    .validity_ready_block (validity_ready_block),
    .validity_take        (validity_take),
    .value_write          (value_write),
    .value_write_block    (value_write_block),
    .value_write_word     (value_write_word),
    .value_write_data     (value_write_data),
    .validity_write       (validity_write),
    .validity_write_block (validity_write_block),
    .validity_write_word  (validity_write_word),
    .validity_write_data  (validity_write_data),
    .close_push           (close_push),
    .close_block          (close_block),
    .close_count          (close_count),
    .close_tid            (close_tid),
    .close_user           (close_user),
    .buffer_hold          (buffer_hold),
    .queue_valid          (queue_valid),
    .queue_block          (queue_block),
    .queue_count          (queue_count),
    .queue_tid            (queue_tid),
    .queue_user           (queue_user),
    .queue_pop            (queue_pop),
    .read_request         (read_request),
    .read_block           (read_block),
    .read_word            (read_word),
    .read_grant           (read_grant),
    .value_read_data      (value_read_data),
    .validity_read_data   (validity_read_data),
    .free                 (free),
    .free_block           (free_block)
  );

  r2c_drain u_drain (
    .clk                  (clk),
    .rst_n                (rst_n),
    .col_tvalid           (col_tvalid),
    .col_tready           (col_tready),
    .col_tdata            (col_tdata),
    .col_tkeep            (col_tkeep),
    .col_tlast            (col_tlast),
    .col_tid              (col_tid),
    .col_tuser            (col_tuser),
    .queue_valid          (queue_valid),
    .queue_block          (queue_block),
    .queue_count          (queue_count),
    .queue_tid            (queue_tid),
    .queue_user           (queue_user),
    .queue_pop            (queue_pop),
    .read_request         (read_request),
    .read_block           (read_block),
    .read_word            (read_word),
    .read_grant           (read_grant),
    .value_read_data      (value_read_data),
    .validity_read_data   (validity_read_data),
    .free                 (free),
    .free_block           (free_block),
    .count_block          (count_block),
    .idle                 (drain_idle)
  );

  // ==========================================================================
  // Column buffer on its own, for directed read-after-write checks
  // ==========================================================================
  logic [1:0]        alone_value_write;
  logic [1:0][6:0]   alone_value_block;
  logic [1:0][3:0]   alone_value_word;
  logic [1:0][63:0]  alone_value_data;
  logic [1:0]        alone_validity_write;
  logic [1:0][3:0]   alone_validity_block;
  logic [1:0][3:0]   alone_validity_word;
  logic [1:0][63:0]  alone_validity_data;
  logic              alone_read_request;
  logic [7:0]        alone_read_block;
  logic [3:0]        alone_read_word;
  logic              alone_read_grant;
  logic [3:0][63:0]  alone_value_read;
  logic [63:0]       alone_validity_read;
  logic              alone_hold;

  /* verilator lint_off PINCONNECTEMPTY */
  r2c_colbuf u_alone (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .value_ready          (),
    .value_ready_block    (),
    .value_take           (2'b00),
    .validity_ready       (),
    .validity_ready_block (),
    .validity_take        (2'b00),
    .value_write          (alone_value_write),
    .value_write_block    (alone_value_block),
    .value_write_word     (alone_value_word),
    .value_write_data     (alone_value_data),
    .validity_write       (alone_validity_write),
    .validity_write_block (alone_validity_block),
    .validity_write_word  (alone_validity_word),
    .validity_write_data  (alone_validity_data),
    .close_push           (4'b0000),
    .close_block          ('0),
    .close_count          ('0),
    .close_tid            ('0),
    .close_user           ('0),
    .buffer_hold          (alone_hold),
    .queue_valid          (),
    .queue_block          (),
    .queue_count          (),
    .queue_tid            (),
    .queue_user           (),
    .queue_pop            (1'b0),
    .read_request         (alone_read_request),
    .read_block           (alone_read_block),
    .read_word            (alone_read_word),
    .read_grant           (alone_read_grant),
    .value_read_data      (alone_value_read),
    .validity_read_data   (alone_validity_read),
    .free                 (1'b0),
    .free_block           ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // One expected or received block.
  class block_c;
    int          key;
    int          words;
    bit [63:0]   data [16];
    bit          last;
    bit          error;

    function string describe();
      return $sformatf("tid %0d kind %0d level %0d, %0d words, last %0d, error %0d",
                       key / 16, key % 4, (key / 4) % 4, words, last, error);
    endfunction
  endclass

  // One stream of a pass: fixed-size entries, cut into 16-word blocks.
  class stream_c;
    int          key;
    int          size;
    bit [63:0]   entries [$];
    bit          entry_errors [$];

    function new(int key_value, int entry_bits);
      key  = key_value;
      size = entry_bits;
    endfunction

    function void add(bit [63:0] value, bit error);
      entries.push_back(value);
      entry_errors.push_back(error);
    endfunction

    function void cut(ref block_c blocks [$]);
      int     total_bits;
      int     block_count;
      block_c block;
      total_bits  = entries.size() * size;
      block_count = (total_bits + 1023) / 1024;
      if (block_count == 0) begin
        block       = new();
        block.key   = key;
        block.words = 0;
        block.last  = 1'b1;
        block.error = 1'b0;
        blocks.push_back(block);
        return;
      end
      for (int b = 0; b < block_count; b++) begin
        int first_bit;
        int end_bit;
        block       = new();
        block.key   = key;
        first_bit   = 1024 * b;
        end_bit     = (total_bits < first_bit + 1024) ? total_bits : first_bit + 1024;
        block.words = (end_bit - first_bit + 63) / 64;
        block.last  = b == block_count - 1;
        block.error = 1'b0;
        for (int w = 0; w < 16; w++) begin
          block.data[w] = '0;
        end
        for (int i = first_bit / size; i < end_bit / size; i++) begin
          int position;
          position = i * size - first_bit;
          for (int k = 0; k < size; k++) begin
            block.data[(position + k) / 64][(position + k) % 64] = entries[i][k];
          end
          block.error |= entry_errors[i];
        end
        blocks.push_back(block);
      end
    endfunction
  endclass

  // Pass as the bench sees it.
  class pass_c;
    int  depth;
    int  leaves;
    bit  array_step [3];
    bit  leaf_array;
    int  widths [8];
    int  first_column;
    bit  last;

    function bit is_list(int k);
      return (k + 1 < depth - 1) ? array_step[k + 1] : leaf_array;
    endfunction

    function pass_t encode();
      pass_t value;
      value              = '0;
      value.first_column = 6'(first_column);
      value.leaves       = 4'(leaves);
      value.depth        = 3'(depth);
      for (int k = 0; k < 3; k++) begin
        value.step[k] = array_step[k] ? STEP_ARRAY : 6'($urandom_range(0, 62));
      end
      for (int j = 0; j < 8; j++) begin
        value.leaf_step[j]  = (leaf_array && j == 0) ? STEP_ARRAY : 6'($urandom_range(0, 62));
        value.leaf_width[j] = 2'(widths[j]);
      end
      value.last = last;
      return value;
    endfunction
  endclass

  // Row shape of a scenario.
  int null_percent;
  int error_percent;
  int row_error_percent;
  int elements_min;
  int elements_max;
  int timing_mode;
  int ready_mode;
  int ready_percent;

  localparam int TIMING_RANDOM    = 0;
  localparam int TIMING_REFERENCE = 1;
  localparam int TIMING_BURST     = 2;
  localparam int TIMING_FREE      = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;

  // walker output and pacing
  item_t walker_items [4][$];
  int    walker_waits [4][$];

  // expected blocks, one list per pass in order
  block_c expected [$][$];

  item_t row_items [$];
  int    row_waits [$];
  bit    row_junk [$];

  function automatic bit roll(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic int wait_for(int reads);
    case (timing_mode)
      TIMING_REFERENCE: return 2 * reads;
      TIMING_BURST:     return roll(80) ? 0 : $urandom_range(0, 8);
      TIMING_FREE:      return 0;
      default:          return $urandom_range(0, 3);
    endcase
  endfunction

  function automatic void emit(item_kind_t kind, int index, bit present, bit error,
                               bit [63:0] data, int reads);
    item_t item;
    item.kind    = kind;
    item.index   = 3'(index);
    item.present = present;
    item.error   = error;
    item.data    = data;
    row_items.push_back(item);
    row_waits.push_back(wait_for(reads));
    row_junk.push_back(1'b0);
  endfunction

  // Junk above the width of some values: the builder masks each value to
  // its width. The model keeps the masked value, so the item is marked for
  // the walker queue only.
  function automatic void add_junk(int width);
    row_junk[row_junk.size() - 1] = width != 0 && roll(20);
  endfunction

  function automatic bit [63:0] width_mask(int width);
    case (width)
      0:       return '1;
      1:       return 64'h0000_0000_ffff_ffff;
      2:       return 64'h0000_0000_0000_ffff;
      default: return 64'h0000_0000_0000_00ff;
    endcase
  endfunction

  function automatic int elements();
    return $urandom_range(elements_min, elements_max);
  endfunction

  // a child reached through a slot: present, failed check, or null
  function automatic void child(bit parent, output bit present, output bit error);
    present = 1'b0;
    error   = 1'b0;
    if (parent && !roll(null_percent)) begin
      if (roll(error_percent)) begin
        error = 1'b1;
      end else begin
        present = 1'b1;
      end
    end
  endfunction

  // the walk of the specification, on a random row shape
  function automatic void visit(pass_c p, int k, bit present, bit error_here, int count,
                                int reads);
    bit present_child;
    bit error_child;
    int count_child;
    if (k < p.depth - 1) begin
      if (!p.array_step[k]) begin
        child(present, present_child, error_child);
        count_child = present_child ? elements() : 0;
        emit(ITEM_VALID, k, present_child, error_child | error_here, '0, reads);
        if (p.is_list(k)) begin
          emit(ITEM_COUNT, k, present_child, error_child | error_here, 64'(count_child), 0);
        end
        visit(p, k + 1, present_child, 1'b0, count_child, 1);
      end else if (present) begin
        for (int i = 0; i < count; i++) begin
          child(1'b1, present_child, error_child);
          count_child = present_child ? elements() : 0;
          emit(ITEM_VALID, k, present_child, error_child, '0, (i == 0) ? reads : 1);
          if (p.is_list(k)) begin
            emit(ITEM_COUNT, k, present_child, error_child, 64'(count_child), 0);
          end
          visit(p, k + 1, present_child, 1'b0, count_child, 1);
        end
      end
    end else begin
      if (!p.leaf_array) begin
        for (int j = 0; j < p.leaves; j++) begin
          bit        leaf_present;
          bit [63:0] value;
          leaf_present = present && !roll(null_percent);
          value        = leaf_present ? {$urandom, $urandom} & width_mask(p.widths[j]) : '0;
          emit(ITEM_VALUE, j, leaf_present, error_here, value, (j == 0) ? reads : 1);
          add_junk(p.widths[j]);
        end
      end else if (present) begin
        for (int i = 0; i < count; i++) begin
          bit        leaf_present;
          bit [63:0] value;
          leaf_present = !roll(null_percent);
          value        = leaf_present ? {$urandom, $urandom} & width_mask(p.widths[0]) : '0;
          emit(ITEM_VALUE, 0, leaf_present, 1'b0, value, (i == 0) ? reads : 1);
          add_junk(p.widths[0]);
        end
      end
    end
  endfunction

  function automatic void walk_row(pass_c p);
    bit row_error;
    row_items.delete();
    row_waits.delete();
    row_junk.delete();
    row_error = roll(row_error_percent);
    visit(p, 0, !row_error, row_error, row_error ? 0 : elements(), 3);
    emit(ITEM_ROW_END, 0, 1'b0, 1'b0, '0, 0);
  endfunction

  function automatic int stream_key(int tid, int kind, int level);
    return tid * 16 + level * 4 + kind;
  endfunction

  // queued passes and group records for the walk control model
  pass_t offered_passes [$];
  int    offered_rows [$];
  int    offered_lanes [$];
  int    rows_from_reset;
  int    items_total;
  int    rows_total;

  // Walks one group of a schema: fills the walker queues and the expected blocks.
  function automatic void add_group(pass_c schema [$], int rows);
    int first_lane;
    first_lane = rows_from_reset % 4;
    rows_from_reset += rows;
    offered_rows.push_back(rows);
    offered_lanes.push_back(first_lane);
    rows_total += rows;
    foreach (schema[index]) begin
      pass_c      p;
      stream_c    values [8];
      stream_c    leaf_valid [8];
      stream_c    level_valid [3];
      stream_c    offsets [3];
      bit [31:0]  running [3];
      block_c     blocks [$];
      p = schema[index];
      offered_passes.push_back(p.encode());
      // keys go through variables: a call inside new() arguments is not evaluated by every simulator
      for (int j = 0; j < p.leaves; j++) begin
        int value_key;
        int valid_key;
        int entry_bits;
        value_key     = stream_key(p.first_column + j, 0, p.depth - 1);
        valid_key     = stream_key(p.first_column + j, 2, p.depth - 1);
        entry_bits    = 64 >> p.widths[j];
        values[j]     = new(value_key, entry_bits);
        leaf_valid[j] = new(valid_key, 1);
      end
      for (int k = 0; k < p.depth - 1; k++) begin
        int valid_key;
        int offset_key;
        valid_key      = stream_key(p.first_column, 2, k);
        offset_key     = stream_key(p.first_column, 1, k);
        level_valid[k] = new(valid_key, 1);
        offsets[k]     = new(offset_key, 32);
        running[k]     = '0;
      end
      for (int r = 0; r < rows; r++) begin
        int lane;
        lane = (first_lane + r) % 4;
        walk_row(p);
        foreach (row_items[i]) begin
          item_t item;
          item = row_items[i];
          if (row_junk[i]) begin
            item_t junk;
            junk      = item;
            junk.data = item.data | ({$urandom, $urandom} & ~width_mask(p.widths[item.index]));
            walker_items[lane].push_back(junk);
          end else begin
            walker_items[lane].push_back(item);
          end
          walker_waits[lane].push_back(row_waits[i]);
          items_total++;
          case (item.kind)
            ITEM_VALUE: begin
              values[item.index].add(item.data, item.error);
              leaf_valid[item.index].add(64'(item.present), item.error);
            end
            ITEM_VALID: level_valid[item.index[1:0]].add(64'(item.present), item.error);
            ITEM_COUNT: begin
              running[item.index[1:0]] += item.data[31:0];
              offsets[item.index[1:0]].add(64'(running[item.index[1:0]]), item.error);
            end
            default: begin
            end
          endcase
        end
      end
      for (int j = 0; j < p.leaves; j++) begin
        values[j].cut(blocks);
        leaf_valid[j].cut(blocks);
      end
      for (int k = 0; k < p.depth - 1; k++) begin
        level_valid[k].cut(blocks);
        if (p.is_list(k)) begin
          offsets[k].cut(blocks);
        end
      end
      expected.push_back(blocks);
    end
  endfunction

  // schema helpers
  function automatic pass_c make_pass(int depth, int leaves, bit leaf_array, int width,
                                      int first_column);
    pass_c p;
    p              = new();
    p.depth        = depth;
    p.leaves       = leaves;
    p.leaf_array   = leaf_array;
    p.first_column = first_column;
    p.last         = 1'b1;
    for (int k = 0; k < 3; k++) begin
      p.array_step[k] = 1'b0;
    end
    for (int j = 0; j < 8; j++) begin
      p.widths[j] = (width < 0) ? $urandom_range(0, 3) : width;
    end
    return p;
  endfunction

  function automatic void random_schema(ref pass_c schema [$]);
    int column;
    int count;
    schema.delete();
    column = 0;
    count  = $urandom_range(1, 4);
    for (int index = 0; index < count; index++) begin
      pass_c p;
      int    depth;
      bit    leaf_array;
      depth      = $urandom_range(1, 4);
      leaf_array = roll(25);
      p = make_pass(depth, leaf_array ? 1 : $urandom_range(1, 8), leaf_array, -1, column);
      for (int k = 1; k < depth - 1; k++) begin
        p.array_step[k] = roll(50);
      end
      p.array_step[0] = (depth > 1) && roll(20);
      p.last = index == count - 1;
      column += p.leaves;
      schema.push_back(p);
    end
  endfunction

  // ==========================================================================
  // Walk control, walker FIFOs and the column sink
  // ==========================================================================
  item_t  fifo [4][$];
  int     wait_left [4];
  int     pass_delay;
  int     group_delay;
  longint walker_stalls;
  longint first_push;
  longint last_pop;
  longint items_popped;
  int     long_ready_left;
  int     bench_errors;
  bit     rate_check;
  bit     peak_check;

  // received packet
  bit        packet_open;
  int        packet_tid;
  int        packet_user;
  int        packet_words;
  bit [63:0] packet_data [16];
  int        packet_beats;
  int        current_pass;
  int        blocks_received;
  int        blocks_counted;

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check_block(block_c got);
    int found;
    while (current_pass < expected.size() && expected[current_pass].size() == 0) begin
      current_pass++;
    end
    if (current_pass >= expected.size()) begin
      bench_error($sformatf("unexpected block %s", got.describe()));
      return;
    end
    found = -1;
    for (int i = 0; i < expected[current_pass].size(); i++) begin
      if (found < 0 && expected[current_pass][i].key == got.key) begin
        found = i;
      end
    end
    if (found < 0) begin
      bench_error($sformatf("block %s does not belong to pass %0d of %0d", got.describe(),
                            current_pass, expected.size()));
      for (int i = 0; i < expected[current_pass].size(); i++) begin
        if (bench_errors < 3) begin
          $display("  pass %0d holds %s", current_pass, expected[current_pass][i].describe());
        end
      end
      return;
    end
    begin
      block_c want;
      want = expected[current_pass][found];
      if (want.words != got.words || want.last != got.last || want.error != got.error) begin
        bench_error($sformatf("got %s, expected %s", got.describe(), want.describe()));
      end else begin
        for (int w = 0; w < want.words; w++) begin
          if (want.data[w] != got.data[w]) begin
            bench_error($sformatf("%s word %0d is %h, expected %h", got.describe(), w,
                                  got.data[w], want.data[w]));
          end
        end
      end
      expected[current_pass].delete(found);
    end
  endfunction

  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;
  logic [5:0]   held_tid;
  logic [7:0]   held_user;
  logic         held;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // walker FIFOs: pops first, then one push per walker
      for (int w = 0; w < 4; w++) begin
        if (item_pop[w] > item_count[w]) begin
          bench_error($sformatf("walker %0d popped %0d of %0d items", w, item_pop[w],
                                item_count[w]));
        end
        for (int n = 0; n < int'(item_pop[w]); n++) begin
          if (fifo[w].size() > 0) begin
            void'(fifo[w].pop_front());
            items_popped++;
            last_pop = cycle;
          end
        end
        // an item goes out its wait after the one before, several in a cycle at wait 0
        if (wait_left[w] > 0) begin
          wait_left[w]--;
        end
        while (walker_items[w].size() > 0 && wait_left[w] == 0 && fifo[w].size() < 16) begin
          if (first_push < 0) begin
            first_push = cycle;
          end
          fifo[w].push_back(walker_items[w].pop_front());
          void'(walker_waits[w].pop_front());
          wait_left[w] = (walker_waits[w].size() > 0) ? walker_waits[w][0] : 0;
        end
        if (walker_items[w].size() > 0 && wait_left[w] == 0) begin
          walker_stalls++;
        end
        item_count[w]   <= 2'((fifo[w].size() > 2) ? 2 : fifo[w].size());
        item_head[w][0] <= (fifo[w].size() > 0) ? fifo[w][0] : '0;
        item_head[w][1] <= (fifo[w].size() > 1) ? fifo[w][1] : '0;
      end

      // walk control: next pass and group record
      if (pass_take_build) begin
        if (!pass_valid) begin
          bench_error("pass taken while none offered");
        end
        void'(offered_passes.pop_front());
        pass_delay = (timing_mode == TIMING_REFERENCE) ? 0 : $urandom_range(0, 3);
      end else if (pass_delay > 0) begin
        pass_delay--;
      end
      if (group_take) begin
        if (!group_valid) begin
          bench_error("group taken while none offered");
        end
        void'(offered_rows.pop_front());
        void'(offered_lanes.pop_front());
        group_delay = (timing_mode == TIMING_REFERENCE) ? 0 : $urandom_range(0, 6);
      end else if (group_delay > 0) begin
        group_delay--;
      end
      pass_valid       <= offered_passes.size() > 0 && pass_delay == 0 && !pass_take_build;
      pass             <= (offered_passes.size() > 0) ? offered_passes[0] : '0;
      group_valid      <= offered_rows.size() > 0 && group_delay == 0 && !group_take;
      group_rows       <= 7'((offered_rows.size() > 0) ? offered_rows[0] : 0);
      group_first_lane <= 2'((offered_lanes.size() > 0) ? offered_lanes[0] : 0);

      // column output: protocol and packets
      if (held && !(col_tvalid && col_tdata == held_data && col_tkeep == held_keep
                    && col_tlast == held_last && col_tid == held_tid
                    && col_tuser == held_user)) begin
        bench_error("beat changed or withdrawn before col_tready");
      end
      // a beat refused last cycle and still held starts no line read
      if (held && read_grant && !read_block[7]) begin
        bench_error("line read issued while the held beat was refused");
      end
      held      <= col_tvalid && !col_tready;
      held_data <= col_tdata;
      held_keep <= col_tkeep;
      held_last <= col_tlast;
      held_tid  <= col_tid;
      held_user <= col_tuser;

      if (count_block) begin
        blocks_counted++;
      end

      if (col_tvalid && col_tready) begin
        int lanes;
        if (!packet_open) begin
          packet_open  = 1'b1;
          packet_tid   = int'(col_tid);
          packet_user  = int'(col_tuser);
          packet_words = 0;
          packet_beats = 0;
        end else if (packet_tid != int'(col_tid) || packet_user != int'(col_tuser)) begin
          bench_error("col_tid or col_tuser changed inside a block");
        end
        if (col_tuser[7:6] != 2'b00) begin
          bench_error("col_tuser[7:6] set");
        end
        lanes = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (col_tkeep[8*lane +: 8] == 8'hff) begin
            if (lanes != lane) begin
              bench_error("col_tkeep has a gap");
            end
            lanes++;
          end else if (col_tkeep[8*lane +: 8] != 8'h00) begin
            bench_error("col_tkeep marks part of a word");
          end
        end
        if (!col_tlast && lanes != 4) begin
          bench_error("beat before the last is not full");
        end
        if (lanes == 0 && (packet_beats != 0 || !col_tlast)) begin
          bench_error("empty beat inside a block");
        end
        for (int lane = 0; lane < lanes; lane++) begin
          if (packet_words < 16) begin
            packet_data[packet_words] = col_tdata[64*lane +: 64];
          end
          packet_words++;
        end
        packet_beats++;
        if (col_tlast) begin
          block_c got;
          got       = new();
          got.key   = stream_key(packet_tid, packet_user & 3, (packet_user >> 2) & 3);
          got.words = packet_words;
          got.last  = packet_user[4];
          got.error = packet_user[5];
          for (int w = 0; w < 16; w++) begin
            got.data[w] = packet_data[w];
          end
          if (packet_words > 16) begin
            bench_error("block longer than 16 words");
          end
          check_block(got);
          blocks_received++;
          packet_open = 1'b0;
        end
      end

      // col_tready pattern
      case (ready_mode)
        READY_ALWAYS: col_tready <= 1'b1;
        READY_RANDOM: col_tready <= roll(ready_percent);
        default: begin
          if (long_ready_left > 0) begin
            long_ready_left--;
            col_tready <= 1'b0;
          end else begin
            if (roll(1) && roll(30)) begin
              long_ready_left = $urandom_range(200, 3000);
            end
            col_tready <= roll(ready_percent);
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  function automatic int remaining_blocks();
    int count;
    count = 0;
    foreach (expected[i]) begin
      count += expected[i].size();
    end
    return count;
  endfunction

  task automatic run_until_done(string name, longint limit);
    int     start_errors;
    longint start_cycle;
    longint idle_since;
    start_errors = bench_errors;
    start_cycle  = cycle;
    idle_since   = -1;
    first_push   = -1;
    last_pop     = -1;
    items_popped = 0;
    walker_stalls = 0;
    forever begin
      @(posedge clk);
      if (remaining_blocks() == 0 && build_idle && drain_idle && offered_passes.size() == 0
          && !col_tvalid) begin
        break;
      end
      if (cycle - start_cycle > limit) begin
        bench_error($sformatf("%s: time-out with %0d blocks outstanding", name,
                              remaining_blocks()));
        break;
      end
    end
    foreach (fifo[w]) begin
      if (fifo[w].size() != 0 || walker_items[w].size() != 0) begin
        bench_error($sformatf("%s: walker %0d left %0d items", name, w,
                              fifo[w].size() + walker_items[w].size()));
      end
    end
    repeat (4) @(posedge clk);
    // the walkers of the reference rows must never wait for the builder
    if (rate_check) begin
      real span;
      span = real'(last_pop - first_push + 1);
      $display("FIGURE col_items_per_cycle %0.3f", real'(items_popped) / span);
      $display("FIGURE col_cycles_per_row %0.3f", span / real'(rows_total));
      $display("FIGURE col_walker_stall_cycles %0d", walker_stalls);
      if (walker_stalls != 0) begin
        bench_error($sformatf("%s: walkers stalled %0d cycles", name, walker_stalls));
      end
    end
    if (peak_check) begin
      real peak;
      peak = real'(items_popped) / real'(last_pop - first_push + 1);
      $display("FIGURE col_peak_items_per_cycle %0.3f", peak);
      if (peak < 1.75) begin
        bench_error($sformatf("%s: %0.3f items a cycle, under 1.75", name, peak));
      end
    end
    if (blocks_counted != blocks_received) begin
      bench_error($sformatf("%s: count_block pulsed %0d times for %0d blocks", name,
                            blocks_counted, blocks_received));
    end
    if (bench_errors == start_errors) begin
      passed++;
      $display("PASS %s: %0d rows, %0d items, %0d blocks in %0d cycles", name, rows_total,
               items_total, blocks_received, cycle - start_cycle);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, bench_errors - start_errors);
    end
  endtask

  function automatic void reset_scenario();
    expected.delete();
    current_pass      = 0;
    blocks_received   = 0;
    blocks_counted    = 0;
    items_total       = 0;
    rows_total        = 0;
    null_percent      = 10;
    error_percent     = 5;
    row_error_percent = 3;
    elements_min      = 0;
    elements_max      = 5;
    timing_mode       = TIMING_RANDOM;
    ready_mode        = READY_RANDOM;
    ready_percent     = 70;
    long_ready_left   = 0;
  endfunction

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  pass_c schema [$];

  // reference workload: six 8-byte leaves, 64-row groups, col_tready at 1
  task automatic scenario_reference();
    int groups;
    reset_scenario();
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 8;
    end
    null_percent      = 0;
    error_percent     = 0;
    row_error_percent = 0;
    timing_mode       = TIMING_REFERENCE;
    ready_mode        = READY_ALWAYS;
    schema.delete();
    schema.push_back(make_pass(1, 6, 1'b0, 0, 0));
    for (int g = 0; g < groups; g++) begin
      add_group(schema, 64);
    end
    rate_check = 1'b1;
    run_until_done("reference", 20000);
    rate_check = 1'b0;
  endtask

  // the reference rows with every item waiting: the builder's own ceiling
  task automatic scenario_peak();
    reset_scenario();
    null_percent      = 0;
    error_percent     = 0;
    row_error_percent = 0;
    timing_mode       = TIMING_FREE;
    ready_mode        = READY_ALWAYS;
    schema.delete();
    schema.push_back(make_pass(1, 6, 1'b0, 0, 0));
    for (int g = 0; g < 4; g++) begin
      add_group(schema, 64);
    end
    peak_check = 1'b1;
    run_until_done("peak", 20000);
    peak_check = 1'b0;
  endtask

  // every width, several passes, dense leaves
  task automatic scenario_widths();
    reset_scenario();
    schema.delete();
    for (int width = 0; width < 4; width++) begin
      pass_c p;
      p      = make_pass(1, 8, 1'b0, width, 8 * width);
      p.last = width == 3;
      schema.push_back(p);
    end
    for (int g = 0; g < 6; g++) begin
      add_group(schema, $urandom_range(1, 64));
    end
    run_until_done("widths", 200000);
  endtask

  // streams that end exactly on a full block
  task automatic scenario_full_blocks();
    reset_scenario();
    null_percent      = 0;
    error_percent     = 0;
    row_error_percent = 0;
    elements_min      = 16;
    elements_max      = 16;
    schema.delete();
    // 16 rows of one 8-byte value, 32 rows of two 4-byte values
    schema.push_back(make_pass(1, 1, 1'b0, 0, 0));
    schema[0].last = 1'b0;
    schema.push_back(make_pass(1, 2, 1'b0, 1, 1));
    schema[1].last = 1'b1;
    add_group(schema, 16);
    add_group(schema, 32);
    add_group(schema, 64);
    // 1024 validity bits: 64 rows of a 16-element array leaf
    schema.delete();
    schema.push_back(make_pass(1, 1, 1'b1, 3, 5));
    add_group(schema, 64);
    // 32 offsets: one list per row over 32 and 64 rows
    schema.delete();
    schema.push_back(make_pass(2, 1, 1'b1, 2, 9));
    add_group(schema, 32);
    add_group(schema, 64);
    run_until_done("full_blocks", 200000);
  endtask

  // streams without entries
  task automatic scenario_empty();
    reset_scenario();
    elements_min = 0;
    elements_max = 0;
    schema.delete();
    schema.push_back(make_pass(1, 1, 1'b1, 0, 0));
    schema[0].last = 1'b0;
    begin
      pass_c p;
      p               = make_pass(3, 1, 1'b1, 1, 1);
      p.array_step[0] = 1'b1;
      p.array_step[1] = 1'b1;
      p.last          = 1'b1;
      schema.push_back(p);
    end
    for (int g = 0; g < 4; g++) begin
      add_group(schema, $urandom_range(1, 9));
    end
    run_until_done("empty", 50000);
  endtask

  // eight leaves under three ancestor levels, with errors
  task automatic scenario_deep();
    reset_scenario();
    error_percent     = 15;
    row_error_percent = 10;
    elements_max      = 4;
    schema.delete();
    begin
      pass_c p;
      p               = make_pass(4, 8, 1'b0, -1, 0);
      p.array_step[1] = 1'b1;
      p.array_step[2] = 1'b1;
      schema.push_back(p);
    end
    for (int g = 0; g < 5; g++) begin
      add_group(schema, $urandom_range(1, 64));
    end
    run_until_done("deep", 400000);
  endtask

  // array leaf: two entries of one stream a cycle across block ends
  task automatic scenario_array_leaf();
    reset_scenario();
    elements_min = 0;
    elements_max = 40;
    timing_mode  = TIMING_BURST;
    ready_mode   = READY_ALWAYS;
    schema.delete();
    for (int width = 0; width < 4; width++) begin
      pass_c p;
      p               = make_pass(2, 1, 1'b1, width, width);
      p.array_step[0] = width[0];
      p.last          = width == 3;
      schema.push_back(p);
    end
    for (int g = 0; g < 4; g++) begin
      add_group(schema, $urandom_range(1, 64));
    end
    run_until_done("array_leaf", 400000);
  endtask

  // short groups on every first lane
  task automatic scenario_lanes();
    reset_scenario();
    schema.delete();
    schema.push_back(make_pass(2, 3, 1'b0, -1, 0));
    schema[0].last = 1'b0;
    schema.push_back(make_pass(1, 2, 1'b0, -1, 3));
    for (int g = 0; g < 24; g++) begin
      add_group(schema, $urandom_range(1, 7));
    end
    run_until_done("lanes", 200000);
  endtask

  // long col_tready back-pressure with random stalls
  task automatic scenario_backpressure();
    reset_scenario();
    ready_mode    = READY_LONG;
    ready_percent = 40;
    timing_mode   = TIMING_BURST;
    schema.delete();
    schema.push_back(make_pass(2, 6, 1'b0, -1, 0));
    schema[0].array_step[0] = 1'b1;
    schema[0].last = 1'b0;
    schema.push_back(make_pass(1, 1, 1'b1, 0, 6));
    elements_max = 12;
    long_ready_left = 2500;
    for (int g = 0; g < 12; g++) begin
      add_group(schema, $urandom_range(1, 64));
    end
    run_until_done("backpressure", 2000000);
  endtask

  // random schemas
  task automatic scenario_random(int index);
    reset_scenario();
    null_percent  = $urandom_range(0, 40);
    error_percent = $urandom_range(0, 20);
    ready_percent = $urandom_range(20, 100);
    ready_mode    = $urandom_range(0, 2);
    timing_mode   = roll(50) ? TIMING_BURST : TIMING_RANDOM;
    elements_max  = $urandom_range(0, 10);
    random_schema(schema);
    for (int g = 0; g < 8; g++) begin
      add_group(schema, $urandom_range(1, 64));
    end
    run_until_done($sformatf("random_%0d", index), 2000000);
  endtask

  // A read asked for in the cycle after a write to the same word must see
  // the new word, for a value line and for a validity word.
  task automatic scenario_buffer_hazard();
    int start_errors;
    start_errors = bench_errors;
    for (int trial = 0; trial < 16; trial++) begin
      bit        validity;
      bit [6:0]  block;
      bit [3:0]  word;
      bit [63:0] data;
      int        waited;
      validity = trial[0];
      block    = validity ? 7'($urandom_range(0, 15)) : 7'($urandom_range(0, 127));
      word     = 4'($urandom_range(0, 15));
      data     = {$urandom, $urandom};
      // driven and sampled at the falling edge, clear of the registers' updates
      @(negedge clk);
      if (validity) begin
        alone_validity_write    = 2'b01;
        alone_validity_block[0] = block[3:0];
        alone_validity_word[0]  = word;
        alone_validity_data[0]  = data;
      end else begin
        alone_value_write    = 2'b10;
        alone_value_block[1] = block;
        alone_value_word[1]  = word;
        alone_value_data[1]  = data;
      end
      @(negedge clk);
      alone_value_write    = '0;
      alone_validity_write = '0;
      alone_read_request   = 1'b1;
      alone_read_block     = validity ? {4'b1000, block[3:0]} : {1'b0, block};
      alone_read_word      = validity ? word : {word[3:2], 2'b00};
      waited = 0;
      while (!alone_read_grant && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
      alone_read_request = 1'b0;
      if (validity ? alone_validity_read != data : alone_value_read[word[1:0]] != data) begin
        bench_error($sformatf("buffer hazard: %s block %0d word %0d read before its write",
                              validity ? "validity" : "value", block, word));
      end
    end
    // Line reads asked for in every cycle must not starve the writes of
    // their set: two words a cycle into bank 0 while the hold allows.
    begin
      bit [63:0] written [12];
      int        accepted;
      int        cycles;
      @(negedge clk);
      alone_read_request = 1'b1;
      alone_read_block   = 8'd63;
      alone_read_word    = 4'd0;
      accepted = 0;
      cycles   = 0;
      while (accepted < 12 && cycles < 60) begin
        alone_value_write = '0;
        if (!alone_hold) begin
          for (int port = 0; port < 2; port++) begin
            written[accepted]       = {$urandom, $urandom};
            alone_value_write[port] = 1'b1;
            alone_value_block[port] = 7'(accepted);
            alone_value_word[port]  = 4'd4;
            alone_value_data[port]  = written[accepted];
            accepted++;
          end
        end
        @(negedge clk);
        cycles++;
      end
      alone_value_write  = '0;
      alone_read_request = 1'b0;
      if (accepted < 12) begin
        bench_error($sformatf("buffer hazard: %0d of 12 writes taken in 60 cycles of reads",
                              accepted));
      end
      repeat (8) @(negedge clk);
      for (int index = 0; index < accepted; index++) begin
        alone_read_request = 1'b1;
        alone_read_block   = 8'(index);
        alone_read_word    = 4'd4;
        while (!alone_read_grant) begin
          @(negedge clk);
        end
        @(negedge clk);
        alone_read_request = 1'b0;
        if (alone_value_read[0] != written[index]) begin
          bench_error($sformatf("buffer hazard: word of block %0d lost under reads", index));
        end
      end
    end
    if (bench_errors == start_errors) begin
      passed++;
      $display("PASS buffer_hazard: 16 reads right after their writes, 12 writes under reads");
    end else begin
      failed++;
      $display("FAIL buffer_hazard: %0d errors", bench_errors - start_errors);
    end
  endtask

  initial begin
    int randoms;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (!$value$plusargs("randoms=%d", randoms)) begin
      randoms = 6;
    end
    void'($urandom(seed));
    $display("r2c_col_tb: seed %0d", seed);

    cycle           = 0;
    bench_errors    = 0;
    rate_check      = 1'b0;
    peak_check      = 1'b0;
    passed          = 0;
    failed          = 0;
    rows_from_reset = 0;
    pass_delay      = 0;
    group_delay     = 0;
    packet_open     = 1'b0;
    held            = 1'b0;
    item_count      = '0;
    item_head       = '0;
    pass_valid      = 1'b0;
    pass            = '0;
    group_valid     = 1'b0;
    group_rows      = '0;
    group_first_lane = '0;
    col_tready      = 1'b0;
    alone_value_write    = '0;
    alone_value_block    = '0;
    alone_value_word     = '0;
    alone_value_data     = '0;
    alone_validity_write = '0;
    alone_validity_block = '0;
    alone_validity_word  = '0;
    alone_validity_data  = '0;
    alone_read_request   = 1'b0;
    alone_read_block     = '0;
    alone_read_word      = '0;
    foreach (wait_left[w]) begin
      wait_left[w] = 0;
    end
    reset_scenario();

    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    if (selected("hazard"))       scenario_buffer_hazard();
    if (selected("reference"))    scenario_reference();
    if (selected("peak"))         scenario_peak();
    if (selected("widths"))       scenario_widths();
    if (selected("full_blocks"))  scenario_full_blocks();
    if (selected("empty"))        scenario_empty();
    if (selected("deep"))         scenario_deep();
    if (selected("array_leaf"))   scenario_array_leaf();
    if (selected("lanes"))        scenario_lanes();
    if (selected("backpressure")) scenario_backpressure();
    for (int index = 0; index < randoms; index++) begin
      if (selected("random")) scenario_random(index);
    end

    $display("r2c_col_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "r2c_col_tb failed");
    end
    $finish;
  end

endmodule
