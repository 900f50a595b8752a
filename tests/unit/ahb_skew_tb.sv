// ============================================================================
// ahb_skew_tb.sv : unit test of r2c_ahb under reset skew
// ============================================================================

`timescale 1ps / 1ps

module ahb_skew_tb;

  localparam int NUM_WALKERS = 4;

  localparam int HCLK_PS  = 2222;
  localparam int CORE_PS  = 1111;
  localparam int SKEW_PS  = 10;
  localparam int INPUT_PS = 50;
  localparam int REST     = 10;
  localparam int HOLD     = 12;
  localparam int TIMEOUT  = 64;

  localparam logic [11:0] ADDR_CONTROL  = 12'h000;
  localparam logic [11:0] ADDR_GROUP    = 12'h004;
  localparam logic [11:0] ADDR_COLUMNS  = 12'h008;
  localparam logic [11:0] ADDR_ROWS     = 12'h010;
  localparam logic [11:0] ADDR_REVISION = 12'h024;
  localparam logic [11:0] ADDR_DESC     = 12'h100;

  localparam int SIDE_HCLK = 0;
  localparam int SIDE_CORE = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // hclk is exactly twice the core period, so that every access started at
  // an hclk edge meets the core edges at the same phase and the edges found
  // by the calibration pass hold for the tries. The phase comes from the
  // seed and keeps every core edge 150 ps or more from an hclk edge.
  logic hclk     = 1'b0;
  logic core_clk = 1'b0;

  int seed;
  int core_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_offset = 150 + (seed * 163) % 800;
  end

  initial
    forever begin
      #(HCLK_PS / 2) hclk = 1'b1;
      #(HCLK_PS / 2) hclk = 1'b0;
    end

  initial begin
    #1;
    #(core_offset - 1);
    forever begin
      core_clk = 1'b1;
      #556;
      core_clk = 1'b0;
      #555;
    end
  end

  // ==========================================================================
  // Two instances, apart only in their resets
  // ==========================================================================
  // The flops that see a reset fall late are modelled by instance L, the ones
  // that see it early by instance E.
  logic hrst_n_early = 1'b0;
  logic hrst_n_late  = 1'b0;
  logic rst_n_early  = 1'b0;
  logic rst_n_late   = 1'b0;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;

  logic        hreadyout_early;
  logic        hreadyout_late;
  logic [31:0] hrdata_early;
  logic [31:0] hrdata_late;
  logic        hresp_early;
  logic        hresp_late;

  // Single subordinate, whose ready is L's
  assign ahb_hready = hreadyout_late;

  // Counter events, a fixed pattern
  logic [3:0]             event_count = '0;
  logic                   count_row;
  logic                   count_block;
  logic [NUM_WALKERS-1:0] count_read;

  always @(posedge core_clk)
    event_count <= event_count + 4'd1;

  assign count_row   = event_count[1:0] == 2'd3;
  assign count_block = event_count == 4'd0;
  assign count_read  = event_count;

  logic        request_early;
  logic        request_late;
  logic        write_early;
  logic        write_late;
  logic [5:0]  index_early;
  logic [5:0]  index_late;
  logic [27:0] wdata_early;
  logic [27:0] wdata_late;
  logic        ack_early;
  logic        ack_late;
  logic [27:0] rdata_early;
  logic [27:0] rdata_late;

  r2c_ahb #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_early (
    .clk               (core_clk),
    .rst_n             (rst_n_early),
    .hclk              (hclk),
    .hrst_n            (hrst_n_early),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (hreadyout_early),
    .ahb_hrdata        (hrdata_early),
    .ahb_hresp         (hresp_early),
    .cfg_enable        (),
    .cfg_group         (),
    .cfg_columns       (),
    .cfg_changed       (),
    .sram_clock_on     (),
    .cfg_request       (request_early),
    .cfg_write         (write_early),
    .cfg_index         (index_early),
    .cfg_wdata         (wdata_early),
    .cfg_ack           (ack_early),
    .cfg_rdata         (rdata_early),
    .ingest_idle       (1'b1),
    .walk_idle         (1'b1),
    .walker_idle       ('1),
    .build_idle        (1'b1),
    .drain_idle        (1'b1),
    .count_row         (count_row),
    .count_discard     (1'b0),
    .count_check_error ('0),
    .count_block       (count_block),
    .count_read        (count_read),
    .test_mode         (1'b0)
  );

  ahb_skew_schema u_early_schema (
    .clk     (core_clk),
    .rst_n   (rst_n_early),
    .request (request_early),
    .write   (write_early),
    .index   (index_early),
    .wdata   (wdata_early),
    .ack     (ack_early),
    .rdata   (rdata_early)
  );

  r2c_ahb #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_late (
    .clk               (core_clk),
    .rst_n             (rst_n_late),
    .hclk              (hclk),
    .hrst_n            (hrst_n_late),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (hreadyout_late),
    .ahb_hrdata        (hrdata_late),
    .ahb_hresp         (hresp_late),
    .cfg_enable        (),
    .cfg_group         (),
    .cfg_columns       (),
    .cfg_changed       (),
    .sram_clock_on     (),
    .cfg_request       (request_late),
    .cfg_write         (write_late),
    .cfg_index         (index_late),
    .cfg_wdata         (wdata_late),
    .cfg_ack           (ack_late),
    .cfg_rdata         (rdata_late),
    .ingest_idle       (1'b1),
    .walk_idle         (1'b1),
    .walker_idle       ('1),
    .build_idle        (1'b1),
    .drain_idle        (1'b1),
    .count_row         (count_row),
    .count_discard     (1'b0),
    .count_check_error ('0),
    .count_block       (count_block),
    .count_read        (count_read),
    .test_mode         (1'b0)
  );

  ahb_skew_schema u_late_schema (
    .clk     (core_clk),
    .rst_n   (rst_n_late),
    .request (request_late),
    .write   (write_late),
    .index   (index_late),
    .wdata   (wdata_late),
    .ack     (ack_late),
    .rdata   (rdata_late)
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
  // Accesses
  // ==========================================================================
  localparam int ACCESSES = 11;

  logic [11:0] access_addr  [ACCESSES] = '{ADDR_CONTROL, ADDR_DESC + 12'd20, ADDR_CONTROL, ADDR_GROUP,
                                           ADDR_DESC + 12'd20, ADDR_ROWS, ADDR_ROWS, ADDR_DESC + 12'd36,
                                           ADDR_GROUP, ADDR_COLUMNS, ADDR_REVISION};
  bit          access_write [ACCESSES] = '{1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0};
  logic [31:0] access_data  [ACCESSES] = '{32'h0000_0001, 32'h0ABC_DEF0, 32'h0000_0000, 32'h0000_0005,
                                           32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0123_4567,
                                           32'h0000_0000, 32'h0000_0003, 32'h0000_0000};

  // Edges of each access from its address phase, found without a reset
  longint launch_offset [ACCESSES];
  longint answer_offset [ACCESSES];

  longint request_rise_ps     = -1;
  longint acknowledge_rise_ps = -1;

  always @(posedge u_late.request_q)
    request_rise_ps = $time;

  always @(posedge u_late.acknowledge_q)
    acknowledge_rise_ps = $time;

  string register_names [10] = '{"CONTROL", "GROUP", "COLUMNS", "STATUS", "ROWS", "DISCARDS",
                                 "ERRORS", "BLOCKS", "READS", "REVISION"};

  function automatic string address_text(input logic [11:0] address);
    if (address[1:0] != 2'd0)
      return $sformatf("unused address %03h", address);
    if (address[11:6] == 6'd0 && address[5:2] <= 4'd9)
      return register_names[address[5:2]];
    if (address[11:8] == 4'h1)
      return $sformatf("DESC[%0d]", address[7:2]);
    return $sformatf("unused address %03h", address);
  endfunction

  function automatic string transfer_text(input logic [11:0] address, input logic write,
                                          input logic size_ok, input logic [27:0] wdata);
    string text;
    if (!size_ok)
      return $sformatf("an access of another size to %s", address_text(address));
    if (!write)
      return $sformatf("a read of %s", address_text(address));
    text = $sformatf("a write of %07h to %s", wdata, address_text(address));
    if (address == ADDR_CONTROL)
      text = {text, $sformatf(", which sets CONTROL.enable to %0d", wdata[0])};
    return text;
  endfunction

  function automatic string access_text(input int index);
    return access_write[index] ? $sformatf("%s write of %08h", address_text(access_addr[index]), access_data[index])
                               : $sformatf("%s read", address_text(access_addr[index]));
  endfunction

  // Inputs change 50 ps after an hclk edge
  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'($urandom());
    ahb_hwrite = 1'($urandom());
  endtask

  function automatic string resp_text(input logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // Response of the last access in each instance
  logic        end_error_early;
  logic        end_error_late;
  logic [31:0] end_rdata_early;
  logic [31:0] end_rdata_late;

  // One access from the next hclk edge on. Returns the time of its address
  // phase, once the access has ended or been abandoned.
  task automatic bus_access(input int index, output longint phase_ps);
    int waited;
    @(posedge hclk);
    #(INPUT_PS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = access_addr[index];
    ahb_hwrite = access_write[index];
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    phase_ps = $time;
    #(INPUT_PS);
    drive_idle();
    ahb_hwdata = access_write[index] ? access_data[index] : $urandom();
    waited = 0;
    do begin
      @(posedge hclk);
      #(INPUT_PS);
      waited++;
    end while (hreadyout_late !== 1'b1 && waited < TIMEOUT);
    end_error_early = hresp_early;
    end_error_late  = hresp_late;
    end_rdata_early = hrdata_early;
    end_rdata_late  = hrdata_late;
    check(waited < TIMEOUT, $sformatf("access %0d (%s) not answered after %0d hclk cycles",
                                      index, access_text(index), TIMEOUT));
    repeat (REST) @(posedge hclk);
  endtask

  // Both resets on both instances, so that every reset flop starts equal
  task automatic reset_both();
    @(posedge hclk);
    #(INPUT_PS);
    drive_idle();
    hrst_n_early = 1'b0;
    hrst_n_late  = 1'b0;
    rst_n_early  = 1'b0;
    rst_n_late   = 1'b0;
    repeat (HOLD) @(posedge hclk);
    #300;
    hrst_n_early = 1'b1;
    hrst_n_late  = 1'b1;
    rst_n_early  = 1'b1;
    rst_n_late   = 1'b1;
    repeat (REST) @(posedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Calibration
  // --------------------------------------------------------------------------

  task automatic calibrate();
    longint phase_ps;
    reset_both();
    for (int index = 0; index < ACCESSES; index++) begin
      request_rise_ps     = -1;
      acknowledge_rise_ps = -1;
      bus_access(index, phase_ps);
      check(request_rise_ps > phase_ps && acknowledge_rise_ps > request_rise_ps,
            $sformatf("access %0d (%s) without a reset: no request or acknowledge seen", index, access_text(index)));
      launch_offset[index] = request_rise_ps - phase_ps;
      answer_offset[index] = acknowledge_rise_ps - phase_ps;
      check(end_rdata_early === end_rdata_late && end_error_early === end_error_late,
            $sformatf("access %0d (%s) without a reset ends apart in the two instances", index, access_text(index)));
      $display("   %s: launch %0d ps and acknowledge %0d ps after the address phase, %s, read data %08h",
               access_text(index), launch_offset[index], answer_offset[index],
               resp_text(end_error_late), end_rdata_late);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tries
  // --------------------------------------------------------------------------

  // hclk side: request_q of L rises, and E must hold the same transfer
  task automatic compare_transfer(input int index);
    string differ;
    differ = "";
    if (u_early.transfer_addr_q !== u_late.transfer_addr_q)
      differ = {differ, $sformatf(" transfer_addr_q E %03h L %03h;", u_early.transfer_addr_q, u_late.transfer_addr_q)};
    if (u_early.transfer_write_q !== u_late.transfer_write_q)
      differ = {differ, $sformatf(" transfer_write_q E %0d L %0d;", u_early.transfer_write_q, u_late.transfer_write_q)};
    if (u_early.transfer_size_ok_q !== u_late.transfer_size_ok_q)
      differ = {differ, $sformatf(" transfer_size_ok_q E %0d L %0d;", u_early.transfer_size_ok_q, u_late.transfer_size_ok_q)};
    if (u_early.transfer_wdata_q !== u_late.transfer_wdata_q)
      differ = {differ, $sformatf(" transfer_wdata_q E %07h L %07h;", u_early.transfer_wdata_q, u_late.transfer_wdata_q)};
    check(differ == "", $sformatf("hclk side, access %0d (%s), hresetn falling %0d ps around its launch edge:%s",
                                  index, access_text(index), SKEW_PS, differ));
    if (differ != "") begin
      $display("     L's request with E's transfer registers: the core decodes %s",
               transfer_text(u_early.transfer_addr_q, u_early.transfer_write_q,
                             u_early.transfer_size_ok_q, u_early.transfer_wdata_q));
      $display("     with the address from L and the rest from E: the core decodes %s",
               transfer_text(u_late.transfer_addr_q, u_early.transfer_write_q,
                             u_early.transfer_size_ok_q, u_early.transfer_wdata_q));
      $display("     the access itself is %s",
               transfer_text(u_late.transfer_addr_q, u_late.transfer_write_q,
                             u_late.transfer_size_ok_q, u_late.transfer_wdata_q));
    end
  endtask

  // Core side: acknowledge_q of L rises, and E must hold the same answer
  task automatic compare_answer(input int index);
    string differ;
    differ = "";
    if (u_early.answer_error_q !== u_late.answer_error_q)
      differ = {differ, $sformatf(" answer_error_q E %0d L %0d;", u_early.answer_error_q, u_late.answer_error_q)};
    if (u_early.answer_rdata_q !== u_late.answer_rdata_q)
      differ = {differ, $sformatf(" answer_rdata_q E %08h L %08h;", u_early.answer_rdata_q, u_late.answer_rdata_q)};
    check(differ == "", $sformatf("core side, access %0d (%s), core reset falling %0d ps around its acknowledge edge:%s",
                                  index, access_text(index), SKEW_PS, differ));
    if (differ != "")
      $display("     L's acknowledge with E's answer: the bus ends the %s with %s and read data %08h, not %s and %08h",
               access_text(index), resp_text(u_early.answer_error_q), u_early.answer_rdata_q,
               resp_text(u_late.answer_error_q), u_late.answer_rdata_q);
  endtask

  // Accesses 0 to index-1 run whole, then access index with the reset of
  // one side falling SKEW_PS before its edge in E and SKEW_PS after it in L
  task automatic skew_try(input int index, input int side);
    longint phase_ps;
    longint edge_ps;
    logic   was_high;

    reset_both();
    for (int previous = 0; previous < index; previous++)
      bus_access(previous, phase_ps);

    fork
      bus_access(index, phase_ps);
      begin
        @(posedge hclk);
        edge_ps = $time + HCLK_PS + (side == SIDE_HCLK ? launch_offset[index] : answer_offset[index]);
        #(edge_ps - SKEW_PS - $time);
        was_high = side == SIDE_HCLK ? u_late.request_q : u_late.acknowledge_q;
        if (side == SIDE_HCLK)
          hrst_n_early = 1'b0;
        else
          rst_n_early = 1'b0;
        #(SKEW_PS / 2);
        #(SKEW_PS);
        if (side == SIDE_HCLK) begin
          check(!was_high && u_late.request_q,
                $sformatf("hclk side, access %0d (%s): request_q of L does not rise at the launch edge at %0d ps",
                          index, access_text(index), edge_ps));
          if (!was_high && u_late.request_q)
            compare_transfer(index);
        end else begin
          check(!was_high && u_late.acknowledge_q,
                $sformatf("core side, access %0d (%s): acknowledge_q of L does not rise at the edge at %0d ps",
                          index, access_text(index), edge_ps));
          if (!was_high && u_late.acknowledge_q)
            compare_answer(index);
        end
        #(SKEW_PS / 2);
        if (side == SIDE_HCLK)
          hrst_n_late = 1'b0;
        else
          rst_n_late = 1'b0;
      end
    join

    // Held for 12 hclk cycles from the fall, the other reset high
    repeat (HOLD) @(posedge hclk);
    #300;
    hrst_n_early = 1'b1;
    hrst_n_late  = 1'b1;
    rst_n_early  = 1'b1;
    rst_n_late   = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Write data under a reset of the bus
  // --------------------------------------------------------------------------
  // A manager in reset keeps HTRANS at IDLE but may change HWDATA, here to 0
  // from 20 ps after hresetn falls. The unit's flops see the fall 100 ps after
  // it, all at once, so after the next hclk edge. The try first writes the
  // register whole, then writes it again with the reset falling before one
  // edge of the data phase, and requires the register to hold the old or the
  // new value once the core has answered.
  localparam int DATA_TRIES     = 4;
  localparam int DATA_EDGES     = 4;
  localparam int DATA_OFFSETS   = 3;
  localparam int MANAGER_PS     = 20;
  localparam int RESET_TREE_PS  = 100;
  localparam int SETTLE         = 24;

  logic [11:0] data_addr  [DATA_TRIES] = '{ADDR_CONTROL, ADDR_DESC + 12'd20, ADDR_COLUMNS, ADDR_DESC + 12'd36};
  logic [31:0] data_first [DATA_TRIES] = '{32'h0000_0001, 32'h0111_1111, 32'h0000_0007, 32'h0222_2222};
  logic [31:0] data_value [DATA_TRIES] = '{32'h0000_0001, 32'h0ABC_DEF0, 32'h0000_0003, 32'h0123_4567};
  int          data_offset_ps [DATA_OFFSETS] = '{90, 60, 30};

  // One write from the next hclk edge on, as bus_access
  task automatic bus_write(input logic [11:0] address, input logic [31:0] value, output longint phase_ps);
    int waited;
    @(posedge hclk);
    #(INPUT_PS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    phase_ps = $time;
    #(INPUT_PS);
    drive_idle();
    ahb_hwdata = value;
    waited = 0;
    do begin
      @(posedge hclk);
      #(INPUT_PS);
      waited++;
    end while (hreadyout_late !== 1'b1 && waited < TIMEOUT);
    check(waited < TIMEOUT, $sformatf("write of %08h to %s not answered after %0d hclk cycles",
                                      value, address_text(address), TIMEOUT));
    repeat (REST) @(posedge hclk);
  endtask

  // The register's value in the core of L
  function automatic logic [27:0] core_value(input logic [11:0] address);
    if (address == ADDR_CONTROL)
      return {26'd0, u_late.sram_clock_on_q, u_late.enable_q};
    if (address == ADDR_COLUMNS)
      return {21'd0, u_late.columns_q};
    return u_late_schema.store[address[7:2]];
  endfunction

  task automatic data_try(input int index, input int edge_number, input int offset_ps);
    longint      phase_ps;
    longint      fall_ps;
    logic [27:0] first;
    logic [27:0] value;
    logic [27:0] result;
    string       outcome;

    first = data_first[index][27:0];
    value = data_value[index][27:0];
    reset_both();
    bus_write(data_addr[index], data_first[index], phase_ps);
    check(core_value(data_addr[index]) === first,
          $sformatf("%s write of %08h without a reset: the core holds %07h",
                    address_text(data_addr[index]), data_first[index], core_value(data_addr[index])));

    fork
      bus_write(data_addr[index], data_value[index], phase_ps);
      begin
        @(posedge hclk);
        fall_ps = $time + HCLK_PS + longint'(edge_number) * HCLK_PS - offset_ps;
        #(fall_ps - $time);
        #(MANAGER_PS);
        ahb_hwdata = '0;
        #(RESET_TREE_PS - MANAGER_PS);
        hrst_n_early = 1'b0;
        hrst_n_late  = 1'b0;
      end
    join

    repeat (HOLD) @(posedge hclk);
    #300;
    hrst_n_early = 1'b1;
    hrst_n_late  = 1'b1;
    repeat (SETTLE) @(posedge hclk);

    result = core_value(data_addr[index]);
    check(result === first || result === value,
          $sformatf("bus reset, %s write of %08h over %07h, hresetn falling %0d ps before edge %0d of the data phase: the core holds %07h, expected %07h (abandoned) or %07h (whole)",
                    address_text(data_addr[index]), data_value[index], first, offset_ps, edge_number,
                    result, first, value));
    if (result === value && value !== first)
      outcome = "whole";
    else if (value !== first)
      outcome = "abandoned";
    else
      outcome = "abandoned or whole";
    if (result === first || result === value)
      $display("   bus reset, %s write, %0d ps before data edge %0d: %s",
               address_text(data_addr[index]), offset_ps, edge_number, outcome);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  int failures_before;

  initial begin
    drive_idle();
    #1;
    $display("ahb_skew_tb: seed %0d, core_clk edges %0d ps after hclk edges", seed, core_offset);

    calibrate();

    for (int side = SIDE_HCLK; side <= SIDE_CORE; side++)
      for (int index = 0; index < ACCESSES; index++) begin
        failures_before = failures;
        skew_try(index, side);
        if (failures == failures_before)
          $display("   %s side, access %0d (%s): E and L agree", side == SIDE_HCLK ? "hclk" : "core",
                   index, access_text(index));
      end

    for (int index = 0; index < DATA_TRIES; index++)
      for (int edge_number = 1; edge_number <= DATA_EDGES; edge_number++)
        for (int offset = 0; offset < DATA_OFFSETS; offset++)
          data_try(index, edge_number, data_offset_ps[offset]);

    $display("ahb_skew_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $fatal(1, "ahb_skew_tb failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "ahb_skew_tb: watchdog");
  end

endmodule

// ============================================================================
// Schema store stand-in, one answer a cycle after the request
// ============================================================================

module ahb_skew_schema (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  index,
  input  logic [27:0] wdata,
  output logic        ack,
  output logic [27:0] rdata
);

  logic [27:0] store [64];

  initial
    for (int i = 0; i < 64; i++)
      store[i] = 28'(i * 32'h0011_1111);

  always_ff @(posedge clk) begin
    ack <= 1'b0;
    if (rst_n && request && !ack) begin
      ack   <= 1'b1;
      rdata <= store[index];
      if (write)
        store[index] <= wdata;
    end
  end

endmodule
