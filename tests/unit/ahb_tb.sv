// ============================================================================
// ahb_tb.sv : unit test of the AHB-Lite registers
// ============================================================================

`timescale 1ps / 1ps

module ahb_tb;

  localparam int NUM_WALKERS = 4;

  localparam logic [11:0] ADDR_CONTROL  = 12'h000;
  localparam logic [11:0] ADDR_GROUP    = 12'h004;
  localparam logic [11:0] ADDR_COLUMNS  = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_ROWS     = 12'h010;
  localparam logic [11:0] ADDR_DISCARDS = 12'h014;
  localparam logic [11:0] ADDR_ERRORS   = 12'h018;
  localparam logic [11:0] ADDR_BLOCKS   = 12'h01C;
  localparam logic [11:0] ADDR_READS    = 12'h020;
  localparam logic [11:0] ADDR_REVISION = 12'h024;
  localparam logic [11:0] ADDR_DESC     = 12'h100;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES  = 8;
  localparam int ACCESS_TIMEOUT    = 64;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  int seed;
  int core_phase;
  int ahb_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase = $urandom_range(1110, 0);
    ahb_phase  = $urandom_range(2221, 0);
  end

  initial begin
    #1;
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #556;
      core_clk = 1'b0;
      #555;
    end
  end

  initial begin
    #1;
    #(ahb_phase);
    forever begin
      hclk = 1'b1;
      #1111;
      hclk = 1'b0;
      #1111;
    end
  end

  logic core_rst_sync_n;
  logic ahb_rst_sync_n;

  r2c_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_sync_n)
  );

  r2c_reset_sync u_ahb_reset (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (1'b0),
    .rst_n       (ahb_rst_sync_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        other_stall = 1'b0;

  // single subordinate, except for a stall of another one
  assign ahb_hready = ahb_hreadyout && !other_stall;

  logic        cfg_enable;
  logic [6:0]  cfg_group;
  logic [6:0]  cfg_columns;
  logic        cfg_changed;
  logic        cfg_request;
  logic        cfg_write;
  logic [5:0]  cfg_index;
  logic [27:0] cfg_wdata;
  logic        cfg_ack = 1'b0;
  logic [27:0] cfg_rdata = '0;

  logic [7:0]  unit_idle = 8'hFF;

  logic                   count_row         = 1'b0;
  logic                   count_discard     = 1'b0;
  logic [NUM_WALKERS-1:0] count_check_error = '0;
  logic                   count_block       = 1'b0;
  logic [NUM_WALKERS-1:0] count_read        = '0;

  r2c_ahb #(
    .NUM_WALKERS (NUM_WALKERS)
  ) dut (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .hclk              (hclk),
    .hrst_n            (ahb_rst_sync_n),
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
    .cfg_request       (cfg_request),
    .cfg_write         (cfg_write),
    .cfg_index         (cfg_index),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .ingest_idle       (unit_idle[0]),
    .walk_idle         (unit_idle[1]),
    .walker_idle       (unit_idle[7:4]),
    .build_idle        (unit_idle[2]),
    .drain_idle        (unit_idle[3]),
    .count_row         (count_row),
    .count_discard     (count_discard),
    .count_check_error (count_check_error),
    .count_block       (count_block),
    .count_read        (count_read)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks   = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Schema store stand-in
  // ==========================================================================
  // Answers after 1 to 4 cycles, as the real store does when walk control
  // takes its port first, and holds the answer while stalled.
  logic [27:0] descriptor [64];
  bit          schema_stall = 1'b0;
  int          schema_delay = 0;

  initial begin
    for (int index = 0; index < 64; index++) begin
      descriptor[index] = 28'($urandom());
    end
  end

  always @(posedge core_clk) begin
    cfg_ack <= 1'b0;
    if (!core_rst_sync_n) begin
      schema_delay <= 0;
    end else if (cfg_request && !cfg_ack && !schema_stall) begin
      if (schema_delay == 0) begin
        cfg_ack      <= 1'b1;
        cfg_rdata    <= descriptor[cfg_index];
        schema_delay <= $urandom_range(3, 0);
        if (cfg_write) begin
          descriptor[cfg_index] <= cfg_wdata;
        end
      end else begin
        schema_delay <= schema_delay - 1;
      end
    end
  end

  // ==========================================================================
  // Counter events and their model
  // ==========================================================================
  bit          counting = 1'b0;
  logic [31:0] model_rows;
  logic [31:0] model_discards;
  logic [31:0] model_errors;
  logic [31:0] model_blocks;
  logic [31:0] model_reads;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      model_rows     <= '0;
      model_discards <= '0;
      model_errors   <= '0;
      model_blocks   <= '0;
      model_reads    <= '0;
    end else begin
      model_rows     <= model_rows + 32'(count_row);
      model_discards <= model_discards + 32'(count_discard);
      model_errors   <= model_errors + 32'(count_discard) + 32'($countones(count_check_error));
      model_blocks   <= model_blocks + 32'(count_block);
      model_reads    <= model_reads + 32'($countones(count_read));
    end
    if (counting) begin
      count_row         <= 1'($urandom());
      count_discard     <= 1'($urandom());
      count_check_error <= NUM_WALKERS'($urandom());
      count_block       <= 1'($urandom());
      count_read        <= NUM_WALKERS'($urandom());
    end else begin
      count_row         <= 1'b0;
      count_discard     <= 1'b0;
      count_check_error <= '0;
      count_block       <= 1'b0;
      count_read        <= '0;
    end
  end

  int changed_pulses = 0;

  always @(posedge core_clk) begin
    if (cfg_changed) begin
      changed_pulses++;
    end
  end

  // ==========================================================================
  // Bus protocol monitor
  // ==========================================================================
  logic previous_hreadyout = 1'b1;
  logic previous_hresp     = 1'b0;

  always @(posedge hclk) begin
    if (ahb_rst_sync_n) begin
      if (ahb_hresp && ahb_hreadyout) begin
        check(previous_hresp && !previous_hreadyout, "ERROR response without its first cycle");
      end
      if (previous_hresp && !previous_hreadyout) begin
        check(ahb_hresp && ahb_hreadyout, "ERROR response without its second cycle");
      end
    end
    previous_hreadyout <= ahb_hreadyout;
    previous_hresp     <= ahb_hresp;
  end

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    int          waits;
  } transfer_t;

  transfer_t queue [16];
  int        queue_count = 0;
  time       completion_time;

  task automatic add_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata);
    queue[queue_count].write     = write;
    queue[queue_count].addr      = addr;
    queue[queue_count].size      = size;
    queue[queue_count].wdata     = wdata;
    queue[queue_count].rdata     = 'x;
    queue[queue_count].error     = 1'b0;
    queue[queue_count].abandoned = 1'b0;
    queue[queue_count].waits     = 0;
    queue_count++;
  endtask

  // A manager with a synchronous reset drops to IDLE only after the first
  // reset edge, which late_idle stands for.
  bit late_idle = 1'b0;

  // The manager drives IDLE during hresetn, as AHB-Lite requires.
  task automatic present(input int index);
    if (index < queue_count && (hresetn || late_idle)) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = queue[index].addr;
      ahb_hwrite = queue[index].write;
      ahb_hsize  = queue[index].size;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr  = 12'($urandom());
      ahb_hwrite = 1'($urandom());
      ahb_hsize  = 3'($urandom());
    end
  endtask

  always @(negedge hresetn) begin
    if (!late_idle) begin
      present(queue_count);
    end
  end

  // Runs the queue back to back, each address phase in the last cycle of the
  // previous data phase. A falling hresetn abandons the transfer under way.
  task automatic run_queue();
    int   address_index = 0;
    int   data_index    = -1;
    logic ready;
    logic response;
    logic [31:0] read_data;

    // start in the first half of a cycle, so that its ready is sampled
    if (!hclk) begin
      @(posedge hclk);
      #100;
    end
    present(address_index);
    forever begin
      @(negedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      if (!(ready && !response && data_index >= 0 && !queue[data_index].write)) begin
        check(read_data == 32'd0, $sformatf("hrdata 0x%08h outside a read's last cycle", read_data));
      end

      @(posedge hclk);
      if (!hresetn) begin
        if (data_index >= 0) begin
          queue[data_index].abandoned = 1'b1;
        end
        #100;
        present(queue_count);
        break;
      end
      if (ready && !other_stall) begin
        if (data_index >= 0) begin
          queue[data_index].error = response;
          queue[data_index].rdata = read_data;
          completion_time         = $time;
        end
        if (address_index < queue_count) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end else if (data_index >= 0) begin
        queue[data_index].waits++;
        if (queue[data_index].waits > ACCESS_TIMEOUT) begin
          check(1'b0, $sformatf("access to 0x%03h never ends", queue[data_index].addr));
          present(queue_count);
          break;
        end
      end
      if (data_index < 0 && address_index >= queue_count) begin
        #100;
        present(queue_count);
        break;
      end

      #100;
      present(address_index);
      ahb_hwdata = (data_index >= 0) ? queue[data_index].wdata : $urandom();
    end
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    queue_count = 0;
    add_transfer(write, addr, size, wdata);
    run_queue();
    rdata = queue[0].rdata;
    error = queue[0].error;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error,
                              input logic [2:0] size = 3'd2);
    logic [31:0] rdata;
    bit          error;
    access(1'b1, addr, size, wdata, rdata, error);
    check(error == expect_error,
          $sformatf("write 0x%08h to 0x%03h size %0d: %s, expected %s", wdata, addr, size,
                    error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error,
                             input logic [2:0] size = 3'd2);
    logic [31:0] rdata;
    bit          error;
    access(1'b0, addr, size, 32'd0, rdata, error);
    check(error == expect_error,
          $sformatf("read of 0x%03h size %0d: %s, expected %s", addr, size,
                    error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (!expect_error && !error) begin
      check(rdata === expected, $sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #($urandom_range(1000, 10));
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #($urandom_range(1000, 10));
    core_rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #($urandom_range(2000, 10));
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #($urandom_range(2000, 10));
    hresetn = 1'b1;
  endtask

  // Outputs while hresetn is low, from the first edge on
  bit ahb_reset_edge = 1'b0;

  always @(posedge hclk) begin
    ahb_reset_edge <= !hresetn && !ahb_rst_sync_n;
  end

  always @(negedge hclk) begin
    if (!hresetn && ahb_reset_edge) begin
      check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == 32'd0, "outputs during hresetn");
    end
  end

  // delayed resets, for resets under way
  event core_reset_request;
  event ahb_reset_request;
  int   reset_delay = 0;
  bit   acknowledge_at_fall;
  time  core_fall_time;
  bit   reset_busy = 1'b0;

  always begin
    @(core_reset_request);
    reset_busy = 1'b1;
    repeat (reset_delay) @(posedge hclk);
    #($urandom_range(2000, 10));
    acknowledge_at_fall = dut.acknowledge_q;
    core_fall_time      = $time;
    core_rst_n          = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #($urandom_range(1000, 10));
    core_rst_n = 1'b1;
    reset_busy = 1'b0;
  end

  always begin
    @(ahb_reset_request);
    reset_busy = 1'b1;
    repeat (reset_delay) @(posedge hclk);
    #($urandom_range(2000, 10));
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #($urandom_range(2000, 10));
    hresetn    = 1'b1;
    reset_busy = 1'b0;
  end

  task automatic wait_reset_done();
    while (reset_busy) begin
      @(posedge hclk);
    end
    repeat (8) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    #100;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  logic [11:0] unused_addresses [12] = '{12'h02C, 12'h028, 12'h03C, 12'h040, 12'h0FC, 12'h200,
                                         12'h204, 12'hFFC, 12'h800, 12'h002, 12'h101, 12'h0A0};
  logic [27:0] saved [64];
  logic [31:0] rdata;
  bit          error;
  int          pulses_before;
  int          whole;
  int          none;
  int          okay_seen;
  int          error_seen;

  task automatic check_reset_values();
    read_expect(ADDR_CONTROL, 32'd0, 1'b0);
    read_expect(ADDR_GROUP, 32'd64, 1'b0);
    read_expect(ADDR_COLUMNS, 32'd0, 1'b0);
    read_expect(ADDR_STATUS, 32'd1, 1'b0);
    read_expect(ADDR_ROWS, 32'd0, 1'b0);
    read_expect(ADDR_DISCARDS, 32'd0, 1'b0);
    read_expect(ADDR_ERRORS, 32'd0, 1'b0);
    read_expect(ADDR_BLOCKS, 32'd0, 1'b0);
    read_expect(ADDR_READS, 32'd0, 1'b0);
  endtask

  task automatic check_descriptors_kept();
    for (int index = 0; index < 64; index += 7) begin
      read_expect(ADDR_DESC + 12'(4 * index), {4'd0, saved[index]}, 1'b0);
    end
  endtask

  initial begin : test_sequence
    logic [27:0] value;
    logic [27:0] old_value;

    // power-up, both resets at their minimum length
    #1;
    repeat (CORE_RESET_CYCLES + 2) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    #200;
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    #100;

    $display("ahb_tb: seed %0d, core phase %0d ps, hclk phase %0d ps", seed, core_phase, ahb_phase);

    // ---------------------------------------------------------------- reads
    check_reset_values();

    // ------------------------------------------------------ IDLE and BUSY
    pulses_before = changed_pulses;
    for (int cycle = 0; cycle < 6; cycle++) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = (cycle % 2) ? 2'b01 : 2'b00;
      ahb_haddr  = ADDR_GROUP;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      @(negedge hclk);
      if (cycle > 0) begin
        check(ahb_hreadyout && !ahb_hresp, "IDLE or BUSY is not a zero-wait OKAY");
        check(!dut.request_q, "IDLE or BUSY started a handshake");
      end
      @(posedge hclk);
      #100;
    end
    present(0);
    queue_count = 0;

    // an address phase while another subordinate stalls is not taken
    other_stall = 1'b1;
    ahb_hsel    = 1'b1;
    ahb_htrans  = 2'b10;
    ahb_haddr   = ADDR_GROUP;
    ahb_hwrite  = 1'b1;
    repeat (4) begin
      @(negedge hclk);
      check(ahb_hreadyout && !dut.request_q, "address phase taken without hready");
      @(posedge hclk);
    end
    #100;
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    other_stall = 1'b0;
    @(posedge hclk);
    #100;
    read_expect(ADDR_GROUP, 32'd64, 1'b0);

    // -------------------------------------------------------------- CONTROL
    write_expect(ADDR_CONTROL, 32'd1, 1'b0);
    check(cfg_enable == 1'b1, "CONTROL write did not set enable at once");
    read_expect(ADDR_CONTROL, 32'd1, 1'b0);
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
    check(cfg_enable == 1'b0, "CONTROL write did not clear enable");
    read_expect(ADDR_CONTROL, 32'd0, 1'b0);

    // ------------------------------------------------------- GROUP, COLUMNS
    pulses_before = changed_pulses;
    write_expect(ADDR_GROUP, 32'd1, 1'b0);
    check(cfg_group == 7'd1, "GROUP 1 not taken");
    write_expect(ADDR_GROUP, 32'd64, 1'b0);
    check(cfg_group == 7'd64, "GROUP 64 not taken");
    write_expect(ADDR_GROUP, 32'hFFFF_FF85, 1'b0);
    check(cfg_group == 7'd5, "GROUP unused bits not ignored");
    read_expect(ADDR_GROUP, 32'd5, 1'b0);
    write_expect(ADDR_GROUP, 32'd0, 1'b1);
    write_expect(ADDR_GROUP, 32'd65, 1'b1);
    write_expect(ADDR_GROUP, 32'd127, 1'b1);
    write_expect(ADDR_GROUP, 32'd128, 1'b1);
    check(cfg_group == 7'd5, "GROUP changed by a failed write");
    read_expect(ADDR_GROUP, 32'd5, 1'b0);

    write_expect(ADDR_COLUMNS, 32'd64, 1'b0);
    check(cfg_columns == 7'd64, "COLUMNS 64 not taken");
    write_expect(ADDR_COLUMNS, 32'd0, 1'b0);
    check(cfg_columns == 7'd0, "COLUMNS 0 not taken");
    write_expect(ADDR_COLUMNS, 32'd13, 1'b0);
    write_expect(ADDR_COLUMNS, 32'd65, 1'b1);
    write_expect(ADDR_COLUMNS, 32'd127, 1'b1);
    check(cfg_columns == 7'd13, "COLUMNS changed by a failed write");
    read_expect(ADDR_COLUMNS, 32'd13, 1'b0);
    check(changed_pulses - pulses_before == 6, $sformatf("%0d change pulses for 6 accepted writes",
                                                  changed_pulses - pulses_before));

    // ----------------------------------------------------------- descriptors
    pulses_before = changed_pulses;
    for (int index = 0; index < 64; index++) begin
      value = 28'($urandom());
      write_expect(ADDR_DESC + 12'(4 * index), {4'hF, value}, 1'b0);
      check(descriptor[index] == value, $sformatf("descriptor %0d not written", index));
      saved[index] = value;
    end
    check(changed_pulses - pulses_before == 64, "no change pulse for each descriptor write");
    for (int index = 0; index < 64; index++) begin
      read_expect(ADDR_DESC + 12'(4 * index), {4'd0, saved[index]}, 1'b0);
    end

    // ------------------------------------------------------------- not idle
    for (int flag = 0; flag < 8; flag++) begin
      unit_idle = ~(8'b0000_0001 << flag);
      repeat (3) @(posedge core_clk);
      pulses_before = changed_pulses;
      read_expect(ADDR_STATUS, 32'd0, 1'b0);
      write_expect(ADDR_GROUP, 32'd9, 1'b1);
      write_expect(ADDR_COLUMNS, 32'd9, 1'b1);
      write_expect(ADDR_DESC + 12'(4 * flag), 32'h0ABC_DEF0, 1'b1);
      check(descriptor[flag] == saved[flag], "descriptor written while not idle");
      read_expect(ADDR_DESC + 12'(4 * flag), {4'd0, saved[flag]}, 1'b0);
      write_expect(ADDR_CONTROL, 32'd1, 1'b0);
      check(cfg_enable, "CONTROL refused while not idle");
      write_expect(ADDR_CONTROL, 32'd0, 1'b0);
      check(cfg_group == 7'd5 && cfg_columns == 7'd13, "configuration changed while not idle");
      check(changed_pulses == pulses_before, "change pulse while not idle");
    end
    unit_idle = 8'hFF;
    repeat (3) @(posedge core_clk);
    read_expect(ADDR_STATUS, 32'd1, 1'b0);

    // ------------------------------------------------- read-only and unused
    write_expect(ADDR_STATUS, 32'd0, 1'b1);
    write_expect(ADDR_ROWS, 32'd5, 1'b1);
    write_expect(ADDR_DISCARDS, 32'd5, 1'b1);
    write_expect(ADDR_ERRORS, 32'd5, 1'b1);
    write_expect(ADDR_BLOCKS, 32'd5, 1'b1);
    write_expect(ADDR_READS, 32'd5, 1'b1);
    write_expect(ADDR_REVISION, 32'd5, 1'b1);
    read_expect(ADDR_STATUS, 32'd1, 1'b0);
    read_expect(ADDR_REVISION, 32'h5232_1200, 1'b0);
    read_expect(ADDR_ROWS, 32'd0, 1'b0);
    read_expect(ADDR_READS, 32'd0, 1'b0);

    foreach (unused_addresses[item]) begin
      write_expect(unused_addresses[item], 32'd1, 1'b1);
      read_expect(unused_addresses[item], 32'd0, 1'b1);
    end
    read_expect(ADDR_GROUP, 32'd5, 1'b0);
    read_expect(ADDR_CONTROL, 32'd0, 1'b0);

    // ---------------------------------------------------------------- sizes
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        write_expect(ADDR_GROUP, 32'd7, 1'b1, 3'(size));
        write_expect(ADDR_CONTROL, 32'd1, 1'b1, 3'(size));
        write_expect(ADDR_DESC, 32'd7, 1'b1, 3'(size));
        read_expect(ADDR_GROUP, 32'd5, 1'b1, 3'(size));
        read_expect(ADDR_DESC + 12'h0FC, 32'd0, 1'b1, 3'(size));
      end
    end
    check(cfg_group == 7'd5 && !cfg_enable && descriptor[0] == saved[0], "write of a wrong size took effect");

    // ------------------------------------------------------- back to back
    queue_count = 0;
    add_transfer(1'b0, ADDR_GROUP, 3'd2, 32'd0);
    add_transfer(1'b1, ADDR_COLUMNS, 3'd2, 32'd21);
    add_transfer(1'b1, ADDR_ROWS, 3'd2, 32'd3);
    add_transfer(1'b0, ADDR_COLUMNS, 3'd2, 32'd0);
    add_transfer(1'b0, 12'h300, 3'd2, 32'd0);
    add_transfer(1'b0, ADDR_DESC + 12'h008, 3'd2, 32'd0);
    add_transfer(1'b1, ADDR_CONTROL, 3'd1, 32'd1);
    add_transfer(1'b0, ADDR_STATUS, 3'd2, 32'd0);
    run_queue();
    check(!queue[0].error && queue[0].rdata == 32'd5, "back to back: GROUP read");
    check(!queue[1].error, "back to back: COLUMNS write");
    check(queue[2].error, "back to back: ROWS write");
    check(!queue[3].error && queue[3].rdata == 32'd21, "back to back: COLUMNS read");
    check(queue[4].error, "back to back: unused address");
    check(!queue[5].error && queue[5].rdata == {4'd0, saved[2]}, "back to back: descriptor read");
    check(queue[6].error, "back to back: byte write");
    check(!queue[7].error && queue[7].rdata == 32'd1, "back to back: STATUS read");

    // ------------------------------------------------------------- counters
    counting = 1'b1;
    repeat (500 + $urandom_range(300, 0)) @(posedge core_clk);
    #10;
    counting = 1'b0;
    repeat (4) @(posedge core_clk);
    #10;
    check(model_reads > 32'd500, "counter events too few");
    read_expect(ADDR_ROWS, model_rows, 1'b0);
    read_expect(ADDR_DISCARDS, model_discards, 1'b0);
    read_expect(ADDR_ERRORS, model_errors, 1'b0);
    read_expect(ADDR_BLOCKS, model_blocks, 1'b0);
    read_expect(ADDR_READS, model_reads, 1'b0);

    // counting goes on during accesses
    counting = 1'b1;
    repeat (5) begin
      read_expect(ADDR_STATUS, 32'd1, 1'b0);
    end
    counting = 1'b0;
    repeat (4) @(posedge core_clk);
    #10;
    read_expect(ADDR_ERRORS, model_errors, 1'b0);
    read_expect(ADDR_READS, model_reads, 1'b0);

    // ------------------------------------------------------ core reset alone
    write_expect(ADDR_CONTROL, 32'd1, 1'b0);
    write_expect(ADDR_GROUP, 32'd33, 1'b0);
    fork
      core_reset_pulse();
      begin
        repeat (3) @(posedge hclk);
        #100;
        // every access that starts while the core reset is asserted
        for (int item = 0; !core_rst_n; item++) begin
          case (item % 3)
            0: write_expect(ADDR_CONTROL, 32'd1, 1'b1);
            1: read_expect(ADDR_GROUP, 32'd0, 1'b1);
            default: read_expect(ADDR_DESC, 32'd0, 1'b1);
          endcase
        end
      end
    join
    // the first access after a release, in the first hclk cycle
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(posedge hclk);
    #100;
    core_rst_n = 1'b1;
    access(1'b0, ADDR_GROUP, 3'd2, 32'd0, rdata, error);
    check(error || rdata == 32'd64, "first read after the core reset");
    $display("ahb_tb: access in the first hclk cycle after the core reset: %s", error ? "ERROR" : "OKAY");
    for (int attempt = 0; attempt < 6 && error; attempt++) begin
      access(1'b0, ADDR_GROUP, 3'd2, 32'd0, rdata, error);
    end
    check(!error, "accesses still end in ERROR after the core reset");
    check_reset_values();
    check_descriptors_kept();
    check(!cfg_enable && cfg_group == 7'd64 && cfg_columns == 7'd0, "configuration outputs after the core reset");

    // -------------------------------------- core reset under an access
    // An access held in the core by a stalled schema store always ends with
    // ERROR and writes nothing.
    write_expect(ADDR_CONTROL, 32'd1, 1'b0);
    for (int trial = 0; trial < 4; trial++) begin
      schema_stall = 1'b1;
      reset_delay  = 4 + trial;
      old_value    = descriptor[10 + trial];
      -> core_reset_request;
      access(trial % 2, ADDR_DESC + 12'(4 * (10 + trial)), 3'd2, 32'h0555_5555, rdata, error);
      check(error, "access under way in the core did not end with ERROR on a core reset");
      check(descriptor[10 + trial] == old_value, "descriptor written by an access ended with ERROR");
      schema_stall = 1'b0;
      wait_reset_done();
    end

    // A register read with the reset at every point ends with ERROR unless the
    // core had answered before the reset fell.
    okay_seen  = 0;
    error_seen = 0;
    for (int trial = 0; trial < 12; trial++) begin
      write_expect(ADDR_GROUP, 32'd40, 1'b0);
      reset_delay    = trial;
      core_fall_time = 0;
      -> core_reset_request;
      access(1'b0, ADDR_GROUP, 3'd2, 32'd0, rdata, error);
      wait_reset_done();
      if (error) begin
        error_seen++;
      end else begin
        okay_seen++;
        check(rdata == 32'd40, "read completed across a core reset with a wrong value");
        check(completion_time < core_fall_time || acknowledge_at_fall,
              "OKAY for an access that the core had not answered before its reset");
      end
    end
    $display("ahb_tb: register reads across a core reset: %0d OKAY, %0d ERROR", okay_seen, error_seen);
    check(error_seen > 0, "no read ended with ERROR across a core reset");

    // ------------------------------------------------------ AHB reset alone
    // a write under way is abandoned and lands whole or not at all
    write_expect(ADDR_CONTROL, 32'd1, 1'b0);
    whole = 0;
    none  = 0;
    for (int trial = 0; trial < 14; trial++) begin
      old_value     = descriptor[20];
      value         = ~old_value;
      pulses_before = changed_pulses;
      reset_delay   = trial;
      late_idle     = trial % 2;
      -> ahb_reset_request;
      access(1'b1, ADDR_DESC + 12'd80, 3'd2, {4'd0, value}, rdata, error);
      wait_reset_done();
      read_expect(ADDR_DESC + 12'd80, {4'd0, descriptor[20]}, 1'b0);
      check(descriptor[20] == old_value || descriptor[20] == value, "descriptor written in part");
      if (descriptor[20] == value) begin
        whole++;
        check(changed_pulses == pulses_before + 1, "no change pulse for a descriptor written across hresetn");
      end else begin
        none++;
        check(changed_pulses == pulses_before, "change pulse without a write");
      end
    end
    $display("ahb_tb: descriptor writes across hresetn: %0d whole, %0d not at all", whole, none);
    check(whole > 0 && none > 0, "hresetn did not meet both halves of a write");

    whole = 0;
    none  = 0;
    for (int trial = 0; trial < 14; trial++) begin
      write_expect(ADDR_GROUP, 32'd63, 1'b0);
      reset_delay = trial;
      -> ahb_reset_request;
      access(1'b1, ADDR_GROUP, 3'd2, 32'd64, rdata, error);
      wait_reset_done();
      check(cfg_group == 7'd63 || cfg_group == 7'd64, "GROUP written in part");
      read_expect(ADDR_GROUP, {25'd0, cfg_group}, 1'b0);
      if (cfg_group == 7'd64) begin
        whole++;
      end else begin
        none++;
      end
    end
    $display("ahb_tb: GROUP writes across hresetn: %0d whole, %0d not at all", whole, none);
    check(whole > 0 && none > 0, "hresetn did not meet both halves of a GROUP write");
    check(cfg_enable, "hresetn changed the core configuration");

    // first access in the first hclk cycle after release, read and write
    for (int trial = 0; trial < 2; trial++) begin
      write_expect(ADDR_COLUMNS, 32'd3, 1'b0);
      @(posedge hclk);
      #100;
      hresetn = 1'b0;
      repeat (AHB_RESET_CYCLES) @(posedge hclk);
      #100;
      hresetn = 1'b1;
      if (trial == 0) begin
        access(1'b0, ADDR_COLUMNS, 3'd2, 32'd0, rdata, error);
        check(!error && rdata == 32'd3, "read in the first cycle after hresetn");
      end else begin
        access(1'b1, ADDR_COLUMNS, 3'd2, 32'd17, rdata, error);
        check(!error && cfg_columns == 7'd17, "write in the first cycle after hresetn");
      end
    end

    // -------------------------------------------------------- both resets
    fork
      core_reset_pulse();
      ahb_reset_pulse();
    join
    repeat (4) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    #100;
    check_reset_values();
    check_descriptors_kept();

    // ------------------------------------------------------------------ end
    repeat (4) @(posedge hclk);
    $display("ahb_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $fatal(1, "ahb_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $fatal(1, "ahb_tb: watchdog");
  end

endmodule
