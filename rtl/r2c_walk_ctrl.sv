// ============================================================================
// r2c_walk_ctrl.sv : bank hand-over, group records and passes
// ============================================================================

module r2c_walk_ctrl
  import r2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [6:0]           cfg_columns,
  input  logic                 cfg_changed,

  // ingest
  output logic [3:0]           fill_side,
  output logic [3:0]           fill_ready,
  output logic [3:0]           other_ready,
  input  logic [3:0]           lane_close,
  input  logic [3:0][4:0]      lane_rows,
  input  logic                 group_close,
  input  logic [6:0]           group_rows,
  input  logic [1:0]           group_first_lane,

  // walkers
  output logic [3:0]           job_valid,
  output logic [3:0]           job_side,
  output logic [3:0][4:0]      job_rows,
  input  logic [3:0]           job_take,
  input  logic [3:0]           job_done,
  output logic                 pass_valid,
  output pass_t                pass,
  input  logic [3:0]           pass_take,

  // column builder
  input  logic                 pass_take_build,
  output logic                 build_group_valid,
  output logic [6:0]           build_group_rows,
  output logic [1:0]           build_group_first_lane,
  input  logic                 build_group_take,

  // schema store
  output logic                 desc_read,
  output logic [5:0]           desc_index,
  input  logic [27:0]          desc_data,

  output logic                 idle
);

  // A lane can be at most two row jobs of its own ahead of its walker, and
  // up to seven groups without rows in the lane can close in between, so
  // the job and group queues hold 16.
  localparam int QUEUE_DEPTH = 16;

  // ==========================================================================
  // Lanes and jobs
  // ==========================================================================
  logic [3:0]                        fill_side_q;
  logic [3:0][1:0]                   bank_full_q;
  logic [3:0]                        walking_q;
  logic [3:0]                        walking_side_q;
  logic [3:0]                        job_held_q;
  logic [3:0][QUEUE_DEPTH-1:0][5:0]  job_queue_q;
  logic [3:0][3:0]                   job_write_q;
  logic [3:0][3:0]                   job_read_q;
  logic [3:0][4:0]                   job_count_q;
  logic                              columns_none;

  assign columns_none = cfg_columns == 7'd0;

  always_comb begin
    for (int w = 0; w < NUM_LANES; w++) begin
      fill_side[w] = fill_side_q[w];
      fill_ready[w] = !bank_full_q[w][fill_side_q[w]] && !(walking_q[w] && (walking_side_q[w] == fill_side_q[w]));
      other_ready[w] = !bank_full_q[w][!fill_side_q[w]] && !(walking_q[w] && (walking_side_q[w] != fill_side_q[w]));
      job_valid[w] = job_count_q[w] != 5'd0;
      job_side[w] = job_queue_q[w][job_read_q[w]][5];
      job_rows[w] = job_queue_q[w][job_read_q[w]][4:0];
    end
  end

  // A lane with rows moves the ingest to its other bank and hands the filled
  // one to its walker. Without passes the bank is released at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_side_q <= '0;
      bank_full_q <= '0;
      walking_q <= '0;
      walking_side_q <= '0;
      job_held_q <= '0;
      job_write_q <= '0;
      job_read_q <= '0;
      job_count_q <= '0;
    end else begin
      for (int w = 0; w < NUM_LANES; w++) begin
        if (lane_close[w] && (lane_rows[w] != 5'd0)) begin
          fill_side_q[w] <= !fill_side_q[w];
          if (!columns_none) bank_full_q[w][fill_side_q[w]] <= 1'b1;
        end
        if (lane_close[w] && !columns_none) begin
          job_write_q[w] <= job_write_q[w] + 4'd1;
        end
        job_count_q[w] <= job_count_q[w] + 5'(lane_close[w] && !columns_none) - 5'(job_take[w]);

        if (job_take[w]) begin
          job_read_q[w] <= job_read_q[w] + 4'd1;
          if (job_rows[w] != 5'd0) bank_full_q[w][job_side[w]] <= 1'b0;
        end

        if (job_take[w]) begin
          job_held_q[w] <= 1'b1;
          walking_q[w] <= job_rows[w] != 5'd0;
          walking_side_q[w] <= job_side[w];
        end else if (job_done[w]) begin
          job_held_q[w] <= 1'b0;
          walking_q[w] <= 1'b0;
        end
      end
    end
  end

  // a lane without rows gives its walker a job without a bank
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_LANES; w++) begin
      if (lane_close[w] && !columns_none) begin
        job_queue_q[w][job_write_q[w]] <= {(lane_rows[w] != 5'd0) && fill_side_q[w], lane_rows[w]};
      end
    end
  end

  // ==========================================================================
  // Group records
  // ==========================================================================
  logic [QUEUE_DEPTH-1:0][8:0] group_queue_q;
  logic [3:0]                  group_write_q;
  logic [3:0]                  group_read_q;
  logic [4:0]                  group_count_q;
  logic                        group_push;

  assign group_push = group_close && !columns_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write_q <= 4'd0;
      group_read_q <= 4'd0;
      group_count_q <= 5'd0;
    end else begin
      group_write_q <= group_write_q + 4'(group_push);
      group_read_q <= group_read_q + 4'(build_group_take);
      group_count_q <= group_count_q + 5'(group_push) - 5'(build_group_take);
    end
  end

  always_ff @(posedge clk) begin
    if (group_push) begin
      group_queue_q[group_write_q] <= {group_rows, group_first_lane};
    end
  end

  assign build_group_valid = group_count_q != 5'd0;
  assign build_group_rows = group_queue_q[group_read_q][8:2];
  assign build_group_first_lane = group_queue_q[group_read_q][1:0];

  // ==========================================================================
  // Descriptor fetch
  // ==========================================================================
  // One descriptor read is in flight at a time, and it is issued only when
  // the pass under construction can take it. A descriptor that does not join
  // the pass is kept and starts the next one.
  typedef enum logic [1:0] {
    BUILD_EMPTY,
    BUILD_ACTIVE,
    BUILD_DONE
  } build_state_t;

  build_state_t build_state_q;
  build_state_t build_state_next;
  pass_t        build_q;
  pass_t        build_next;
  logic [2:0]   build_leaves_q;
  logic [2:0]   build_leaves_next;
  logic [5:0]   fetch_index_q;
  logic         inflight_q;
  logic [5:0]   inflight_index_q;
  logic         carry_valid_q;
  logic         carry_valid_next;
  logic [27:0]  carry_q;
  logic [5:0]   carry_index_q;
  logic [5:0]   last_index;

  // current descriptor
  logic         current_valid;
  logic [27:0]  current;
  logic [5:0]   current_index;
  logic [1:0]   current_level;
  logic [5:0]   current_leaf_step;
  logic         current_array;
  logic         current_last;
  logic         current_joins;
  logic [2:0]   shared_mask;

  // offered pass
  logic         pass_valid_q;
  pass_t        pass_q;
  logic [4:0]   taken_q;
  logic [4:0]   taken_next;
  logic         offer;

  assign last_index = 6'(cfg_columns - 7'd1);

  always_comb begin
    current_valid = inflight_q || (carry_valid_q && (build_state_q == BUILD_EMPTY));
    current = inflight_q ? desc_data : carry_q;
    current_index = inflight_q ? inflight_index_q : carry_index_q;
    current_level = current[25:24];
    current_leaf_step = current[6 * current_level +: 6];
    current_array = current_leaf_step == STEP_ARRAY;
    current_last = current_index == last_index;

    // shared steps are the codes below the leaf level
    for (int k = 0; k < MAX_DEPTH - 1; k++) begin
      shared_mask[k] = 2'(k) < current_level;
    end
    current_joins = (build_state_q == BUILD_ACTIVE)
                 && (current_level == 2'(build_q.depth - 3'd1))
                 && !current_array
                 && (build_leaves_q != 3'd0)
                 && (((current[5:0] == build_q.step[0]) || !shared_mask[0])
                  && ((current[11:6] == build_q.step[1]) || !shared_mask[1])
                  && ((current[17:12] == build_q.step[2]) || !shared_mask[2]));
  end

  always_comb begin
    build_state_next = build_state_q;
    build_next = build_q;
    build_leaves_next = build_leaves_q;
    carry_valid_next = carry_valid_q;
    offer = 1'b0;

    unique case (build_state_q)
      BUILD_EMPTY: begin
        if (current_valid) begin
          build_next = '0;
          build_next.first_column = current_index;
          build_next.leaves = 4'd1;
          build_next.depth = {1'b0, current_level} + 3'd1;
          build_next.step[0] = shared_mask[0] ? current[5:0] : 6'd0;
          build_next.step[1] = shared_mask[1] ? current[11:6] : 6'd0;
          build_next.step[2] = shared_mask[2] ? current[17:12] : 6'd0;
          build_next.leaf_step[0] = current_leaf_step;
          build_next.leaf_width[0] = current[27:26];
          build_next.last = current_last;
          build_leaves_next = 3'd1;
          carry_valid_next = 1'b0;
          build_state_next = (current_array || current_last) ? BUILD_DONE : BUILD_ACTIVE;
        end
      end

      BUILD_ACTIVE: begin
        if (current_valid) begin
          if (current_joins) begin
            build_next.leaves = {1'b0, build_leaves_q} + 4'd1;
            build_next.leaf_step[build_leaves_q] = current_leaf_step;
            build_next.leaf_width[build_leaves_q] = current[27:26];
            build_next.last = current_last;
            build_leaves_next = build_leaves_q + 3'd1;
            if (current_last || (build_leaves_q == 3'(MAX_LEAVES - 1))) build_state_next = BUILD_DONE;
          end else begin
            carry_valid_next = 1'b1;
            build_state_next = BUILD_DONE;
          end
        end
      end

      default: begin
        if (!pass_valid_q) begin
          offer = 1'b1;
          build_state_next = BUILD_EMPTY;
        end
      end
    endcase

    desc_read = !columns_none
             && !cfg_changed
             && !inflight_q
             && !carry_valid_next
             && (build_state_next != BUILD_DONE);
    desc_index = fetch_index_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_state_q <= BUILD_EMPTY;
      fetch_index_q <= 6'd0;
      inflight_q <= 1'b0;
      carry_valid_q <= 1'b0;
    end else if (cfg_changed) begin
      build_state_q <= BUILD_EMPTY;
      fetch_index_q <= 6'd0;
      inflight_q <= 1'b0;
      carry_valid_q <= 1'b0;
    end else begin
      build_state_q <= build_state_next;
      inflight_q <= desc_read;
      carry_valid_q <= carry_valid_next;
      if (desc_read) begin
        fetch_index_q <= (fetch_index_q == last_index) ? 6'd0 : fetch_index_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    build_q <= build_next;
    build_leaves_q <= build_leaves_next;
    if (desc_read) begin
      inflight_index_q <= fetch_index_q;
    end
    if (inflight_q && !current_joins && (build_state_q == BUILD_ACTIVE)) begin
      carry_q <= desc_data;
      carry_index_q <= inflight_index_q;
    end
  end

  // ==========================================================================
  // Pass offer
  // ==========================================================================
  // The pass stays offered until all four walkers and the builder have taken
  // it, then pass_valid is low for at least one cycle. A taker takes at most
  // once while pass_valid stays high.
  always_comb begin
    taken_next = taken_q | {pass_take_build, pass_take};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_changed) begin
      pass_valid_q <= 1'b0;
      taken_q <= '0;
    end else if (pass_valid_q) begin
      if (taken_next == 5'b11111) begin
        pass_valid_q <= 1'b0;
        taken_q <= '0;
      end else begin
        taken_q <= taken_next;
      end
    end else if (offer) begin
      pass_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      pass_q <= build_q;
    end
  end

  assign pass_valid = pass_valid_q;
  assign pass = pass_q;

  // ==========================================================================
  // Status
  // ==========================================================================
  // The pass fetched ahead does not count, because a schema write while idle
  // discards it anyway.
  always_comb begin
    idle = (bank_full_q == '0) && (walking_q == '0) && (job_held_q == '0) && (group_count_q == 5'd0);
    for (int w = 0; w < NUM_LANES; w++) begin
      if (job_count_q[w] != 5'd0) idle = 1'b0;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|{pass_take_build, pass_take}) || pass_valid_q);
      assert ((taken_q & {pass_take_build, pass_take}) == 5'd0);
      assert (!build_group_take || build_group_valid);
      assert ((group_count_q < 5'(QUEUE_DEPTH)) || !group_push);
      assert (!cfg_changed || idle);
      for (int w = 0; w < NUM_LANES; w++) begin
        assert (!job_take[w] || job_valid[w]);
        assert (!job_done[w] || job_held_q[w]);
        assert ((job_count_q[w] < 5'(QUEUE_DEPTH)) || !lane_close[w] || columns_none);
        assert (!(lane_close[w] && (lane_rows[w] != 5'd0)) || fill_ready[w]);
      end
    end
  end

endmodule
