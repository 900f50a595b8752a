// ============================================================================
// r2c_walker.sv : one dereference context with its stack
// ============================================================================

module r2c_walker
  import r2c_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // jobs and passes
  input  logic             job_valid,
  input  logic             job_side,
  input  logic [4:0]       job_rows,
  output logic             job_take,
  output logic             job_done,
  input  logic             pass_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The first column of a pass is used by the column builder only.
  input  pass_t            pass,
  // verilator lint_on UNUSEDSIGNAL
  output logic             pass_take,

  // row buffer read port
  output logic             read,
  output logic             read_side,
  output logic [7:0]       read_addr,
  input  logic [63:0]      read_data,

  // item output
  output logic [1:0]       item_count,
  output item_t [1:0]      item_head,
  input  logic [1:0]       item_pop,

  // status
  output logic             idle,
  output logic             count_read,
  output logic             count_error
);

  // ==========================================================================
  // Actions
  // ==========================================================================
  // The _W1 actions wait for the bank data and register it (a header goes to
  // registers of its own, so ACT_HEADER_W1 only waits), the _W3 actions
  // register the 32-bit checks, ACT_PREPARE registers the tests of the next
  // field or element, and every other action decides the next step.
  typedef enum logic [3:0] {
    ACT_NO_JOB,
    ACT_NO_PASS,
    ACT_NEXT_ROW,
    ACT_HEADER_W1,
    ACT_HEADER,
    ACT_PREPARE,
    ACT_SELECT,
    ACT_BITMAP_W1,
    ACT_BITMAP,
    ACT_SLOT_W1,
    ACT_LEAF,
    ACT_OBJECT_W3,
    ACT_OBJECT,
    ACT_COUNT_W1,
    ACT_COUNT_W3,
    ACT_COUNT
  } action_t;

  localparam logic [4:0] FIFO_DEPTH = 5'd16;

  // ==========================================================================
  // Registers
  // ==========================================================================
  // control, free-running clock
  action_t          action_q;
  logic [1:0]       level_q;
  logic [2:0]       leaf_q;
  logic [4:0]       rows_left_q;
  logic             job_active_q;
  logic             pass_seen_q;
  logic             job_side_q;
  logic [4:0]       job_rows_q;
  logic [1:0]       stage_count_q;
  logic [3:0]       fifo_write_q;
  logic [3:0]       fifo_read_q;
  logic [4:0]       fifo_count_q;
  logic [4:0]       occupancy_q;
  logic             count_read_q;
  logic             count_error_q;
  logic             header_wait_q;
  logic             header_valid_q;
  logic             header_loaded_q;
  logic             bank_released_q;

  // pass and row, gated clock
  logic [1:0]       pass_last_level;
  logic [3:0]       pass_leaves;
  logic [2:0][5:0]  pass_step;
  logic [7:0][5:0]  pass_leaf_step;
  logic [7:0][1:0]  pass_leaf_width;
  logic             pass_last;
  logic [7:0][5:0]  leaf_steps_q;
  logic [7:0][1:0]  leaf_widths_q;
  logic [3:0]       leaves_left_q;
  logic [7:0]       row_addr_q;
  logic [15:0]      row_length_q;

  // stack, gated clock
  logic [MAX_DEPTH-1:0][7:0]  level_base;
  logic [MAX_DEPTH-1:0][15:0] level_last;
  logic [MAX_DEPTH-1:0]       level_empty;
  logic [MAX_DEPTH-1:0][7:0]  level_slots;
  logic [MAX_DEPTH-1:0][15:0] level_element;
  logic [MAX_DEPTH-1:0]       level_present;
  logic [MAX_DEPTH-1:0]       level_error;
  logic [MAX_DEPTH-1:0]       held_valid;
  logic [MAX_DEPTH-1:0][9:0]  held_index;
  logic [MAX_DEPTH-1:0][63:0] held_word;

  // next row header, gated clock
  logic [7:0]       header_base_q;
  logic             header_discard_q;
  logic [15:0]      header_length_q;
  logic [15:0]      header_count_q;
  logic             header_ok_q;
  logic [7:0]       header_slots_q;

  // W1 and W3 results, gated clock
  logic [63:0]      word_q;
  logic             null_q;
  logic             next_end_q;
  logic             next_go_q;
  logic [7:0]       next_slot_q;
  logic             select_in_range_q;
  logic             select_hit_q;
  logic             select_null_q;
  logic             select_array_q;
  logic             select_leaf_q;
  logic [7:0]       select_bitmap_q;
  logic [7:0]       select_slot_q;
  logic             check_fail_q;
  logic [7:0]       child_base_q;
  logic [15:0]      child_length_q;
  logic [7:0]       child_slots_q;

  item_t [1:0]      stage_item_q;
  item_t            fifo_q [16];

  // ==========================================================================
  // Pass decode
  // ==========================================================================
  // Decoded from the pass input and registered with it at the take.
  logic [1:0]       take_last_level;
  logic             take_leaf_array;
  logic [2:0]       take_upper_array;
  logic [3:0]       take_list_level;
  logic [5:0]       take_root_step;
  logic [1:0]       last_level;
  logic             leaf_array;
  logic [2:0]       upper_array;
  logic [3:0]       list_level;
  logic [5:0]       root_step;

  always_comb begin
    take_last_level = pass.depth[1:0] - 2'd1;
    take_leaf_array = pass.leaf_step[0] == STEP_ARRAY;
    take_root_step = (take_last_level == 2'd0) ? pass.leaf_step[0] : pass.step[0];
    take_list_level[3] = 1'b0;
    for (int k = 0; k < 3; k++) begin
      take_upper_array[k] = (2'(k) < take_last_level) && (pass.step[k] == STEP_ARRAY);
      if (2'(k + 1) == take_last_level) take_list_level[k] = take_leaf_array;
      else take_list_level[k] = (2'(k + 1) < take_last_level) && (pass.step[(k + 1) % 3] == STEP_ARRAY);
    end
  end

  assign last_level = pass_last_level;

  // ==========================================================================
  // Current level
  // ==========================================================================
  logic             at_leaf;
  logic [5:0]       step_here;
  logic             array_here;
  logic [15:0]      index_here;
  logic             in_range;
  logic             held_hit;
  logic             held_null;
  logic [7:0]       bitmap_addr;
  logic [7:0]       slot_addr;

  // Element and field tests are made for every level and then selected, to
  // keep the level select off the 16-bit compares.
  logic [MAX_DEPTH-1:0] element_in_range;
  logic [MAX_DEPTH-1:0] element_hit;
  logic [MAX_DEPTH-1:0] count_wide;

  always_comb begin
    for (int level = 0; level < MAX_DEPTH; level++) begin
      element_in_range[level] = level_element[level] <= level_last[level];
      element_hit[level] = held_index[level] == level_element[level][15:6];
      count_wide[level] = level_last[level][15:6] != 10'd0;
    end

    at_leaf = level_q == last_level;
    if (at_leaf) step_here = leaf_steps_q[0];
    else if (level_q == 2'd0) step_here = pass_step[0];
    else if (level_q == 2'd1) step_here = pass_step[1];
    else step_here = pass_step[2];
    array_here = step_here == STEP_ARRAY;
    index_here = array_here ? level_element[level_q] : {10'd0, step_here};

    if (array_here) begin
      in_range = element_in_range[level_q];
      held_hit = held_valid[level_q] && element_hit[level_q];
    end else begin
      in_range = count_wide[level_q] || (step_here <= level_last[level_q][5:0]);
      held_hit = held_valid[level_q] && (held_index[level_q] == 10'd0);
    end
    in_range = in_range && level_present[level_q] && !level_empty[level_q];
    held_null = held_word[level_q][index_here[5:0]];
    bitmap_addr = level_base[level_q] + 8'd1 + index_here[13:6];
    slot_addr = level_slots[level_q] + index_here[7:0];
  end

  // ==========================================================================
  // W1 extract
  // ==========================================================================
  // header
  logic             header_discard;
  logic [15:0]      header_length;
  logic [15:0]      header_count;
  logic [10:0]      header_bitmaps;
  logic [16:0]      header_need;

  always_comb begin
    header_discard = read_data[63];
    header_length = read_data[15:0];
    header_count = read_data[47:32];
    header_bitmaps = {1'b0, header_count[15:6]} + {10'd0, header_count[5:0] != 6'd0};
    header_need = {1'b0, header_count} + {6'd0, header_bitmaps} + 17'd1;
  end

  // first read of the held row
  logic             header_first;

  assign header_first = header_ok_q
                     && ((root_step == STEP_ARRAY) ? (header_count_q != 16'd0) : ({10'd0, root_step} < header_count_q));

  // Next leaf from the held bitmap word. The current element is in range, so
  // the next one is too unless this is the last, and it shares the held word
  // unless it starts a new one.
  logic [15:0]      element_here;
  logic [5:0]       next_bit;
  logic             next_end;
  logic             next_go;
  logic [7:0]       next_slot;

  always_comb begin
    element_here = level_element[level_q];
    if (leaf_array) begin
      next_bit = element_here[5:0] + 6'd1;
      next_end = element_here == level_last[level_q];
      next_go = (element_here[5:0] != 6'd63) && !held_word[level_q][next_bit];
      next_slot = level_slots[level_q] + element_here[7:0] + 8'd1;
    end else begin
      next_bit = leaf_steps_q[1];
      next_end = leaves_left_q == 4'd1;
      next_go = ({10'd0, leaf_steps_q[1]} <= level_last[level_q])
             && held_valid[level_q]
             && (held_index[level_q] == 10'd0)
             && !held_word[level_q][next_bit];
      next_slot = level_slots[level_q] + {2'd0, leaf_steps_q[1]};
    end
  end

  // ==========================================================================
  // W3 checks
  // ==========================================================================
  // Both checks compare in words. An offset or length of 2^16 words or more
  // always reaches past the row, whose length L is below 2^16, so only the
  // low 16 bits are added.
  logic [31:0]      slot_offset;
  logic [31:0]      slot_length;
  logic [16:0]      slot_end;
  logic             slot_fail;

  always_comb begin
    slot_offset = word_q[31:0];
    slot_length = word_q[63:32];
    slot_end = {1'b0, slot_offset[18:3]} + {1'b0, slot_length[18:3]};
    slot_fail = (slot_offset[2:0] != 3'd0)
             || (slot_length[2:0] != 3'd0)
             || (slot_offset[31:3] == 29'd0)
             || (slot_length[31:3] == 29'd0)
             || (slot_offset[31:19] != 13'd0)
             || (slot_length[31:19] != 13'd0)
             || (slot_end > {1'b0, row_length_q});
  end

  // object count word, against the length S / 8 in words
  logic [31:0]      object_count;
  logic [10:0]      object_bitmaps;
  logic [17:0]      object_words;
  logic             count_fail;

  always_comb begin
    object_count = word_q[31:0];
    object_bitmaps = {1'b0, object_count[15:6]} + {10'd0, object_count[5:0] != 6'd0};
    object_words = {2'd0, object_count[15:0]} + {7'd0, object_bitmaps} + 18'd1;
    count_fail = (object_count[31:16] != 16'd0) || (object_words > {2'd0, child_length_q});
  end

  // ==========================================================================
  // Decide
  // ==========================================================================
  logic             fifo_room;
  logic             gate_enable;
  logic             gated_clk;

  action_t          action_next;
  logic [1:0]       level_next;
  logic [2:0]       leaf_next;
  logic [4:0]       rows_left_next;
  logic             job_active_next;
  logic             bank_released_next;
  logic             error_pulse;

  logic             loop_read;
  logic             header_read;
  logic [7:0]       header_read_addr;
  logic             bank_free;
  logic             row_header;
  logic             root_load;
  logic             descend;
  logic             child_present;
  logic             element_step;
  logic [1:0]       element_level;
  logic             leaf_advance;

  logic             start_row;
  logic             seek_job;
  logic             seek_pass;
  logic             row_finish;
  logic [4:0]       pass_rows;

  logic             emit_value;
  logic             value_present;
  logic             emit_node;
  logic             node_present;
  logic             node_failed;
  logic [1:0]       push_count;
  item_t [1:0]      push_item;

  logic [2:0]       array_above;
  logic             leaf_null;
  logic             node_null;
  logic             node_done;

  // items in the stage and the FIFO together
  assign fifo_room = occupancy_q <= FIFO_DEPTH - 5'd2;

  always_comb begin
    action_next = action_q;
    level_next = level_q;
    leaf_next = leaf_q;
    rows_left_next = rows_left_q;
    job_active_next = job_active_q;
    bank_released_next = bank_released_q;
    error_pulse = 1'b0;

    loop_read = 1'b0;
    read = 1'b0;
    read_side = job_side_q;
    read_addr = row_addr_q;
    job_take = 1'b0;
    job_done = 1'b0;
    pass_take = 1'b0;

    header_read = 1'b0;
    header_read_addr = row_addr_q;
    bank_free = 1'b0;
    row_header = 1'b0;
    root_load = 1'b0;
    descend = 1'b0;
    child_present = 1'b0;
    element_step = 1'b0;
    element_level = level_q;
    leaf_advance = 1'b0;

    start_row = 1'b0;
    seek_job = 1'b0;
    seek_pass = 1'b0;
    row_finish = 1'b0;
    pass_rows = job_rows_q;

    emit_value = 1'b0;
    value_present = 1'b0;
    emit_node = 1'b0;
    node_present = 1'b0;
    node_failed = 1'b0;

    leaf_null = 1'b0;
    node_null = 1'b0;
    node_done = 1'b0;
    array_above = upper_array & ((3'd1 << level_q) - 3'd1);

    // step actions
    unique case (action_q)
      ACT_NO_JOB: begin
        seek_job = 1'b1;
      end

      ACT_NO_PASS: begin
        seek_pass = 1'b1;
      end

      ACT_NEXT_ROW: begin
        start_row = 1'b1;
      end

      ACT_HEADER_W1: begin
        action_next = ACT_HEADER;
      end

      ACT_HEADER: begin
        row_header = 1'b1;
      end

      ACT_PREPARE: begin
        action_next = ACT_SELECT;
      end

      ACT_SELECT: begin
        if (fifo_room) begin
          if (!select_in_range_q) begin
            if (select_array_q) begin
              node_done = 1'b1;
            end else begin
              leaf_null = select_leaf_q;
              node_null = !select_leaf_q;
            end
          end else if (select_hit_q) begin
            if (select_null_q) begin
              leaf_null = select_leaf_q;
              node_null = !select_leaf_q;
            end else begin
              loop_read = 1'b1;
              read_addr = select_slot_q;
              action_next = ACT_SLOT_W1;
            end
          end else begin
            loop_read = 1'b1;
            read_addr = select_bitmap_q;
            action_next = ACT_BITMAP_W1;
          end
        end
      end

      ACT_BITMAP_W1: begin
        action_next = ACT_BITMAP;
      end

      ACT_BITMAP: begin
        if (fifo_room) begin
          if (null_q) begin
            leaf_null = at_leaf;
            node_null = !at_leaf;
          end else begin
            loop_read = 1'b1;
            read_addr = select_slot_q;
            action_next = ACT_SLOT_W1;
          end
        end
      end

      ACT_SLOT_W1: begin
        action_next = at_leaf ? ACT_LEAF : ACT_OBJECT_W3;
      end

      ACT_LEAF: begin
        if (fifo_room) begin
          emit_value = 1'b1;
          value_present = 1'b1;
          if (next_end_q) begin
            node_done = 1'b1;
          end else begin
            if (leaf_array) begin
              element_step = 1'b1;
            end else begin
              leaf_advance = 1'b1;
            end
            if (next_go_q) begin
              loop_read = 1'b1;
              read_addr = next_slot_q;
              action_next = ACT_SLOT_W1;
            end else begin
              action_next = ACT_PREPARE;
            end
          end
        end
      end

      ACT_OBJECT_W3: begin
        action_next = ACT_OBJECT;
      end

      ACT_OBJECT: begin
        if (fifo_room) begin
          if (check_fail_q) begin
            error_pulse = 1'b1;
            emit_node = 1'b1;
            node_failed = 1'b1;
          end else begin
            loop_read = 1'b1;
            read_addr = child_base_q;
            action_next = ACT_COUNT_W1;
          end
        end
      end

      ACT_COUNT_W1: begin
        action_next = ACT_COUNT_W3;
      end

      ACT_COUNT_W3: begin
        action_next = ACT_COUNT;
      end

      ACT_COUNT: begin
        if (fifo_room) begin
          emit_node = 1'b1;
          if (check_fail_q) begin
            error_pulse = 1'b1;
            node_failed = 1'b1;
          end else begin
            node_present = 1'b1;
          end
        end
      end

      default: begin
        action_next = ACT_NO_JOB;
      end
    endcase

    // null results
    if (leaf_null) begin
      emit_value = 1'b1;
      if (leaf_array) begin
        element_step = 1'b1;
        action_next = ACT_PREPARE;
      end else if (leaves_left_q == 4'd1) begin
        node_done = 1'b1;
      end else begin
        leaf_advance = 1'b1;
        action_next = ACT_PREPARE;
      end
    end
    if (node_null) begin
      emit_node = 1'b1;
    end

    // descend below a node
    if (emit_node) begin
      descend = 1'b1;
      child_present = node_present;
      level_next = level_q + 2'd1;
      leaf_next = 3'd0;
      action_next = ACT_PREPARE;
    end

    // return to the deepest array level above, or end the row
    if (node_done) begin
      if (array_above[2]) begin
        element_level = 2'd2;
      end else if (array_above[1]) begin
        element_level = 2'd1;
      end else begin
        element_level = 2'd0;
      end
      if (array_above != 3'd0) begin
        element_step = 1'b1;
        level_next = element_level;
        action_next = ACT_PREPARE;
      end else begin
        row_finish = 1'b1;
      end
    end

    // Only the leaf step starts the next row at once, which is enough for an
    // unbroken read stream on rows without nulls. Every other row end takes a
    // cycle in ACT_NEXT_ROW, to keep the null and list checks off this path.
    if (leaf_advance) begin
      leaf_next = leaf_q + 3'd1;
    end
    if (row_finish) begin
      if (action_q == ACT_LEAF) start_row = 1'b1;
      else action_next = ACT_NEXT_ROW;
    end
    if (start_row) begin
      bank_released_next = 1'b0;
      if (rows_left_q != 5'd0) begin
        row_header = 1'b1;
        rows_left_next = rows_left_q - 5'd1;
      end else if (bank_released_q) begin
        // job taken at the release, if any
        seek_job = !job_active_q;
        seek_pass = job_active_q;
      end else if (pass_last) begin
        job_done = 1'b1;
        job_active_next = 1'b0;
        seek_job = 1'b1;
      end else begin
        seek_pass = 1'b1;
      end
    end

    // root object from the held header
    if (row_header) begin
      root_load = 1'b1;
      error_pulse = !header_discard_q && !header_ok_q;
      level_next = 2'd0;
      leaf_next = 3'd0;
      if (header_first) begin
        loop_read = 1'b1;
        read_addr = header_base_q + 8'd1;
        action_next = ACT_BITMAP_W1;
      end else begin
        action_next = ACT_PREPARE;
      end
    end

    // Release the bank in the W1 cycle of the last leaf of the last row of
    // the job, when no array level above can read again, and take the next
    // job at once. Any other job releases its bank where its last row ends.
    bank_free = (action_q == ACT_SLOT_W1) && at_leaf && next_end && (array_above == 3'd0)
             && (rows_left_q == 5'd0) && pass_last && job_active_q && !bank_released_q;
    if (bank_free) begin
      job_done = 1'b1;
      job_active_next = 1'b0;
      bank_released_next = 1'b1;
    end

    if ((seek_job || bank_free) && job_valid) begin
      job_take = 1'b1;
      job_active_next = 1'b1;
    end
    if (seek_job) begin
      if (job_valid) begin
        seek_pass = 1'b1;
      end else begin
        action_next = ACT_NO_JOB;
      end
    end
    if (seek_pass) begin
      if (job_take) begin
        pass_rows = job_rows;
      end
      if (pass_valid && !pass_seen_q) begin
        pass_take = 1'b1;
        if (pass_rows == 5'd0) begin
          rows_left_next = 5'd0;
          action_next = ACT_NEXT_ROW;
        end else begin
          rows_left_next = pass_rows - 5'd1;
          action_next = (header_valid_q || header_wait_q) ? ACT_HEADER : ACT_HEADER_W1;
        end
      end else begin
        action_next = ACT_NO_PASS;
      end
    end

    // Header reads take the cycles that the loop leaves free: the cycle after
    // a row start reads the next row or the first row for the next pass, and
    // a job take reads the first row of its bank.
    if (header_loaded_q && ((rows_left_q != 5'd0) || !pass_last)) begin
      header_read = 1'b1;
      header_read_addr = (rows_left_q != 5'd0) ? row_addr_q : 8'd0;
    end
    if (job_take && (job_rows != 5'd0)) begin
      header_read = 1'b1;
      header_read_addr = 8'd0;
    end

    // read port
    read = loop_read || header_read;
    if (header_read) begin
      read_addr = header_read_addr;
    end
    if (job_take) begin
      read_side = job_side;
    end
  end

  // ==========================================================================
  // Items
  // ==========================================================================
  logic [63:0]      value_mask;
  logic             node_error;

  always_comb begin
    unique case (leaf_widths_q[0])
      2'd0:    value_mask = 64'hFFFF_FFFF_FFFF_FFFF;
      2'd1:    value_mask = 64'h0000_0000_FFFF_FFFF;
      2'd2:    value_mask = 64'h0000_0000_0000_FFFF;
      default: value_mask = 64'h0000_0000_0000_00FF;
    endcase
    node_error = node_failed || level_error[level_q];

    push_count = 2'd0;
    push_item[0] = '0;
    push_item[1] = '0;

    if (emit_value) begin
      push_item[0].kind = ITEM_VALUE;
      push_item[0].index = leaf_q;
      push_item[0].present = value_present;
      push_item[0].error = !value_present && level_error[level_q];
      push_item[0].data = value_present ? (word_q & value_mask) : 64'd0;
      push_count = 2'd1;
    end

    if (emit_node) begin
      push_item[0].kind = ITEM_VALID;
      push_item[0].index = {1'b0, level_q};
      push_item[0].present = node_present;
      push_item[0].error = node_error;
      push_count = 2'd1;
      if (list_level[level_q]) begin
        push_item[1].kind = ITEM_COUNT;
        push_item[1].index = {1'b0, level_q};
        push_item[1].present = node_present;
        push_item[1].error = node_error;
        push_item[1].data = node_present ? {32'd0, word_q[31:0]} : 64'd0;
        push_count = 2'd2;
      end
    end

    if (row_finish) begin
      push_item[push_count[0]].kind = ITEM_ROW_END;
      push_count = push_count + 2'd1;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // A released bank still leaves the rest of its last row to walk, and the
  // stage drains one cycle after the last push of a job.
  assign gate_enable = job_active_q || bank_released_q || job_valid || (stage_count_q != 2'd0);

  r2c_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_q <= ACT_NO_JOB;
      level_q <= 2'd0;
      leaf_q <= 3'd0;
      rows_left_q <= 5'd0;
      job_active_q <= 1'b0;
      pass_seen_q <= 1'b0;
      job_side_q <= 1'b0;
      job_rows_q <= 5'd0;
      stage_count_q <= 2'd0;
      fifo_write_q <= 4'd0;
      fifo_read_q <= 4'd0;
      fifo_count_q <= 5'd0;
      occupancy_q <= 5'd0;
      count_read_q <= 1'b0;
      count_error_q <= 1'b0;
      header_wait_q <= 1'b0;
      header_valid_q <= 1'b0;
      header_loaded_q <= 1'b0;
      bank_released_q <= 1'b0;
    end else begin
      action_q <= action_next;
      level_q <= level_next;
      leaf_q <= leaf_next;
      rows_left_q <= rows_left_next;
      job_active_q <= job_active_next;
      // One pass stays offered until every taker has it, and pass_valid drops
      // for a cycle before the next one, so a pass is taken once per offer.
      pass_seen_q <= (pass_seen_q || pass_take) && pass_valid;
      if (job_take) begin
        job_side_q <= job_side;
        job_rows_q <= job_rows;
      end
      stage_count_q <= push_count;
      fifo_write_q <= fifo_write_q + {2'd0, stage_count_q};
      fifo_read_q <= fifo_read_q + {2'd0, item_pop};
      fifo_count_q <= fifo_count_q + {3'd0, stage_count_q} - {3'd0, item_pop};
      occupancy_q <= occupancy_q + {3'd0, push_count} - {3'd0, item_pop};
      count_read_q <= read;
      count_error_q <= error_pulse;
      header_wait_q <= header_read;
      header_valid_q <= header_wait_q || (header_valid_q && !root_load);
      header_loaded_q <= root_load;
      bank_released_q <= bank_released_next;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    // W1 capture
    unique case (action_q)
      ACT_PREPARE: begin
        select_in_range_q <= in_range;
        select_hit_q <= held_hit;
        select_null_q <= held_null;
        select_array_q <= array_here;
        select_leaf_q <= at_leaf;
        select_bitmap_q <= bitmap_addr;
        select_slot_q <= slot_addr;
      end
      ACT_BITMAP_W1: begin
        select_slot_q <= slot_addr;
        word_q <= read_data;
        held_word[level_q] <= read_data;
        held_index[level_q] <= index_here[15:6];
        held_valid[level_q] <= 1'b1;
        null_q <= read_data[index_here[5:0]];
      end
      ACT_SLOT_W1: begin
        word_q <= read_data;
        next_end_q <= next_end;
        next_go_q <= !next_end && next_go;
        next_slot_q <= next_slot;
      end
      ACT_COUNT_W1: begin
        word_q <= read_data;
      end
      ACT_OBJECT_W3: begin
        check_fail_q <= slot_fail;
        child_base_q <= level_base[0] + slot_offset[10:3];
        child_length_q <= slot_length[18:3];
      end
      ACT_COUNT_W3: begin
        check_fail_q <= count_fail;
        child_slots_q <= child_base_q + 8'd1 + object_bitmaps[7:0];
      end
      default: begin
      end
    endcase

    // pass and row start
    if (pass_take) begin
      pass_last_level <= take_last_level;
      leaf_array <= take_leaf_array;
      upper_array <= take_upper_array;
      list_level <= take_list_level;
      root_step <= take_root_step;
      pass_leaves <= pass.leaves;
      pass_step <= pass.step;
      pass_leaf_step <= pass.leaf_step;
      pass_leaf_width <= pass.leaf_width;
      pass_last <= pass.last;
    end

    // Every header read lands here, away from the W1 registers of the loop,
    // because most are issued while the loop waits for its own data.
    if (header_read) begin
      header_base_q <= header_read_addr;
    end
    if (header_wait_q) begin
      header_discard_q <= header_discard;
      header_length_q <= header_length;
      header_count_q <= header_count;
      header_ok_q <= !header_discard && (header_need <= {1'b0, header_length});
      header_slots_q <= header_base_q + 8'd1 + header_bitmaps[7:0];
    end

    // The leaf list is reloaded while the walk is above the leaf level or
    // starts a row, so that the reload does not wait for the decision.
    if ((level_q != last_level) || root_load) begin
      leaf_steps_q <= pass_leaf_step;
      leaf_widths_q <= pass_leaf_width;
      leaves_left_q <= pass_leaves;
    end else if (leaf_advance) begin
      leaf_steps_q <= {6'd0, leaf_steps_q[7:1]};
      leaf_widths_q <= {2'd0, leaf_widths_q[7:1]};
      leaves_left_q <= leaves_left_q - 4'd1;
    end

    // root object from the header
    if (root_load) begin
      row_length_q <= header_discard_q ? 16'd1 : header_length_q;
      row_addr_q <= header_base_q + (header_discard_q ? 8'd1 : header_length_q[7:0]);
      level_base[0] <= header_base_q;
      level_last[0] <= header_count_q - 16'd1;
      level_empty[0] <= header_count_q == 16'd0;
      level_slots[0] <= header_slots_q;
      level_present[0] <= header_ok_q;
      level_error[0] <= !header_ok_q;
      level_element[0] <= 16'd0;
      held_valid[0] <= 1'b0;
    end

    // child object below a node
    if (descend) begin
      level_present[level_q + 2'd1] <= child_present;
      level_error[level_q + 2'd1] <= 1'b0;
      level_element[level_q + 2'd1] <= 16'd0;
      held_valid[level_q + 2'd1] <= 1'b0;
      if (child_present) begin
        level_base[level_q + 2'd1] <= child_base_q;
        level_last[level_q + 2'd1] <= word_q[15:0] - 16'd1;
        level_empty[level_q + 2'd1] <= word_q[15:0] == 16'd0;
        level_slots[level_q + 2'd1] <= child_slots_q;
      end
    end

    // next array element
    for (int level = 0; level < MAX_DEPTH; level++) begin
      if (element_step && (element_level == 2'(level))) begin
        level_element[level] <= level_element[level] + 16'd1;
      end
    end

    // output FIFO, one cycle behind the decision
    if (push_count != 2'd0) begin
      stage_item_q <= push_item;
    end
    if (stage_count_q != 2'd0) begin
      fifo_q[fifo_write_q] <= stage_item_q[0];
    end
    if (stage_count_q == 2'd2) begin
      fifo_q[fifo_write_q + 4'd1] <= stage_item_q[1];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign item_count = (fifo_count_q >= 5'd2) ? 2'd2 : fifo_count_q[1:0];
  assign item_head[0] = fifo_q[fifo_read_q];
  assign item_head[1] = fifo_q[fifo_read_q + 4'd1];
  assign idle = (action_q == ACT_NO_JOB) && (stage_count_q == 2'd0) && (fifo_count_q == 5'd0);
  assign count_read = count_read_q;
  assign count_error = count_error_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (item_pop <= item_count);
      assert ({3'd0, stage_count_q} + fifo_count_q <= FIFO_DEPTH);
      assert ({3'd0, stage_count_q} + fifo_count_q == occupancy_q);
      assert ((push_count == 2'd0) || gate_enable);
      assert (!loop_read || (action_next inside {ACT_BITMAP_W1, ACT_SLOT_W1, ACT_COUNT_W1}));
      assert (!loop_read || !header_read);
      assert (!header_read || (!header_wait_q && !header_valid_q));
      assert (!root_load || (header_valid_q && !header_wait_q));
      assert ((action_q != ACT_HEADER_W1) || header_wait_q);
      assert (!job_take || !job_active_q || job_done);
      assert (!pass_take || ((pass.leaves != 4'd0) && (pass.leaves <= 4'(MAX_LEAVES)) && (pass.depth != 3'd0)));
      assert (INDEX < NUM_LANES);
    end
  end

endmodule
