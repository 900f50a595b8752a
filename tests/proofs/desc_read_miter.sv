// ============================================================================
// desc_read_miter.sv : walk control and schema store against mutant 18
// ============================================================================

// Both versions start from one state and see the same inputs, with
// cfg_request low whenever cfg_changed is high (ahb_changed.sby). Every
// register must then stay equal, except the macro's read register and the
// index of the read in flight, which must be equal whenever they are used.
module desc_read_miter
  import r2c_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic [6:0]      cfg_columns,
  input logic            cfg_changed,
  input logic            cfg_request,
  input logic            cfg_write,
  input logic [5:0]      cfg_index,
  input logic [27:0]     cfg_wdata,
  input logic [3:0]      lane_close,
  input logic [3:0][4:0] lane_rows,
  input logic            group_close,
  input logic [6:0]      group_rows,
  input logic [1:0]      group_first_lane,
  input logic [3:0]      job_take,
  input logic [3:0]      job_done,
  input logic [3:0]      pass_take,
  input logic            pass_take_build,
  input logic            build_group_take
);

  // ==========================================================================
  // Two versions
  // ==========================================================================
  typedef struct packed {
    logic            cfg_ack;
    logic [27:0]     cfg_rdata;
    logic [3:0]      fill_side;
    logic [3:0]      fill_ready;
    logic [3:0]      other_ready;
    logic [3:0]      job_valid;
    logic [3:0]      job_side;
    logic [3:0][4:0] job_rows;
    logic            pass_valid;
    pass_t           pass;
    logic            build_group_valid;
    logic [6:0]      build_group_rows;
    logic [1:0]      build_group_first_lane;
    logic            idle;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  r2c_desc_path gold (
    .clk (clk), .rst_n (rst_n), .cfg_columns (cfg_columns), .cfg_changed (cfg_changed),
    .cfg_request (cfg_request), .cfg_write (cfg_write), .cfg_index (cfg_index), .cfg_wdata (cfg_wdata),
    .cfg_ack (gold_out.cfg_ack), .cfg_rdata (gold_out.cfg_rdata),
    .fill_side (gold_out.fill_side), .fill_ready (gold_out.fill_ready), .other_ready (gold_out.other_ready),
    .lane_close (lane_close), .lane_rows (lane_rows), .group_close (group_close),
    .group_rows (group_rows), .group_first_lane (group_first_lane),
    .job_valid (gold_out.job_valid), .job_side (gold_out.job_side), .job_rows (gold_out.job_rows),
    .job_take (job_take), .job_done (job_done),
    .pass_valid (gold_out.pass_valid), .pass (gold_out.pass), .pass_take (pass_take),
    .pass_take_build (pass_take_build),
    .build_group_valid (gold_out.build_group_valid), .build_group_rows (gold_out.build_group_rows),
    .build_group_first_lane (gold_out.build_group_first_lane), .build_group_take (build_group_take),
    .idle (gold_out.idle)
  );

  r2c_desc_path_mutant gate (
    .clk (clk), .rst_n (rst_n), .cfg_columns (cfg_columns), .cfg_changed (cfg_changed),
    .cfg_request (cfg_request), .cfg_write (cfg_write), .cfg_index (cfg_index), .cfg_wdata (cfg_wdata),
    .cfg_ack (gate_out.cfg_ack), .cfg_rdata (gate_out.cfg_rdata),
    .fill_side (gate_out.fill_side), .fill_ready (gate_out.fill_ready), .other_ready (gate_out.other_ready),
    .lane_close (lane_close), .lane_rows (lane_rows), .group_close (group_close),
    .group_rows (group_rows), .group_first_lane (group_first_lane),
    .job_valid (gate_out.job_valid), .job_side (gate_out.job_side), .job_rows (gate_out.job_rows),
    .job_take (job_take), .job_done (job_done),
    .pass_valid (gate_out.pass_valid), .pass (gate_out.pass), .pass_take (pass_take),
    .pass_take_build (pass_take_build),
    .build_group_valid (gate_out.build_group_valid), .build_group_rows (gate_out.build_group_rows),
    .build_group_first_lane (gate_out.build_group_first_lane), .build_group_take (build_group_take),
    .idle (gate_out.idle)
  );

  // ==========================================================================
  // Registers compared
  // ==========================================================================
  logic walk_same;
  logic schema_same;
  logic used_same;

  assign walk_same = gold.u_walk_ctrl.fill_side_q    == gate.u_walk_ctrl.fill_side_q
                  && gold.u_walk_ctrl.bank_full_q    == gate.u_walk_ctrl.bank_full_q
                  && gold.u_walk_ctrl.walking_q      == gate.u_walk_ctrl.walking_q
                  && gold.u_walk_ctrl.walking_side_q == gate.u_walk_ctrl.walking_side_q
                  && gold.u_walk_ctrl.job_held_q     == gate.u_walk_ctrl.job_held_q
                  && gold.u_walk_ctrl.job_queue_q    == gate.u_walk_ctrl.job_queue_q
                  && gold.u_walk_ctrl.job_write_q    == gate.u_walk_ctrl.job_write_q
                  && gold.u_walk_ctrl.job_read_q     == gate.u_walk_ctrl.job_read_q
                  && gold.u_walk_ctrl.job_count_q    == gate.u_walk_ctrl.job_count_q
                  && gold.u_walk_ctrl.group_queue_q  == gate.u_walk_ctrl.group_queue_q
                  && gold.u_walk_ctrl.group_write_q  == gate.u_walk_ctrl.group_write_q
                  && gold.u_walk_ctrl.group_read_q   == gate.u_walk_ctrl.group_read_q
                  && gold.u_walk_ctrl.group_count_q  == gate.u_walk_ctrl.group_count_q
                  && gold.u_walk_ctrl.build_state_q  == gate.u_walk_ctrl.build_state_q
                  && gold.u_walk_ctrl.build_q        == gate.u_walk_ctrl.build_q
                  && gold.u_walk_ctrl.build_leaves_q == gate.u_walk_ctrl.build_leaves_q
                  && gold.u_walk_ctrl.fetch_index_q  == gate.u_walk_ctrl.fetch_index_q
                  && gold.u_walk_ctrl.inflight_q     == gate.u_walk_ctrl.inflight_q
                  && gold.u_walk_ctrl.carry_valid_q  == gate.u_walk_ctrl.carry_valid_q
                  && gold.u_walk_ctrl.carry_q        == gate.u_walk_ctrl.carry_q
                  && gold.u_walk_ctrl.carry_index_q  == gate.u_walk_ctrl.carry_index_q
                  && gold.u_walk_ctrl.pass_valid_q   == gate.u_walk_ctrl.pass_valid_q
                  && gold.u_walk_ctrl.taken_q        == gate.u_walk_ctrl.taken_q
                  && gold.u_walk_ctrl.pass_q         == gate.u_walk_ctrl.pass_q;

  assign schema_same = gold.u_schema.state_q          == gate.u_schema.state_q
                    && gold.u_schema.cfg_was_read_q   == gate.u_schema.cfg_was_read_q
                    && gold.u_schema.cfg_rdata_q      == gate.u_schema.cfg_rdata_q
                    && gold.u_schema.u_sram.u_macro.mem == gate.u_schema.u_sram.u_macro.mem;

  // The read register is used by walk control in the cycle after its read,
  // and by the configuration port in CFG_DATA after a read
  localparam logic [1:0] CFG_DATA = 2'd1;

  assign used_same = (!gold.u_walk_ctrl.inflight_q
                      || (gold.u_walk_ctrl.inflight_index_q == gate.u_walk_ctrl.inflight_index_q
                          && gold.u_schema.u_sram.u_macro.rd_out == gate.u_schema.u_sram.u_macro.rd_out))
                  && (!(gold.u_schema.state_q == CFG_DATA && gold.u_schema.cfg_was_read_q)
                      || gold.u_schema.u_sram.u_macro.rd_out == gate.u_schema.u_sram.u_macro.rd_out);

  // ==========================================================================
  // Start, environment and checks
  // ==========================================================================
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
`ifndef CONTROL
    request_not_with_change : assume (!(cfg_changed && cfg_request));
`endif
    if (!started) begin
      common_start : assume (walk_same && schema_same && used_same);
    end else begin
      walk_registers : assert (walk_same);
      schema_registers : assert (schema_same);
      registers_in_use : assert (used_same);
      outputs_equal : assert (gold_out == gate_out);
    end
  end

endmodule
