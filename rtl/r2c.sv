// ============================================================================
// r2c.sv : row-to-columnar converter top
// ============================================================================

module r2c
  import r2c_pkg::*;
#(
  parameter int NUM_WALKERS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // row input
  input  logic         row_tvalid,
  output logic         row_tready,
  input  logic [255:0] row_tdata,
  input  logic [31:0]  row_tkeep,
  input  logic         row_tlast,
  input  logic         row_tuser,

  // column output
  output logic         col_tvalid,
  input  logic         col_tready,
  output logic [255:0] col_tdata,
  output logic [31:0]  col_tkeep,
  output logic         col_tlast,
  output logic [5:0]   col_tid,
  output logic [7:0]   col_tuser,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  // scan_en also holds every clock gate open during shift. The chains are
  // stitched in the layout, which connects scan_in.
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Parameter check
  // ==========================================================================
  if (NUM_WALKERS < 3 || NUM_WALKERS > 6) begin : g_num_walkers_check
    $error("r2c: NUM_WALKERS is %0d, outside 3 to 6", NUM_WALKERS);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_n;
  logic ahb_rst_n;

  r2c_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  r2c_reset_sync u_ahb_reset (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_n       (ahb_rst_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================
  // configuration
  logic                         cfg_enable;
  logic [6:0]                   cfg_group;
  logic [6:0]                   cfg_columns;
  logic                         cfg_changed;
  logic                         cfg_busy;
  logic                         sram_clock_on;
  logic                         cfg_request;
  logic                         cfg_write;
  logic [5:0]                   cfg_index;
  logic [27:0]                  cfg_wdata;
  logic                         cfg_ack;
  logic [27:0]                  cfg_rdata;

  // ingest to row buffer and walk control
  logic                         ingest_ready;
  logic [3:0]                   write;
  logic [3:0]                   write_side;
  logic [3:0][7:0]              write_addr;
  logic [3:0][63:0]             write_data;
  logic [3:0]                   fill_side;
  logic [3:0]                   fill_ready;
  logic [3:0]                   other_ready;
  logic [3:0]                   lane_close;
  logic [3:0][4:0]              lane_rows;
  logic                         group_close;
  logic [6:0]                   group_rows;
  logic [1:0]                   group_first_lane;

  // walkers
  logic [3:0]                   read;
  logic [3:0]                   read_side;
  logic [3:0][7:0]              read_addr;
  logic [3:0][63:0]             read_data;
  logic [3:0]                   job_valid;
  logic [3:0]                   job_side;
  logic [3:0][4:0]              job_rows;
  logic [3:0]                   job_take;
  logic [3:0]                   job_done;
  logic                         pass_valid;
  pass_t                        pass;
  logic [3:0]                   pass_take;
  logic [3:0][1:0]              item_count;
  item_t [3:0][1:0]             item_head;
  logic [3:0][1:0]              item_pop;

  // walk control to column builder and schema store
  logic                         pass_take_build;
  logic                         build_group_valid;
  logic [6:0]                   build_group_rows;
  logic [1:0]                   build_group_first_lane;
  logic                         build_group_take;
  logic                         desc_read;
  logic [5:0]                   desc_index;
  logic [27:0]                  desc_data;

  // column builder to column buffer
  logic [1:0]                   value_ready;
  logic [1:0][6:0]              value_ready_block;
  logic [1:0]                   value_take;
  logic [1:0]                   validity_ready;
  logic [1:0][3:0]              validity_ready_block;
  logic [1:0]                   validity_take;
  logic [1:0]                   value_write;
  logic [1:0][6:0]              value_write_block;
  logic [1:0][3:0]              value_write_word;
  logic [1:0][63:0]             value_write_data;
  logic [1:0]                   validity_write;
  logic [1:0][3:0]              validity_write_block;
  logic [1:0][3:0]              validity_write_word;
  logic [1:0][63:0]             validity_write_data;
  logic [3:0]                   close_push;
  logic [3:0][7:0]              close_block;
  logic [3:0][4:0]              close_count;
  logic [3:0][5:0]              close_tid;
  logic [3:0][5:0]              close_user;
  logic                         buffer_hold;

  // column buffer to drain
  logic                         drain_valid;
  logic                         queue_valid;
  logic [7:0]                   queue_block;
  logic [4:0]                   queue_count;
  logic [5:0]                   queue_tid;
  logic [5:0]                   queue_user;
  logic                         queue_pop;
  logic                         drain_read_request;
  logic [7:0]                   drain_read_block;
  logic [3:0]                   drain_read_word;
  logic                         drain_read_grant;
  logic [3:0][63:0]             value_read_data;
  logic [63:0]                  validity_read_data;
  logic                         free;
  logic [7:0]                   free_block;

  // status and counters
  logic                         ingest_idle;
  logic                         walk_idle;
  logic [NUM_WALKERS-1:0]       walker_idle;
  logic                         build_idle;
  logic                         drain_idle;
  logic                         count_row;
  logic                         count_discard;
  logic [NUM_WALKERS-1:0]       count_check_error;
  logic                         count_block;
  logic [NUM_WALKERS-1:0]       count_read;

  // ==========================================================================
  // Ingest and row buffer
  // ==========================================================================
  r2c_ingest u_ingest (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_tvalid       (row_tvalid),
    .row_tready       (ingest_ready),
    .row_tdata        (row_tdata),
    .row_tkeep        (row_tkeep),
    .row_tlast        (row_tlast),
    .row_tuser        (row_tuser),
    .cfg_enable       (cfg_enable),
    .cfg_group        (cfg_group),
    .cfg_busy         (cfg_busy),
    .write            (write),
    .write_side       (write_side),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .fill_side        (fill_side),
    .fill_ready       (fill_ready),
    .other_ready      (other_ready),
    .lane_close       (lane_close),
    .lane_rows        (lane_rows),
    .group_close      (group_close),
    .group_rows       (group_rows),
    .group_first_lane (group_first_lane),
    .idle             (ingest_idle),
    .count_row        (count_row),
    .count_discard    (count_discard)
  );

  r2c_rowbuf u_rowbuf (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sram_clock_on (sram_clock_on),
    .write         (write),
    .write_side    (write_side),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .read          (read),
    .read_side     (read_side),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Walkers and walk control
  // ==========================================================================
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    r2c_walker #(
      .INDEX (w)
    ) u_walker (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .job_valid   (job_valid[w]),
      .job_side    (job_side[w]),
      .job_rows    (job_rows[w]),
      .job_take    (job_take[w]),
      .job_done    (job_done[w]),
      .pass_valid  (pass_valid),
      .pass        (pass),
      .pass_take   (pass_take[w]),
      .read        (read[w]),
      .read_side   (read_side[w]),
      .read_addr   (read_addr[w]),
      .read_data   (read_data[w]),
      .item_count  (item_count[w]),
      .item_head   (item_head[w]),
      .item_pop    (item_pop[w]),
      .idle        (walker_idle[w]),
      .count_read  (count_read[w]),
      .count_error (count_check_error[w])
    );
  end

  r2c_walk_ctrl u_walk_ctrl (
    .clk                    (core_clk),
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
    .idle                   (walk_idle)
  );

  r2c_schema u_schema (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sram_clock_on (sram_clock_on),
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

  // ==========================================================================
  // Column build, buffers and drain
  // ==========================================================================
  r2c_colbuild u_colbuild (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .item_count           (item_count),
    .item_head            (item_head),
    .item_pop             (item_pop),
    .pass_valid           (pass_valid),
    .pass                 (pass),
    .pass_take_build      (pass_take_build),
    .group_valid          (build_group_valid),
    .group_rows           (build_group_rows),
    .group_first_lane     (build_group_first_lane),
    .group_take           (build_group_take),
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
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .sram_clock_on        (sram_clock_on),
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
    .read_request         (drain_read_request),
    .read_block           (drain_read_block),
    .read_word            (drain_read_word),
    .read_grant           (drain_read_grant),
    .value_read_data      (value_read_data),
    .validity_read_data   (validity_read_data),
    .free                 (free),
    .free_block           (free_block)
  );

  r2c_drain u_drain (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .col_tvalid         (drain_valid),
    .col_tready         (col_tready),
    .col_tdata          (col_tdata),
    .col_tkeep          (col_tkeep),
    .col_tlast          (col_tlast),
    .col_tid            (col_tid),
    .col_tuser          (col_tuser),
    .queue_valid        (queue_valid),
    .queue_block        (queue_block),
    .queue_count        (queue_count),
    .queue_tid          (queue_tid),
    .queue_user         (queue_user),
    .queue_pop          (queue_pop),
    .read_request       (drain_read_request),
    .read_block         (drain_read_block),
    .read_word          (drain_read_word),
    .read_grant         (drain_read_grant),
    .value_read_data    (value_read_data),
    .validity_read_data (validity_read_data),
    .free               (free),
    .free_block         (free_block),
    .count_block        (count_block),
    .idle               (drain_idle)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  r2c_ahb #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_ahb (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hrst_n            (ahb_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .cfg_enable        (cfg_enable),
    .cfg_group         (cfg_group),
    .cfg_columns       (cfg_columns),
    .cfg_changed       (cfg_changed),
    .cfg_busy          (cfg_busy),
    .sram_clock_on     (sram_clock_on),
    .cfg_request       (cfg_request),
    .cfg_write         (cfg_write),
    .cfg_index         (cfg_index),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .ingest_idle       (ingest_idle),
    .walk_idle         (walk_idle),
    .walker_idle       (walker_idle),
    .build_idle        (build_idle),
    .drain_idle        (drain_idle),
    .count_row         (count_row),
    .count_discard     (count_discard),
    .count_check_error (count_check_error),
    .count_block       (count_block),
    .count_read        (count_read),
    .test_mode         (test_mode)
  );

  // ==========================================================================
  // Ports gated by the core reset
  // ==========================================================================
  // The raw core_rst_n gates both handshakes, so that no beat completes on
  // the edge at which the reset is first seen, before the synchronized reset
  // has cleared the units. This is the only logic between a reset port and
  // an output.
  assign row_tready = ingest_ready && core_rst_n;
  assign col_tvalid = drain_valid && core_rst_n;

  assign scan_out = '0;

endmodule
