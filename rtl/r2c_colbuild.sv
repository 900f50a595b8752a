// ============================================================================
// r2c_colbuild.sv : merges walker items in row order and packs streams
// ============================================================================

module r2c_colbuild
  import r2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // walker FIFOs
  input  logic [3:0][1:0]      item_count,
  input  item_t [3:0][1:0]     item_head,
  output logic [3:0][1:0]      item_pop,

  // passes and group records
  input  logic                 pass_valid,
  input  pass_t                pass,
  output logic                 pass_take_build,
  input  logic                 group_valid,
  input  logic [6:0]           group_rows,
  input  logic [1:0]           group_first_lane,
  output logic                 group_take,

  // free blocks, one per side
  input  logic [1:0]           value_ready,
  input  logic [1:0][6:0]      value_ready_block,
  output logic [1:0]           value_take,
  input  logic [1:0]           validity_ready,
  input  logic [1:0][3:0]      validity_ready_block,
  output logic [1:0]           validity_take,

  // word writes, one per slot and pool
  output logic [1:0]           value_write,
  output logic [1:0][6:0]      value_write_block,
  output logic [1:0][3:0]      value_write_word,
  output logic [1:0][63:0]     value_write_data,
  output logic [1:0]           validity_write,
  output logic [1:0][3:0]      validity_write_block,
  output logic [1:0][3:0]      validity_write_word,
  output logic [1:0][63:0]     validity_write_data,

  // closed blocks, lanes 0 and 1 value and offset, 2 and 3 validity
  output logic [3:0]           close_push,
  output logic [3:0][7:0]      close_block,
  output logic [3:0][4:0]      close_count,
  output logic [3:0][5:0]      close_tid,
  output logic [3:0][5:0]      close_user,
  input  logic                 buffer_hold,

  output logic                 idle
);

  // ==========================================================================
  // Streams
  // ==========================================================================
  // Value and offset streams 0..7 are the leaves, 8..10 the offsets of
  // levels 0..2. Validity streams 0..7 are the leaves, 8..10 levels 0..2.
  localparam int STREAMS   = MAX_LEAVES + MAX_DEPTH - 1;
  localparam int STEPS     = 6;
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int FULL      = 16;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_CLOSE,
    PHASE_NEXT
  } phase_t;

  typedef struct packed {
    logic        open;
    logic [6:0]  block;
    logic [4:0]  words;
    logic [2:0]  fill;
    logic [63:0] partial;
    logic        error;
  } value_state_t;

  typedef struct packed {
    logic        open;
    logic [3:0]  block;
    logic [4:0]  words;
    logic [5:0]  fill;
    logic [63:0] partial;
    logic        error;
  } validity_state_t;

  typedef struct packed {
    logic               close;
    logic [STREAMS-1:0] value_hit;
    logic [STREAMS-1:0] validity_hit;
    logic [1:0]         size;
    logic [63:0]        data;
    logic               bit_value;
    logic               error;
  } slot_t;

  // ==========================================================================
  // Pass configuration
  // ==========================================================================
  phase_t               phase;
  logic [5:0]           first_column;
  logic [2:0]           depth;
  logic                 pass_last;
  logic [7:0][1:0]      leaf_width;
  logic [STREAMS-1:0]   value_active;
  logic [STREAMS-1:0]   validity_active;
  logic [STEPS-1:0]     step_active;
  logic [6:0]           rows_left;
  logic [LANE_BITS-1:0] first_lane;
  logic [6:0]           rows_group;
  logic [LANE_BITS-1:0] lane;
  logic [2:0]           close_step;

  logic [STREAMS-1:0]   pass_value_active;
  logic [STREAMS-1:0]   pass_validity_active;
  logic [2:0]           pass_list;

  logic [STEPS-1:0]     pass_step_active;
  logic [2*STEPS-1:0]   pass_any_active;

  assign pass_any_active = {1'b0, pass_value_active | pass_validity_active};

  always_comb begin
    for (int step = 0; step < STEPS; step++) begin
      pass_step_active[step] = |pass_any_active[2*step +: 2];
    end
  end

  always_comb begin
    pass_value_active    = '0;
    pass_validity_active = '0;
    pass_list            = '0;
    for (int j = 0; j < 8; j++) begin
      pass_value_active[j]    = 4'(j) < pass.leaves;
      pass_validity_active[j] = 4'(j) < pass.leaves;
    end
    for (int k = 0; k < 3; k++) begin
      if (k + 1 < 3 && k + 1 < int'(pass.depth) - 1) begin
        pass_list[k] = pass.step[(k+1)%3] == STEP_ARRAY;
      end else begin
        pass_list[k] = pass.leaf_step[0] == STEP_ARRAY;
      end
      pass_validity_active[8+k] = k < int'(pass.depth) - 1;
      pass_value_active[8+k]    = pass_validity_active[8+k] && pass_list[k];
    end
  end

  // ==========================================================================
  // Pop stage
  // ==========================================================================
  logic         stall;
  logic         slot_busy;
  logic [LANE_BITS-1:0] lane_next;
  logic [1:0]   count_here;
  logic [1:0]   count_next;
  item_t        item_a;
  item_t        item_b;
  item_t        item_c;
  logic         last_row;
  logic         running;
  logic         take_a;
  logic         take_b;
  logic         take_c;
  logic         a_end;
  logic         b_end;
  logic         pair_conflict;
  logic         row_done;
  logic         take_pass;
  logic         take_group;
  logic         pass_taken_q;
  logic         pass_fresh;
  logic         close_issue;
  logic [2:0]   close_following;
  logic         close_final;

  assign lane_next  = lane + 1'b1;
  assign count_here = item_count[lane];
  assign count_next = item_count[lane_next];
  assign item_a     = item_head[lane][0];
  assign item_b     = item_head[lane][1];
  assign item_c     = item_head[lane_next][0];
  assign last_row   = rows_left == 7'd1;
  assign a_end      = item_a.kind == ITEM_ROW_END;
  assign b_end      = item_b.kind == ITEM_ROW_END;

  // Two items of one stream in a cycle are only packed for leaf 0, which is
  // the array leaf; any other repeat waits a cycle.
  assign pair_conflict = item_a.kind == item_b.kind
                      && item_a.index == item_b.index
                      && !(item_a.kind == ITEM_VALUE && item_a.index == 3'd0);

  assign running  = phase == PHASE_RUN && !stall;
  assign take_a   = running && count_here != 2'd0;
  assign take_b   = take_a && !a_end && count_here == 2'd2 && !pair_conflict;
  assign take_c   = take_a && a_end && !last_row && count_next != 2'd0
                 && item_c.kind != ITEM_ROW_END;
  assign row_done = take_a && (a_end || (take_b && b_end));

  always_comb begin
    item_pop = '0;
    item_pop[lane]      = {take_b, take_a && !take_b};
    item_pop[lane_next] = {1'b0, take_c};
  end

  // next close step with a stream to close
  always_comb begin
    close_following = close_step;
    close_final     = 1'b1;
    for (int step = STEPS - 1; step >= 0; step--) begin
      if (step > int'(close_step) && step_active[step]) begin
        close_following = 3'(step);
        close_final     = 1'b0;
      end
    end
  end

  assign close_issue = phase == PHASE_CLOSE && !stall;
  assign take_group  = phase == PHASE_IDLE && group_valid && pass_fresh;
  assign take_pass   = take_group
                    || (phase == PHASE_NEXT && !slot_busy && !pass_last && pass_fresh);

  // A pass stays offered until every taker has it, so take each offer once
  always_ff @(posedge clk) begin
    if (!rst_n || !pass_valid) begin
      pass_taken_q <= 1'b0;
    end else if (take_pass) begin
      pass_taken_q <= 1'b1;
    end
  end

  assign pass_fresh = pass_valid && !pass_taken_q;

  assign pass_take_build = take_pass;
  assign group_take      = take_group;

  // ==========================================================================
  // Item decode
  // ==========================================================================
  function automatic logic [63:0] width_mask(input logic [1:0] width);
    case (width)
      2'd0:    return {64{1'b1}};
      2'd1:    return {32'd0, {32{1'b1}}};
      2'd2:    return {48'd0, {16{1'b1}}};
      default: return {56'd0, 8'hff};
    endcase
  endfunction

  slot_t        decoded_a;
  slot_t        decoded_second;
  item_t        item_second;
  assign item_second = a_end ? item_c : item_b;

  function automatic slot_t decode(input item_t item,
                                   input logic [7:0][1:0] widths,
                                   input logic [STREAMS-1:0] value_mask,
                                   input logic [STREAMS-1:0] validity_mask);
    slot_t slot;
    slot           = '0;
    slot.bit_value = item.present;
    slot.error     = item.error;
    case (item.kind)
      ITEM_VALUE: begin
        slot.value_hit[{1'b0, item.index}]    = 1'b1;
        slot.validity_hit[{1'b0, item.index}] = 1'b1;
        slot.size = 2'd3 - widths[item.index];
        slot.data = item.data & width_mask(widths[item.index]);
      end
      ITEM_VALID: begin
        if (item.index < 3'd3) begin
          slot.validity_hit[8 + int'(item.index)] = 1'b1;
        end
      end
      ITEM_COUNT: begin
        if (item.index < 3'd3) begin
          slot.value_hit[8 + int'(item.index)] = 1'b1;
        end
        slot.size = 2'd2;
        slot.data = {32'd0, item.data[31:0]};
      end
      default: begin
      end
    endcase
    slot.value_hit    &= value_mask;
    slot.validity_hit &= validity_mask;
    return slot;
  endfunction

  assign decoded_a      = decode(item_a, leaf_width, value_active, validity_active);
  assign decoded_second = decode(item_second, leaf_width, value_active, validity_active);

  // ==========================================================================
  // Slot register
  // ==========================================================================
  slot_t [1:0]  slot;
  logic  [1:0]  slot_valid;
  slot_t [1:0]  slot_load;
  logic  [1:0]  slot_load_valid;

  assign slot_busy = |slot_valid;

  always_comb begin
    slot_load       = '0;
    slot_load_valid = '0;
    if (close_issue) begin
      for (int i = 0; i < 2; i++) begin
        slot_load[i].close = 1'b1;
        for (int s = 0; s < STREAMS; s++) begin
          slot_load[i].value_hit[s]    = s == 2 * int'(close_step) + i && value_active[s];
          slot_load[i].validity_hit[s] = s == 2 * int'(close_step) + i && validity_active[s];
        end
        slot_load_valid[i] = |{slot_load[i].value_hit, slot_load[i].validity_hit};
      end
    end else begin
      slot_load[0]       = decoded_a;
      slot_load[1]       = decoded_second;
      slot_load_valid[0] = take_a && !a_end;
      slot_load_valid[1] = (take_b && !b_end) || take_c;
    end
  end

  // a slot is valid when it hits a stream, so only the hits are reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        slot[i].value_hit    <= '0;
        slot[i].validity_hit <= '0;
      end
    end else if (!stall) begin
      for (int i = 0; i < 2; i++) begin
        slot[i]              <= slot_load[i];
        slot[i].value_hit    <= slot_load_valid[i] ? slot_load[i].value_hit : '0;
        slot[i].validity_hit <= slot_load_valid[i] ? slot_load[i].validity_hit : '0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_valid[i] = |{slot[i].value_hit, slot[i].validity_hit};
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      lane       <= '0;
      rows_left  <= '0;
      close_step <= '0;
    end else begin
      case (phase)
        PHASE_RUN: begin
          if (row_done) begin
            if (last_row) begin
              phase      <= PHASE_CLOSE;
              close_step <= '0;
              for (int step = STEPS - 1; step >= 0; step--) begin
                if (step_active[step]) begin
                  close_step <= 3'(step);
                end
              end
            end else begin
              lane      <= lane_next;
              rows_left <= rows_left - 7'd1;
            end
          end
        end
        PHASE_CLOSE: begin
          if (close_issue) begin
            close_step <= close_following;
            if (close_final) begin
              phase <= PHASE_NEXT;
            end
          end
        end
        PHASE_NEXT: begin
          if (!slot_busy && pass_last) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (take_pass) begin
        phase     <= PHASE_RUN;
        lane      <= take_group ? group_first_lane : first_lane;
        rows_left <= take_group ? group_rows : rows_group;
      end
    end
  end

  // group record, kept for the later passes of the group
  always_ff @(posedge clk) begin
    if (take_group) begin
      first_lane <= group_first_lane;
      rows_group <= group_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_active    <= '0;
      validity_active <= '0;
      step_active     <= '0;
      pass_last       <= 1'b0;
    end else if (take_pass) begin
      value_active    <= pass_value_active;
      validity_active <= pass_validity_active;
      step_active <= pass_step_active;
      pass_last <= pass.last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pass) begin
      first_column <= pass.first_column;
      depth        <= pass.depth;
      leaf_width   <= pass.leaf_width;
    end
  end

  // ==========================================================================
  // Stream state
  // ==========================================================================
  value_state_t    [STREAMS-1:0] value_state;
  validity_state_t [STREAMS-1:0] validity_state;
  value_state_t    [STREAMS-1:0] value_state_next;
  validity_state_t [STREAMS-1:0] validity_state_next;
  logic            [STREAMS-1:0] value_enable;
  logic            [STREAMS-1:0] validity_enable;
  logic                          advance;

  assign advance = slot_busy && !stall;

  // selected stream state per slot
  value_state_t    value_selected    [2];
  validity_state_t validity_selected [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      value_selected[i]    = '0;
      validity_selected[i] = '0;
      for (int s = 0; s < STREAMS; s++) begin
        if (slot[i].value_hit[s]) begin
          value_selected[i] = value_selected[i] | value_state[s];
        end
        if (slot[i].validity_hit[s]) begin
          validity_selected[i] = validity_selected[i] | validity_state[s];
        end
      end
    end
  end

  // ==========================================================================
  // Offset totals
  // ==========================================================================
  // A COUNT adds to its level's running total, and the new total is the
  // entry. Two COUNTs of one level never share a cycle.
  logic [2:0][31:0] total;
  logic [31:0]      total_entry [2];
  logic [63:0]      value_data  [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      total_entry[i] = slot[i].data[31:0];
      for (int k = 0; k < 3; k++) begin
        if (slot[i].value_hit[8+k]) begin
          total_entry[i] = total[k] + slot[i].data[31:0];
        end
      end
      value_data[i] = |slot[i].value_hit[STREAMS-1:8] ? {32'd0, total_entry[i]} : slot[i].data;
    end
  end

  // a total returns to zero when its stream closes at the end of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else if (advance) begin
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          if (slot[i].value_hit[8+k]) begin
            total[k] <= slot[i].close ? 32'd0 : total_entry[i];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Value and offset packing
  // ==========================================================================
  // Slot 1 continues from slot 0's result when both hit the same stream.
  function automatic logic value_fills(input logic [2:0] fill, input logic [1:0] size);
    return ({1'b0, fill} + (4'd1 << size)) == 4'd8;
  endfunction

  // the open flag of the state is implied by the append
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic value_state_t value_append_step(input value_state_t state,
                                                     input logic opens,
                                                     input logic [6:0] new_block,
                                                     input logic [1:0] size,
                                                     input logic [63:0] data,
                                                     input logic error);
    value_state_t next;
    logic [63:0]  base;
    base         = state.fill == 3'd0 ? 64'd0 : state.partial;
    next.open    = 1'b1;
    next.block   = opens ? new_block : state.block;
    next.words   = (opens ? 5'd0 : state.words) + {4'd0, value_fills(state.fill, size)};
    next.fill    = state.fill + 3'(4'd1 << size);
    next.partial = base | (data << {state.fill, 3'd0});
    next.error   = (opens ? 1'b0 : state.error) | error;
    return next;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic            value_same;
  logic            value_append0;
  logic            value_append1;
  logic            value_opens0;
  logic            value_opens1;
  logic            value_complete0;
  logic            value_complete1;
  logic [4:0]      value_words0;
  logic [6:0]      value_new_block0;
  logic [6:0]      value_new_block1;
  logic [1:0]      value_claim;
  value_state_t    value_base0;
  value_state_t    value_base1;
  value_state_t    value_result0;
  value_state_t    value_result1;

  assign value_same    = |(slot[0].value_hit & slot[1].value_hit);
  assign value_append0 = slot_valid[0] && !slot[0].close && |slot[0].value_hit;
  assign value_append1 = slot_valid[1] && !slot[1].close && |slot[1].value_hit;
  assign value_base0   = value_selected[0];

  assign value_opens0    = value_append0 && (!value_base0.open || value_base0.words == 5'(FULL));
  assign value_complete0 = value_append0 && value_fills(value_base0.fill, slot[0].size);
  assign value_words0    = (value_opens0 ? 5'd0 : value_base0.words) + {4'd0, value_complete0};

  always_comb begin
    value_opens1 = 1'b0;
    if (value_append1) begin
      if (value_same) begin
        value_opens1 = value_words0 == 5'(FULL);
      end else begin
        value_opens1 = !value_selected[1].open || value_selected[1].words == 5'(FULL);
      end
    end
  end

  // free block per slot: slot i prefers side i, a lone request takes either
  always_comb begin
    value_claim      = '0;
    value_new_block0 = value_ready_block[0];
    value_new_block1 = value_ready_block[1];
    if (value_opens0 && value_opens1) begin
      value_claim = 2'b11;
    end else if (value_opens0) begin
      value_claim      = value_ready[0] ? 2'b01 : 2'b10;
      value_new_block0 = value_ready[0] ? value_ready_block[0] : value_ready_block[1];
    end else if (value_opens1) begin
      value_claim      = value_ready[1] ? 2'b10 : 2'b01;
      value_new_block1 = value_ready[1] ? value_ready_block[1] : value_ready_block[0];
    end
  end

  assign value_result0 = value_append_step(value_base0, value_opens0, value_new_block0,
                                           slot[0].size, value_data[0], slot[0].error);
  assign value_base1   = value_same ? value_result0 : value_selected[1];
  assign value_result1 = value_append_step(value_base1, value_opens1, value_new_block1,
                                           slot[1].size, value_data[1], slot[1].error);

  assign value_complete1 = value_append1 && value_fills(value_base1.fill, slot[1].size);

  // ==========================================================================
  // Validity packing
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic validity_state_t validity_append_step(input validity_state_t state,
                                                           input logic opens,
                                                           input logic [3:0] new_block,
                                                           input logic bit_value,
                                                           input logic error);
    validity_state_t next;
    logic [63:0]     base;
    base         = state.fill == 6'd0 ? 64'd0 : state.partial;
    next.open    = 1'b1;
    next.block   = opens ? new_block : state.block;
    next.words   = (opens ? 5'd0 : state.words) + {4'd0, &state.fill};
    next.fill    = state.fill + 6'd1;
    next.partial = base | ({63'd0, bit_value} << state.fill);
    next.error   = (opens ? 1'b0 : state.error) | error;
    return next;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic            validity_same;
  logic            validity_append0;
  logic            validity_append1;
  logic            validity_opens0;
  logic            validity_opens1;
  logic            validity_complete0;
  logic            validity_complete1;
  logic [4:0]      validity_words0;
  logic [3:0]      validity_new_block0;
  logic [3:0]      validity_new_block1;
  logic [1:0]      validity_claim;
  validity_state_t validity_base0;
  validity_state_t validity_base1;
  validity_state_t validity_result0;
  validity_state_t validity_result1;

  assign validity_same    = |(slot[0].validity_hit & slot[1].validity_hit);
  assign validity_append0 = slot_valid[0] && !slot[0].close && |slot[0].validity_hit;
  assign validity_append1 = slot_valid[1] && !slot[1].close && |slot[1].validity_hit;
  assign validity_base0   = validity_selected[0];

  assign validity_opens0    = validity_append0
                           && (!validity_base0.open || validity_base0.words == 5'(FULL));
  assign validity_complete0 = validity_append0 && &validity_base0.fill;
  assign validity_words0    = (validity_opens0 ? 5'd0 : validity_base0.words)
                            + {4'd0, validity_complete0};

  always_comb begin
    validity_opens1 = 1'b0;
    if (validity_append1) begin
      if (validity_same) begin
        validity_opens1 = validity_words0 == 5'(FULL);
      end else begin
        validity_opens1 = !validity_selected[1].open
                       || validity_selected[1].words == 5'(FULL);
      end
    end
  end

  always_comb begin
    validity_claim      = '0;
    validity_new_block0 = validity_ready_block[0];
    validity_new_block1 = validity_ready_block[1];
    if (validity_opens0 && validity_opens1) begin
      validity_claim = 2'b11;
    end else if (validity_opens0) begin
      validity_claim      = validity_ready[0] ? 2'b01 : 2'b10;
      validity_new_block0 = validity_ready[0] ? validity_ready_block[0] : validity_ready_block[1];
    end else if (validity_opens1) begin
      validity_claim      = validity_ready[1] ? 2'b10 : 2'b01;
      validity_new_block1 = validity_ready[1] ? validity_ready_block[1] : validity_ready_block[0];
    end
  end

  assign validity_result0 = validity_append_step(validity_base0, validity_opens0,
                                                 validity_new_block0, slot[0].bit_value,
                                                 slot[0].error);
  assign validity_base1   = validity_same ? validity_result0 : validity_selected[1];
  assign validity_result1 = validity_append_step(validity_base1, validity_opens1,
                                                 validity_new_block1, slot[1].bit_value,
                                                 slot[1].error);

  assign validity_complete1 = validity_append1 && &validity_base1.fill;

  // ==========================================================================
  // Stall
  // ==========================================================================
  // The stall looks at registers only: both free blocks of each pool must be
  // ready, whatever the slots need. At most eleven streams hold a block, so
  // the drain always brings both sides back.
  assign stall = slot_busy && (buffer_hold || !(&value_ready) || !(&validity_ready));

  // ==========================================================================
  // Word writes and closed blocks
  // ==========================================================================
  // header fields of a stream
  function automatic logic [5:0] stream_tid(input logic [STREAMS-1:0] hit,
                                            input logic [5:0] column);
    logic [5:0] tid;
    tid = column;
    for (int s = 0; s < 8; s++) begin
      if (hit[s]) begin
        tid = column + 6'(s);
      end
    end
    return tid;
  endfunction

  function automatic logic [1:0] stream_level(input logic [STREAMS-1:0] hit,
                                              input logic [2:0] pass_depth);
    logic [1:0] level;
    level = 2'(pass_depth - 3'd1);
    for (int k = 0; k < 3; k++) begin
      if (hit[8+k]) begin
        level = 2'(k);
      end
    end
    return level;
  endfunction

  logic [1:0] value_kind [2];

  // per-slot views for the write and close lanes
  logic            value_opens_slot       [2];
  logic            value_complete_slot    [2];
  value_state_t    value_base_slot        [2];
  value_state_t    value_result_slot      [2];
  logic            validity_opens_slot    [2];
  logic            validity_complete_slot [2];
  validity_state_t validity_base_slot     [2];
  validity_state_t validity_result_slot   [2];

  assign value_opens_slot[0]       = value_opens0;
  assign value_opens_slot[1]       = value_opens1;
  assign value_complete_slot[0]    = value_complete0;
  assign value_complete_slot[1]    = value_complete1;
  assign value_base_slot[0]        = value_base0;
  assign value_base_slot[1]        = value_base1;
  assign value_result_slot[0]      = value_result0;
  assign value_result_slot[1]      = value_result1;
  assign validity_opens_slot[0]    = validity_opens0;
  assign validity_opens_slot[1]    = validity_opens1;
  assign validity_complete_slot[0] = validity_complete0;
  assign validity_complete_slot[1] = validity_complete1;
  assign validity_base_slot[0]     = validity_base0;
  assign validity_base_slot[1]     = validity_base1;
  assign validity_result_slot[0]   = validity_result0;
  assign validity_result_slot[1]   = validity_result1;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      value_kind[i] = |slot[i].value_hit[STREAMS-1:8] ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    value_write          = '0;
    value_write_block    = '0;
    value_write_word     = '0;
    value_write_data     = '0;
    validity_write       = '0;
    validity_write_block = '0;
    validity_write_word  = '0;
    validity_write_data  = '0;
    close_push           = '0;
    close_block          = '0;
    close_count          = '0;
    close_tid            = '0;
    close_user           = '0;

    for (int i = 0; i < 2; i++) begin
      close_tid[i]   = stream_tid(slot[i].value_hit, first_column);
      close_tid[2+i] = stream_tid(slot[i].validity_hit, first_column);

      if (slot[i].close) begin
        // value or offset stream at the end of the pass
        value_write[i]       = advance && |slot[i].value_hit && value_selected[i].fill != 3'd0;
        value_write_block[i] = value_selected[i].block;
        value_write_word[i]  = value_selected[i].words[3:0];
        value_write_data[i]  = value_selected[i].partial;
        close_push[i]        = advance && |slot[i].value_hit;
        close_block[i]       = {1'b0, value_selected[i].block};
        close_count[i]       = value_selected[i].words + {4'd0, value_selected[i].fill != 3'd0};
        close_user[i]        = {value_selected[i].error, 1'b1,
                                stream_level(slot[i].value_hit, depth), value_kind[i]};

        // validity stream at the end of the pass
        validity_write[i]       = advance && |slot[i].validity_hit
                               && validity_selected[i].fill != 6'd0;
        validity_write_block[i] = validity_selected[i].block;
        validity_write_word[i]  = validity_selected[i].words[3:0];
        validity_write_data[i]  = validity_selected[i].partial;
        close_push[2+i]         = advance && |slot[i].validity_hit;
        close_block[2+i]        = {4'b1000, validity_selected[i].block};
        close_count[2+i]        = validity_selected[i].words
                                + {4'd0, validity_selected[i].fill != 6'd0};
        close_user[2+i]         = {validity_selected[i].error, 1'b1,
                                   stream_level(slot[i].validity_hit, depth), 2'd2};
      end else begin
        // completed word
        value_write[i]       = advance && value_complete_slot[i];
        value_write_block[i] = value_result_slot[i].block;
        value_write_word[i]  = 4'(value_result_slot[i].words - 5'd1);
        value_write_data[i]  = value_result_slot[i].partial;
        validity_write[i]       = advance && validity_complete_slot[i];
        validity_write_block[i] = validity_result_slot[i].block;
        validity_write_word[i]  = 4'(validity_result_slot[i].words - 5'd1);
        validity_write_data[i]  = validity_result_slot[i].partial;

        // full block left open until this entry
        close_push[i]  = advance && value_opens_slot[i] && value_base_slot[i].open;
        close_block[i] = {1'b0, value_base_slot[i].block};
        close_count[i] = 5'(FULL);
        close_user[i]  = {value_base_slot[i].error, 1'b0,
                          stream_level(slot[i].value_hit, depth), value_kind[i]};
        close_push[2+i]  = advance && validity_opens_slot[i] && validity_base_slot[i].open;
        close_block[2+i] = {4'b1000, validity_base_slot[i].block};
        close_count[2+i] = 5'(FULL);
        close_user[2+i]  = {validity_base_slot[i].error, 1'b0,
                            stream_level(slot[i].validity_hit, depth), 2'd2};
      end
    end
  end

  assign value_take    = advance ? value_claim : 2'b00;
  assign validity_take = advance ? validity_claim : 2'b00;

  // ==========================================================================
  // Stream registers, each behind its own clock gate
  // ==========================================================================
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      value_enable[s]    = advance && (slot[0].value_hit[s] || slot[1].value_hit[s]);
      validity_enable[s] = advance && (slot[0].validity_hit[s] || slot[1].validity_hit[s]);

      value_state_next[s] = slot[1].value_hit[s] ? value_result1 : value_result0;
      if ((slot[0].close && slot[0].value_hit[s]) || (slot[1].close && slot[1].value_hit[s])) begin
        value_state_next[s] = '0;
      end

      validity_state_next[s] = slot[1].validity_hit[s] ? validity_result1
                                                       : validity_result0;
      if ((slot[0].close && slot[0].validity_hit[s])
          || (slot[1].close && slot[1].validity_hit[s])) begin
        validity_state_next[s] = '0;
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic value_clock;
    logic validity_clock;

    r2c_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (value_enable[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (value_clock)
    );

    r2c_clock_gate u_validity_gate (
      .clk       (clk),
      .enable    (validity_enable[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (validity_clock)
    );

    value_state_t    value_register;
    validity_state_t validity_register;

    // the accumulator and block number are qualified by fill and open
    always_ff @(posedge value_clock) begin
      if (!rst_n) begin
        value_register.open  <= 1'b0;
        value_register.words <= '0;
        value_register.fill  <= '0;
        value_register.error <= 1'b0;
      end else begin
        value_register.open  <= value_state_next[s].open;
        value_register.words <= value_state_next[s].words;
        value_register.fill  <= value_state_next[s].fill;
        value_register.error <= value_state_next[s].error;
      end
      value_register.block <= value_state_next[s].block;
      value_register.partial   <= value_state_next[s].partial;
    end

    always_ff @(posedge validity_clock) begin
      if (!rst_n) begin
        validity_register.open  <= 1'b0;
        validity_register.words <= '0;
        validity_register.fill  <= '0;
        validity_register.error <= 1'b0;
      end else begin
        validity_register.open  <= validity_state_next[s].open;
        validity_register.words <= validity_state_next[s].words;
        validity_register.fill  <= validity_state_next[s].fill;
        validity_register.error <= validity_state_next[s].error;
      end
      validity_register.block <= validity_state_next[s].block;
      validity_register.partial   <= validity_state_next[s].partial;
    end

    assign value_state[s]    = value_register;
    assign validity_state[s] = validity_register;
  end

  assign idle = phase == PHASE_IDLE && !slot_busy;

  // ==========================================================================
  // Invariants
  // ==========================================================================
  same_value_stream: assert property (@(posedge clk) disable iff (!rst_n)
    value_same |-> slot[0].value_hit[0]);

  same_validity_stream: assert property (@(posedge clk) disable iff (!rst_n)
    validity_same |-> slot[0].validity_hit[0]);

  one_value_block: assert property (@(posedge clk) disable iff (!rst_n)
    !(value_opens0 && value_same && value_opens1));

  one_validity_block: assert property (@(posedge clk) disable iff (!rst_n)
    !(validity_opens0 && validity_same && validity_opens1));

endmodule
