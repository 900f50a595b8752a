// ============================================================================
// ahb_start_tb.sv : bus outputs in reset from a BUS_WAIT start
// ============================================================================

`timescale 1ns/1ps

module ahb_start_tb;

  // --------------------------------------------------------------------------
  // Clocks, as in xcheck_tb
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.111 hclk = ~hclk;
  end

  logic core_rst_n;
  logic hresetn;
  wire  ahb_hreadyout;
  wire  ahb_hresp;

  r2c dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .row_tvalid    (1'b0),
    .row_tready    (),
    .row_tdata     (256'b0),
    .row_tkeep     (32'b0),
    .row_tlast     (1'b0),
    .row_tuser     (1'b0),
    .col_tvalid    (),
    .col_tready    (1'b1),
    .col_tdata     (),
    .col_tkeep     (),
    .col_tlast     (),
    .col_tid       (),
    .col_tuser     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      ()
  );

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  // One of the power-up states of the bus side: an address phase waiting
  // from an early start, with the ready output low. The values are held
  // for 0.1 ns, before the first clock edge, and then left to the design.
  initial begin
    force dut.u_ahb.bus_state_q   = dut.u_ahb.BUS_WAIT;
    force dut.u_ahb.early_start_q = 1'b1;
    force dut.u_ahb.hreadyout_q   = 1'b0;
    #0.1;
    release dut.u_ahb.bus_state_q;
    release dut.u_ahb.early_start_q;
    release dut.u_ahb.hreadyout_q;
  end

  // --------------------------------------------------------------------------
  // Resets and checks
  // --------------------------------------------------------------------------
  // With hresetn low, ahb_hreadyout must be 1 and ahb_hresp 0 once the
  // synchronizer has passed the reset (third hclk edge on). With no access
  // after the release, ahb_hresp must stay 0.
  int faults = 0;
  int edges  = 0;

  initial begin
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    fork
      repeat (16) @(posedge core_clk);
      repeat (8) @(posedge hclk);
    join
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (40) @(negedge hclk) begin
      if (ahb_hresp !== 1'b0) begin
        faults++;
        if (faults <= 12)
          $display("xcheck: ahb_hresp %b with no access at %0.3f ns, after release", ahb_hresp, $realtime);
      end
    end
    if (faults != 0)
      $fatal(1, "xcheck: FAIL %0d bus output samples against the reset values from a BUS_WAIT start", faults);
    $display("xcheck: PASS bus outputs at their reset values from a BUS_WAIT start");
    $finish;
  end

  always @(negedge hclk) begin
    edges++;
    if (hresetn === 1'b0 && edges >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      faults++;
      if (faults <= 12)
        $display("xcheck: ahb_hreadyout %b, ahb_hresp %b under hresetn at %0.3f ns", ahb_hreadyout, ahb_hresp,
                 $realtime);
    end
  end

endmodule
