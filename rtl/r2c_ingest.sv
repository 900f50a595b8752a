// ============================================================================
// r2c_ingest.sv : row acceptance, lane staging and bank writes
// ============================================================================

module r2c_ingest
  import r2c_pkg::NUM_LANES;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 row_tvalid,
  output logic                 row_tready,
  input  logic [255:0]         row_tdata,
  input  logic [31:0]          row_tkeep,
  input  logic                 row_tlast,
  input  logic                 row_tuser,

  input  logic                 cfg_enable,
  input  logic [6:0]           cfg_group,
  input  logic                 cfg_busy,

  output logic [3:0]           write,
  output logic [3:0]           write_side,
  output logic [3:0][7:0]      write_addr,
  output logic [3:0][63:0]     write_data,

  input  logic [3:0]           fill_side,
  input  logic [3:0]           fill_ready,
  input  logic [3:0]           other_ready,
  output logic [3:0]           lane_close,
  output logic [3:0][4:0]      lane_rows,
  output logic                 group_close,
  output logic [6:0]           group_rows,
  output logic [1:0]           group_first_lane,

  output logic                 idle,
  output logic                 count_row,
  output logic                 count_discard
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SLOT_BITS   = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;
  localparam int COUNT_BITS  = $clog2(STAGE_DEPTH + 1);
  localparam int CLOSE_DEPTH = 4;

  localparam logic [COUNT_BITS-1:0] STAGE_FULL = COUNT_BITS'(STAGE_DEPTH);
  localparam logic [63:0]           NULL_ROW   = {1'b1, 47'd0, 16'd1};

  typedef struct packed {
    logic [3:0][63:0] data;
    logic [3:0]       present;
    logic             last;
    logic             user;
  } beat_t;

  // ==========================================================================
  // Input skid
  // ==========================================================================
  // row_tready comes from a register, so a beat can arrive in the cycle after
  // the decode stalls; the skid register takes it and room_q drops.
  beat_t port_beat;
  beat_t main_next;
  beat_t main_q;
  beat_t skid_q;
  logic  main_valid_q;
  logic  skid_valid_q;
  logic  room_q;
  logic  port_row_q;
  logic  accept;
  logic  take;
  logic  main_free;

  always_comb begin
    port_beat.data = row_tdata;
    for (int k = 0; k < 4; k++) begin
      port_beat.present[k] = row_tkeep[8*k];
    end
    port_beat.last = row_tlast;
    port_beat.user = row_tuser;
  end

  // Clearing cfg_enable closes the port at once, except inside a row.
  assign row_tready = room_q && (cfg_enable || port_row_q);
  assign accept     = row_tvalid && row_tready;
  assign main_free  = !main_valid_q || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      room_q       <= 1'b0;
      port_row_q   <= 1'b0;
    end else begin
      if (accept) begin
        port_row_q <= !row_tlast;
      end
      if (main_free) begin
        main_valid_q <= skid_valid_q || accept;
        skid_valid_q <= 1'b0;
        room_q       <= 1'b1;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
        room_q       <= 1'b0;
      end
    end
  end

  // The header length is decoded on the way into main_q.
  logic [15:0] next_length;
  logic        bad_length_q;
  logic [8:0]  size_q;
  logic [7:0]  length_final_q;

  assign main_next   = skid_valid_q ? skid_q : port_beat;
  assign next_length = main_next.data[0][15:0];

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q         <= main_next;
      bad_length_q   <= (next_length == 16'd0) || (next_length > 16'd256);
      size_q         <= ((next_length == 16'd0) || (next_length > 16'd256)) ? 9'd1 : next_length[8:0];
      length_final_q <= 8'(next_length - 16'd1);
    end
    if (!main_free && accept) begin
      skid_q <= port_beat;
    end
  end

  // ==========================================================================
  // Decode state
  // ==========================================================================
  logic                  in_row_q;
  logic                  drop_q;
  logic                  discard_q;
  logic [5:0]            beat_q;
  logic [7:0]            final_q;
  logic [1:0]            row_lane_q;
  logic [1:0]            next_lane_q;
  logic [8:0]            row_free_q;
  logic                  spend_q;
  logic [8:0]            spend_size_q;

  logic                  group_open_q;
  logic [6:0]            group_count_q;
  logic [6:0]            group_size_q;
  logic [1:0]            first_lane_q;
  logic [3:0][4:0]       lane_count_q;
  logic [3:0][8:0]       free_q;

  // staging and close queue occupancy, owned by the lanes below
  logic [3:0][3:0][COUNT_BITS-1:0] stage_count;
  logic [3:0][2:0]                 close_count;

  // ==========================================================================
  // Decode of the beat in main_q
  // ==========================================================================
  logic        first;
  logic [1:0]  lane;
  logic        fits;
  logic        close_before;
  logic [7:0]  final_index;
  logic [5:0]  beat_index;
  logic [1:0]  top_word;
  logic        ends_here;
  logic        mismatch;
  logic        discard_first;
  logic        discard_late;
  logic        row_ends;
  logic        row_discarded;
  logic        store_end;
  logic [1:0]  last_word;
  logic [3:0]  push;
  logic [3:0][63:0] push_data;
  logic [6:0]  count_now;
  logic [3:0][4:0] lane_count_now;
  logic        close_after;
  logic        lane_room;
  logic        close_room;
  logic        close_fire;
  logic        hold_open;
  logic        stall;

  assign first = !in_row_q;
  assign lane  = first ? next_lane_q : row_lane_q;
  // compare every lane, then select
  logic [3:0] fits_lane;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fits_lane[w] = size_q <= free_q[w];
    end
  end

  assign fits = fits_lane[next_lane_q];

  assign close_before = main_valid_q && first && group_open_q && !fits;

  // Word L-1 is final_index; it lies in this beat when its upper bits match.
  assign final_index = first ? length_final_q : final_q;
  assign beat_index  = first ? 6'd0 : beat_q;
  assign ends_here   = final_index[7:2] == beat_index;

  always_comb begin
    top_word = 2'd3;
    if (main_q.last) begin
      top_word = 2'd0;
      for (int k = 1; k < 4; k++) begin
        if (main_q.present[k]) begin
          top_word = 2'(k);
        end
      end
    end
  end

  // tlast must come with word L-1
  assign mismatch = main_q.last ? !(ends_here && (top_word == final_index[1:0]))
                                : ends_here;

  assign discard_first = first && (bad_length_q || mismatch);
  assign discard_late  = !first && !drop_q && mismatch;
  assign row_ends      = main_q.last;
  assign row_discarded = discard_first || discard_late || (!first && discard_q);
  assign store_end     = main_q.last || mismatch || discard_first;

  // Stored words of the beat
  always_comb begin
    last_word = top_word;
    if (ends_here && (final_index[1:0] < top_word)) begin
      last_word = final_index[1:0];
    end
    if (discard_first) begin
      last_word = 2'd0;
    end

    for (int k = 0; k < 4; k++) begin
      push[k]      = !(drop_q && !first) && (2'(k) <= last_word);
      push_data[k] = main_q.data[k];
    end
    if (first) begin
      push_data[0] = discard_first ? NULL_ROW : {1'b0, main_q.data[0][62:0]};
    end
  end

  // Group counts including this row when it is the first beat
  always_comb begin
    count_now      = group_count_q;
    lane_count_now = lane_count_q;
    if (first) begin
      if (!group_open_q) begin
        count_now      = 7'd1;
        lane_count_now = '0;
      end else begin
        count_now = group_count_q + 7'd1;
      end
      lane_count_now[lane] = lane_count_now[lane] + 5'd1;
    end
  end

  // G reached, with the compares made from registers for both beat kinds
  logic size_hit;

  assign size_hit = !first        ? (group_count_q == group_size_q)
                  : group_open_q  ? ((group_count_q + 7'd1) == group_size_q)
                  :                 (cfg_group == 7'd1);

  assign close_after = row_ends && (size_hit || main_q.user);

  always_comb begin
    lane_room = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (stage_count[lane][k] == STAGE_FULL) begin
        lane_room = 1'b0;
      end
    end
    close_room = 1'b1;
    for (int w = 0; w < 4; w++) begin
      if (close_count[w] == 3'(CLOSE_DEPTH)) begin
        close_room = 1'b0;
      end
    end
  end

  // A close before the row takes a cycle of its own, so at most one group
  // closes per cycle. The room tests use registered counts only and may hold
  // a beat that would push or close nothing.
  // A GROUP, COLUMNS or descriptor write judged idle acts a few cycles after
  // its decision, so the first beat of a new group waits until it has.
  assign hold_open = first && !group_open_q && cfg_busy;
  assign stall = close_before || hold_open || !lane_room || !close_room;
  assign take       = main_valid_q && !stall;
  assign close_fire = (close_before && close_room) || (take && close_after);

  // ==========================================================================
  // Decode registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row_q      <= 1'b0;
      drop_q        <= 1'b0;
      discard_q     <= 1'b0;
      next_lane_q   <= 2'd0;
      group_open_q  <= 1'b0;
      group_count_q <= 7'd0;
      lane_count_q  <= '0;
      free_q        <= {4{9'd256}};
      spend_q       <= 1'b0;
    end else begin
      // The row's words leave its lane's free count a cycle after its first
      // beat; the next row of that lane comes three beats later at the soonest.
      // A row of one beat that closes its group spends nothing of the next.
      spend_q <= take && first && !close_fire;
      if (spend_q) begin
        free_q[row_lane_q] <= free_q[row_lane_q] - spend_size_q;
      end

      if (take) begin
        in_row_q <= !row_ends;

        if (first) begin
          next_lane_q   <= next_lane_q + 2'd1;
          group_open_q  <= 1'b1;
          group_count_q <= count_now;
          lane_count_q  <= lane_count_now;
          drop_q        <= discard_first;
          discard_q     <= discard_first;
        end else begin
          if (discard_late) begin
            free_q[lane] <= row_free_q - 9'd1;
            drop_q       <= 1'b1;
            discard_q    <= 1'b1;
          end
        end
      end

      if (close_fire) begin
        group_open_q  <= 1'b0;
        group_count_q <= 7'd0;
        lane_count_q  <= '0;
        free_q        <= {4{9'd256}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_q <= beat_index + 6'd1;
      if (first) begin
        final_q    <= final_index;
        row_lane_q <= lane;
        row_free_q <= free_q[lane];
        spend_size_q <= discard_first ? 9'd1 : size_q;
        if (!group_open_q) begin
          group_size_q <= cfg_group;
          first_lane_q <= lane;
        end
      end
    end
  end

  // ==========================================================================
  // Group record and counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_close   <= 1'b0;
      count_row     <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      group_close   <= close_fire;
      count_row     <= take && row_ends;
      count_discard <= take && row_ends && row_discarded;
    end
  end

  always_ff @(posedge clk) begin
    if (close_fire) begin
      if (close_before) begin
        group_rows       <= group_count_q;
        group_first_lane <= first_lane_q;
      end else begin
        group_rows       <= count_now;
        group_first_lane <= (first && !group_open_q) ? lane : first_lane_q;
      end
    end
  end

  // ==========================================================================
  // Lanes: staging columns, close queue and bank writer
  // ==========================================================================
  // Word k of a beat goes to column k of its lane, so a column is written
  // straight from main_q without a write multiplexer. The writer reads the
  // columns in turn and starts again at column 0 after the last word of a row.
  logic [3:0] lane_busy;

  for (genvar w = 0; w < NUM_LANES; w++) begin : g_lane

    logic [3:0][63:0] column_data;
    logic [3:0]       column_last;
    logic [3:0]       column_rewrite;
    logic [3:0]       column_ready;

    logic [4:0] close_rows_q [CLOSE_DEPTH];
    logic [2:0] close_count_q;
    logic [4:0] close_new;

    logic [1:0] column_q;
    logic [7:0] pointer_q;
    logic [7:0] base_q;
    logic       row_start_q;
    logic       pending_q;
    logic [4:0] rows_done_q;
    logic       flip_wait_q;
    logic       closed_side_q;
    logic       write_q;
    logic       close_q;
    logic       side_q;
    logic [7:0]  addr_q;
    logic [63:0] word_q;
    logic [4:0]  rows_q;

    logic        lane_push;
    logic        bank_ok;
    logic        flip_pending;
    logic        target_side;
    logic        close_valid;
    logic [4:0]  close_rows;
    logic        group_done;
    logic        one_short;
    logic        row_ending;
    logic        can_pop;
    logic        pop;
    logic        fix;
    logic        complete;
    logic [4:0]  rows_done_next;
    logic        fire;

    assign lane_push = take && (lane == 2'(w));

    // Staging columns
    for (genvar k = 0; k < 4; k++) begin : g_column
      logic [63:0]           slot_data    [STAGE_DEPTH];
      logic                  slot_last    [STAGE_DEPTH];
      logic                  slot_rewrite [STAGE_DEPTH];
      logic [SLOT_BITS-1:0]  put_q;
      logic [SLOT_BITS-1:0]  get_q;
      logic [COUNT_BITS-1:0] count_q;
      logic                  column_pop;
      logic                  column_push;

      assign column_pop  = pop && (column_q == 2'(k));
      assign column_push = lane_push && push[k];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          put_q   <= '0;
          get_q   <= '0;
          count_q <= '0;
        end else begin
          if (column_push) begin
            put_q <= (put_q == SLOT_BITS'(STAGE_DEPTH - 1)) ? '0 : put_q + 1'b1;
          end
          if (column_pop) begin
            get_q <= (get_q == SLOT_BITS'(STAGE_DEPTH - 1)) ? '0 : get_q + 1'b1;
          end
          count_q <= count_q + COUNT_BITS'(column_push) - COUNT_BITS'(column_pop);
        end
      end

      // The entry under put_q is free unless the column is full, so it is
      // written every cycle and only the push moves put_q past it. Each
      // entry has its own clock gate, opened from registers only, so the
      // other entries of the column hold without a clock.
      for (genvar slot = 0; slot < STAGE_DEPTH; slot++) begin : g_slot
        logic        slot_load;
        logic        slot_clk;
        logic [63:0] data_q;
        logic        last_q;
        logic        rewrite_q;

        assign slot_load = (put_q == SLOT_BITS'(slot)) && (count_q != STAGE_FULL);

        r2c_clock_gate u_slot_gate (
          .clk       (clk),
          .enable    (slot_load),
          .scan_en   (scan_en),
          .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          data_q    <= push_data[k];
          last_q    <= store_end && (2'(k) == last_word);
          rewrite_q <= discard_late && (2'(k) == last_word);
        end

        assign slot_data[slot]    = data_q;
        assign slot_last[slot]    = last_q;
        assign slot_rewrite[slot] = rewrite_q;

        slot_load_only_free : assert property (@(posedge clk) disable iff (!rst_n)
          slot_load |-> ((put_q == SLOT_BITS'(slot)) && (count_q < STAGE_FULL)));
      end

      assign column_data[k]    = slot_data[get_q];
      assign column_last[k]    = slot_last[get_q];
      assign column_rewrite[k] = slot_rewrite[get_q];
      assign column_ready[k]   = count_q != '0;
      assign stage_count[w][k] = count_q;

      column_overflow : assert property (@(posedge clk) disable iff (!rst_n)
        column_push |-> (count_q != STAGE_FULL));
      column_underflow : assert property (@(posedge clk) disable iff (!rst_n)
        column_pop |-> (count_q != '0));
    end

    // Close queue, head in entry 0 so the writer sees it without a multiplexer
    assign close_valid    = close_count_q != 3'd0;
    assign close_rows     = close_rows_q[0];
    assign close_count[w] = close_count_q;
    assign close_new      = close_before ? lane_count_q[w] : lane_count_now[w];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        close_count_q <= 3'd0;
      end else begin
        close_count_q <= close_count_q + 3'(close_fire) - 3'(fire);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < CLOSE_DEPTH; i++) begin
        if (fire) begin
          if (close_fire && (close_count_q == 3'(i + 1))) begin
            close_rows_q[i] <= close_new;
          end else if (i < CLOSE_DEPTH - 1) begin
            close_rows_q[i] <= close_rows_q[i + 1];
          end
        end else if (close_fire && (close_count_q == 3'(i))) begin
          close_rows_q[i] <= close_new;
        end
      end
    end

    // Writer
    // After a close with rows the writer goes on into the other bank at once,
    // while walk control is still moving fill_side, so a hand-over costs no
    // write cycle: the lane has none to spare on the reference workload.
    // closed_side_q is the side of the writer's last close with rows. Walk
    // control moves fill_side two cycles after a close, so the two sides are
    // equal exactly while that close is on its way.
    assign flip_pending = flip_wait_q && (fill_side[w] == closed_side_q);
    assign target_side  = flip_pending ? !fill_side[w] : fill_side[w];
    assign bank_ok      = flip_pending ? other_ready[w] : fill_ready[w];
    // Everything but bank_ok comes from registers, so the late fill_side and
    // fill_ready inputs meet the close decision at its last gate.
    assign group_done = close_valid && (rows_done_q == close_rows);
    assign one_short  = close_valid && ((rows_done_q + 5'd1) == close_rows);
    assign row_ending = pending_q
                     || (column_ready[column_q] && column_last[column_q] && !column_rewrite[column_q]);
    assign can_pop    = !pending_q && column_ready[column_q] && !group_done;

    assign fix      = pending_q && bank_ok;
    assign pop      = can_pop && bank_ok;
    assign complete = row_ending && bank_ok && !group_done;
    assign rows_done_next = rows_done_q + 5'(complete);
    assign fire     = group_done || (one_short && row_ending && bank_ok);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_q      <= 2'd0;
        pointer_q     <= 8'd0;
        row_start_q   <= 1'b1;
        pending_q     <= 1'b0;
        rows_done_q   <= 5'd0;
        flip_wait_q   <= 1'b0;
        closed_side_q <= 1'b0;
        write_q       <= 1'b0;
        close_q       <= 1'b0;
      end else begin
        write_q <= pop || fix;
        close_q <= fire;

        if (pop) begin
          column_q    <= column_last[column_q] ? 2'd0 : column_q + 2'd1;
          pointer_q   <= pointer_q + 8'd1;
          row_start_q <= column_last[column_q];
          pending_q   <= column_rewrite[column_q];
        end
        if (fix) begin
          pointer_q <= base_q + 8'd1;
          pending_q <= 1'b0;
        end

        if (flip_wait_q && (fill_side[w] != closed_side_q)) begin
          flip_wait_q <= 1'b0;
        end

        rows_done_q <= rows_done_next;
        if (fire) begin
          rows_done_q <= 5'd0;
          if (close_rows != 5'd0) begin
            pointer_q     <= 8'd0;
            flip_wait_q   <= 1'b1;
            closed_side_q <= target_side;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop && row_start_q) begin
        base_q <= pointer_q;
      end
      if (fire) begin
        rows_q <= close_rows;
      end
      side_q <= target_side;
      addr_q <= fix ? base_q : pointer_q;
      word_q <= fix ? NULL_ROW : column_data[column_q];
    end

    assign write[w]      = write_q;
    assign write_side[w] = side_q;
    assign write_addr[w] = addr_q;
    assign write_data[w] = word_q;
    assign lane_close[w] = close_q;
    assign lane_rows[w]  = rows_q;

    assign lane_busy[w] = (|column_ready) || close_valid || pending_q || write_q;

    close_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      close_fire |-> (close_count_q != 3'(CLOSE_DEPTH)));
    rows_in_order : assert property (@(posedge clk) disable iff (!rst_n)
      close_valid |-> (rows_done_q <= close_rows));
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  assign idle = !port_row_q && !main_valid_q && !skid_valid_q && !in_row_q
             && !group_open_q && !(|lane_busy);

  group_size_legal : assert property (@(posedge clk) disable iff (!rst_n)
    (take && first && !group_open_q) |-> ((cfg_group != 7'd0) && (cfg_group <= 7'd64)));
  lane_rows_limit : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> (lane_count_now[lane] <= 5'd16));

endmodule
