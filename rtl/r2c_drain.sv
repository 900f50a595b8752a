// ============================================================================
// r2c_drain.sv : sends closed column blocks and frees them
// ============================================================================

module r2c_drain (
  input  logic                 clk,
  input  logic                 rst_n,

  // column output
  output logic                 col_tvalid,
  input  logic                 col_tready,
  output logic [255:0]         col_tdata,
  output logic [31:0]          col_tkeep,
  output logic                 col_tlast,
  output logic [5:0]           col_tid,
  output logic [7:0]           col_tuser,

  // closed-block queue head
  input  logic                 queue_valid,
  input  logic [7:0]           queue_block,
  input  logic [4:0]           queue_count,
  input  logic [5:0]           queue_tid,
  input  logic [5:0]           queue_user,
  output logic                 queue_pop,

  // bank reads and frees
  output logic                 read_request,
  output logic [7:0]           read_block,
  output logic [3:0]           read_word,
  input  logic                 read_grant,
  input  logic [3:0][63:0]     value_read_data,
  input  logic [63:0]          validity_read_data,
  output logic                 free,
  output logic [7:0]           free_block,

  output logic                 count_block,
  output logic                 idle
);

  typedef enum logic [1:0] {
    LAND_LINE,
    LAND_WORD,
    LAND_EMPTY
  } land_t;

  // ==========================================================================
  // Current and following block
  // ==========================================================================
  // The following header is taken from the queue ahead, so the first beat of
  // a block is issued in the cycle after the last beat of the one before is
  // accepted.
  logic        current_valid;
  logic [7:0]  current_id;
  logic [4:0]  current_count;
  logic [5:0]  current_tid;
  logic [5:0]  current_user;
  logic        following_valid;
  logic [7:0]  following_id;
  logic [4:0]  following_count;
  logic [5:0]  following_tid;
  logic [5:0]  following_user;
  logic        finish;
  logic        switching;
  logic        promote;
  logic        block_valid;
  logic [7:0]  block_id;
  logic [4:0]  block_count;
  logic [2:0]  block_beats;
  logic        block_empty;
  logic        block_validity;

  assign switching = finish || !current_valid;
  assign promote   = switching && following_valid;
  assign queue_pop = queue_valid && (!following_valid || promote);

  assign block_valid    = switching ? following_valid : current_valid;
  assign block_id       = switching ? following_id : current_id;
  assign block_count    = switching ? following_count : current_count;
  assign block_empty    = block_count == 5'd0;
  assign block_validity = block_id[7] && !block_empty;
  assign block_beats    = block_empty ? 3'd1 : 3'((block_count + 5'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
    end else begin
      if (switching) begin
        current_valid <= following_valid;
      end
      if (queue_pop) begin
        following_valid <= 1'b1;
      end else if (promote) begin
        following_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      current_id    <= following_id;
      current_count <= following_count;
      current_tid   <= following_tid;
      current_user  <= following_user;
    end
    if (queue_pop) begin
      following_id    <= queue_block;
      following_count <= queue_count;
      following_tid   <= queue_tid;
      following_user  <= queue_user;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  // Line reads are issued ahead of col_tready. A beat that lands while the
  // output register is still held is dropped, and the read is issued again.
  logic        ready_seen;
  logic        drop;
  logic [1:0]  drop_beat;
  logic [2:0]  issue_beat;
  logic [1:0]  issue_word;
  logic [2:0]  beat;
  logic [1:0]  word;
  logic [4:0]  beat_first;
  logic [4:0]  beat_words;
  logic [3:0]  beat_keep;
  logic        beat_final;
  logic        word_final;
  logic        pending;
  logic        want_line;
  logic        want_word;
  logic        issued;

  logic        land_valid;
  land_t       land_kind;
  logic [1:0]  land_beat;
  logic [1:0]  land_word;
  logic        land_beat_end;
  logic        land_last;
  logic [3:0]  land_keep;

  assign beat       = switching ? 3'd0 : drop ? {1'b0, drop_beat} : issue_beat;
  assign word       = switching ? 2'd0 : issue_word;
  assign beat_first = {1'b0, beat[1:0], 2'b00};
  assign beat_words = block_count - beat_first;
  assign beat_final = beat == block_beats - 3'd1;
  assign word_final = word == 2'd3 || beat_words <= 5'({3'd0, word} + 5'd1);
  assign pending    = block_valid && beat < block_beats;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_keep[lane] = beat_words > 5'(lane);
    end
  end

  assign want_line = pending && !block_validity && !(col_tvalid && !ready_seen);
  assign want_word = pending && block_validity && !col_tvalid && !(land_valid && land_beat_end);

  assign read_request = (want_line && !block_empty) || want_word;
  assign read_block   = block_id;
  assign read_word    = block_validity ? beat_first[3:0] + {2'd0, word} : beat_first[3:0];
  assign issued       = (want_line && block_empty) || (read_request && read_grant);

  always_ff @(posedge clk) begin
    if (issued && (!block_validity || word_final)) begin
      issue_beat <= beat + 3'd1;
      issue_word <= '0;
    end else if (issued) begin
      issue_beat <= beat;
      issue_word <= word + 2'd1;
    end else begin
      issue_beat <= beat;
      issue_word <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      land_kind     <= block_empty ? LAND_EMPTY : block_validity ? LAND_WORD : LAND_LINE;
      land_beat     <= beat[1:0];
      land_word     <= word;
      land_beat_end <= !block_validity || word_final;
      land_last     <= beat_final && (!block_validity || word_final);
      land_keep     <= beat_keep;
    end
  end

  // ==========================================================================
  // Landing
  // ==========================================================================
  // col_tready only steers the output register and the drop and finish flags
  logic        live;
  logic        output_free;
  logic        line_loaded;
  logic        word_loaded;

  assign live        = land_valid && !drop;
  assign output_free = !col_tvalid || col_tready;
  assign line_loaded = live && land_kind != LAND_WORD && output_free;
  assign word_loaded = live && land_kind == LAND_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop       <= 1'b0;
      finish     <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      drop       <= live && land_kind != LAND_WORD && !output_free;
      finish     <= (line_loaded || (word_loaded && land_beat_end)) && land_last;
      ready_seen <= col_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (live && !output_free) begin
      drop_beat <= land_beat;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_tvalid <= 1'b0;
      col_tdata  <= '0;
      col_tkeep  <= '0;
      col_tlast  <= 1'b0;
      col_tid    <= '0;
      col_tuser  <= '0;
    end else if (line_loaded) begin
      col_tvalid <= 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        col_tdata[64*lane +: 64] <= (land_kind == LAND_LINE && land_keep[lane])
                                  ? value_read_data[lane] : 64'd0;
        col_tkeep[8*lane +: 8]   <= {8{land_keep[lane]}};
      end
      col_tlast <= land_last;
      col_tid   <= current_tid;
      col_tuser <= {2'b00, current_user};
    end else if (word_loaded) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (land_word == 2'(lane)) begin
          col_tdata[64*lane +: 64] <= validity_read_data;
        end else if (land_word == 2'd0) begin
          col_tdata[64*lane +: 64] <= 64'd0;
        end
        col_tkeep[8*lane +: 8] <= {8{land_keep[lane]}};
      end
      col_tvalid <= land_beat_end;
      col_tlast  <= land_last;
      col_tid    <= current_tid;
      col_tuser  <= {2'b00, current_user};
    end else if (col_tready) begin
      col_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Frees and counts
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free        <= 1'b0;
      count_block <= 1'b0;
    end else begin
      free        <= finish && current_count != 5'd0;
      count_block <= col_tvalid && col_tready && col_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      free_block <= current_id;
    end
  end

  assign idle = !current_valid && !following_valid && !queue_valid && !col_tvalid
             && !land_valid && !finish && !free;

  // ==========================================================================
  // Invariants
  // ==========================================================================
  word_into_empty_register: assert property (@(posedge clk) disable iff (!rst_n)
    word_loaded |-> !col_tvalid);

  beat_held: assert property (@(posedge clk) disable iff (!rst_n)
    col_tvalid && !col_tready |=> col_tvalid && $stable(col_tdata) && $stable(col_tkeep)
                                  && $stable(col_tlast) && $stable(col_tid) && $stable(col_tuser));

endmodule
