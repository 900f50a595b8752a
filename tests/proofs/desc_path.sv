// ============================================================================
// desc_path.sv : walk control and schema store, wired as in r2c
// ============================================================================

module r2c_desc_path
  import r2c_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [6:0]      cfg_columns,
  input  logic            cfg_changed,
  input  logic            cfg_request,
  input  logic            cfg_write,
  input  logic [5:0]      cfg_index,
  input  logic [27:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic [27:0]     cfg_rdata,
  output logic [3:0]      fill_side,
  output logic [3:0]      fill_ready,
  output logic [3:0]      other_ready,
  input  logic [3:0]      lane_close,
  input  logic [3:0][4:0] lane_rows,
  input  logic            group_close,
  input  logic [6:0]      group_rows,
  input  logic [1:0]      group_first_lane,
  output logic [3:0]      job_valid,
  output logic [3:0]      job_side,
  output logic [3:0][4:0] job_rows,
  input  logic [3:0]      job_take,
  input  logic [3:0]      job_done,
  output logic            pass_valid,
  output pass_t           pass,
  input  logic [3:0]      pass_take,
  input  logic            pass_take_build,
  output logic            build_group_valid,
  output logic [6:0]      build_group_rows,
  output logic [1:0]      build_group_first_lane,
  input  logic            build_group_take,
  output logic            idle
);

  logic        desc_read;
  logic [5:0]  desc_index;
  logic [27:0] desc_data;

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
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sram_clock_on (1'b0),
    .desc_read     (desc_read),
    .desc_index    (desc_index),
    .desc_data     (desc_data),
    .cfg_request   (cfg_request),
    .cfg_write     (cfg_write),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

endmodule
