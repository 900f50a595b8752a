// ============================================================================
// revision_tb.sv : REVISION read after reset, RTL or netlist
// ============================================================================

`timescale 1ns/1ps

module revision_tb;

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
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (32'd0),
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
  // Reset, then one read of REVISION
  // --------------------------------------------------------------------------
  logic [31:0] expected;
  logic [31:0] value;
  int          waits;

  initial begin
    if (!$value$plusargs("expect=%h", expected))
      $fatal(1, "revision: FAIL no +expect=HEX given");

    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    fork
      repeat (16) @(posedge core_clk);
      repeat (8) @(posedge hclk);
    join
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;

    // the hclk copy of the core reset ends four hclk edges after the release
    repeat (8) @(negedge hclk);
    if (hreadyout !== 1'b1)
      $fatal(1, "revision: FAIL ahb_hreadyout is %b after reset", hreadyout);

    hsel   = 1'b1;
    haddr  = ADDR_REVISION;
    htrans = TRANS_NONSEQ;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;

    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (++waits > 32)
        $fatal(1, "revision: FAIL no answer after %0d hclk cycles", waits);
      @(negedge hclk);
    end
    value = hrdata;
    if (hresp !== 1'b0)
      $fatal(1, "revision: FAIL read of 0x%03h ends in ERROR", ADDR_REVISION);
    if (value !== expected)
      $fatal(1, "revision: FAIL read 0x%08h, expected 0x%08h", value, expected);
    $display("revision: PASS read 0x%08h after %0d wait cycles", value, waits);
    $finish;
  end

  // Watchdog
  initial begin
    #500;
    $fatal(1, "revision: FAIL watchdog at %0.3f ns", $realtime);
  end

endmodule
