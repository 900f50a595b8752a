// ============================================================================
// revision_tb.sv : REVISION and CONTROL reads, RTL or netlist
// ============================================================================

`timescale 1ns/1ps

module revision_tb;

  localparam logic [11:0] ADDR_CONTROL  = 12'h000;
  localparam logic [11:0] ADDR_GROUP    = 12'h004;
  localparam logic [11:0] ADDR_COLUMNS  = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_ROWS     = 12'h010;
  localparam logic [11:0] ADDR_REVISION = 12'h024;
  localparam logic [1:0]  TRANS_IDLE    = 2'd0;
  localparam logic [1:0]  TRANS_NONSEQ  = 2'd2;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.111 hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Block with idle streams and one bus master
  // --------------------------------------------------------------------------
  logic        core_rst_n;
  logic        hresetn;
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [2:0]  hsize  = 3'd2;

  wire         row_tready;
  wire         col_tvalid;
  wire [255:0] col_tdata;
  wire [31:0]  col_tkeep;
  wire         col_tlast;
  wire [5:0]   col_tid;
  wire [7:0]   col_tuser;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire [7:0]   scan_out;

  // The only subordinate on the bus, so HREADY is its own HREADYOUT.
  wire hready = hreadyout;

  r2c dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .row_tvalid    (1'b0),
    .row_tready    (row_tready),
    .row_tdata     ({256{1'b0}}),
    .row_tkeep     ({32{1'b0}}),
    .row_tlast     (1'b0),
    .row_tuser     (1'b0),
    .col_tvalid    (col_tvalid),
    .col_tready    (1'b1),
    .col_tdata     (col_tdata),
    .col_tkeep     (col_tkeep),
    .col_tlast     (col_tlast),
    .col_tid       (col_tid),
    .col_tuser     (col_tuser),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bus access
  // --------------------------------------------------------------------------
  int waits;

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    hwrite = write;
    htrans = TRANS_NONSEQ;
    @(negedge hclk);
    hsel   = 1'b0;
    hwrite = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = data;

    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (++waits > 32)
        $fatal(1, "revision: FAIL no answer to the access of 0x%03h after %0d hclk cycles", address, waits);
      @(negedge hclk);
    end
    value = hrdata;
    error = hresp !== 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Checked accesses
  // --------------------------------------------------------------------------
  int    reads  = 0;
  int    wrong  = 0;
  string failed = "";

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    access(address, 1'b1, data, unused, error);
    if (error) begin
      wrong++;
      $display("control: write of 0x%08h to 0x%03h ends in ERROR", data, address);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    logic        error;
    access(address, 1'b0, 32'd0, value, error);
    reads++;
    if (error || value !== expected) begin
      wrong++;
      if (failed == "")
        failed = $sformatf("0x%03h read 0x%08h %s, expected 0x%08h", address, value, when, expected);
    end
    $display("control: 0x%03h read 0x%08h%s %s, expected 0x%08h: %s", address, value, error ? " ERROR" : "", when,
             expected, error || value !== expected ? "FAIL" : "PASS");
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] unused;
    logic        error;
    access(address, 1'b0, 32'd0, unused, error);
    if (error) begin
      wrong++;
      $display("control: read of 0x%03h ends in ERROR", address);
    end
  endtask

  // After a core reset the port answers ERROR until the core is out of reset
  task automatic wait_core_ready();
    logic [31:0] unused;
    logic        error;
    for (int attempt = 0; attempt < 32; attempt++) begin
      access(ADDR_STATUS, 1'b0, 32'd0, unused, error);
      if (!error)
        return;
    end
    $fatal(1, "revision: FAIL STATUS still reads ERROR 32 accesses after the core reset");
  endtask

  // Both resets or the core reset alone, for the minimum length of 16
  // core_clk and 8 hclk cycles
  task automatic pulse_reset(input bit both);
    @(negedge hclk);
    core_rst_n = 1'b0;
    hresetn    = both ? 1'b0 : hresetn;
    fork
      repeat (16) @(posedge core_clk);
      repeat (8) @(posedge hclk);
    join
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // REVISION after reset, then the CONTROL sequence
  // --------------------------------------------------------------------------
  // +control=HEX gives the CONTROL bits that the layout implements, 1 for
  // enable alone and 3 with sram_clock_on. Without it only REVISION is read.
  logic [31:0] expected;
  logic [31:0] control_bits;
  logic [31:0] value;
  logic        error;
  int          revision_waits;
  bit          with_control;

  initial begin
    if (!$value$plusargs("expect=%h", expected))
      $fatal(1, "revision: FAIL no +expect=HEX given");
    with_control = $value$plusargs("control=%h", control_bits);

    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    pulse_reset(1'b1);

    // the hclk copy of the core reset ends four hclk edges after the release
    repeat (8) @(negedge hclk);
    if (hreadyout !== 1'b1)
      $fatal(1, "revision: FAIL ahb_hreadyout is %b after reset", hreadyout);

    access(ADDR_REVISION, 1'b0, 32'd0, value, error);
    revision_waits = waits;
    if (error)
      $fatal(1, "revision: FAIL read of 0x%03h ends in ERROR", ADDR_REVISION);

    if (with_control) begin
      // Held through other accesses
      write_register(ADDR_CONTROL, 32'h2);
      expect_read(ADDR_CONTROL, 32'h2 & control_bits, "after a write of 0x2");
      read_register(ADDR_REVISION);
      read_register(ADDR_STATUS);
      expect_read(ADDR_GROUP, 32'd64, "at its reset value");
      write_register(ADDR_GROUP, 32'd32);
      expect_read(ADDR_CONTROL, 32'h2 & control_bits, "after reads and a GROUP write");
      write_register(ADDR_CONTROL, 32'h3);
      expect_read(ADDR_CONTROL, 32'h3 & control_bits, "after a write of 0x3");
      read_register(ADDR_COLUMNS);
      read_register(ADDR_ROWS);
      write_register(ADDR_GROUP, 32'd16);
      expect_read(ADDR_GROUP, 32'd16, "after a write of 16");
      expect_read(ADDR_CONTROL, 32'h3 & control_bits, "after reads and a GROUP write");

      // Cleared by a core reset of the minimum length, and held at 0 after
      pulse_reset(1'b0);
      wait_core_ready();
      expect_read(ADDR_GROUP, 32'd64, "after the core reset");
      expect_read(ADDR_CONTROL, 32'h0, "after the core reset");
      read_register(ADDR_REVISION);
      write_register(ADDR_GROUP, 32'd8);
      read_register(ADDR_STATUS);
      read_register(ADDR_COLUMNS);
      expect_read(ADDR_CONTROL, 32'h0, "after the core reset, reads and a GROUP write");
    end

    if (value !== expected)
      $fatal(1, "revision: FAIL read 0x%08h, expected 0x%08h%s", value, expected,
             wrong != 0 ? $sformatf(", and %0d CONTROL sequence errors", wrong) : "");
    if (wrong != 0)
      $fatal(1, "revision: FAIL %0d CONTROL sequence errors, first %s", wrong, failed);
    $display("revision: PASS read 0x%08h after %0d wait cycles%s", value, revision_waits,
             with_control ? $sformatf(", CONTROL bits 0x%0h in %0d reads", control_bits, reads) : "");
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $fatal(1, "revision: FAIL watchdog at %0.3f ns", $realtime);
  end

endmodule
