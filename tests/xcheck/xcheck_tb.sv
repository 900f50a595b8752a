// ============================================================================
// xcheck_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CYCLES = 200;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // hclk starts 0.3 ns late so that the two domains share no edge.
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.111 hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Inputs at their idle values, data unknown
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic hresetn;

  wire         row_tready;
  wire         col_tvalid;
  wire [255:0] col_tdata;
  wire [31:0]  col_tkeep;
  wire         col_tlast;
  wire [5:0]   col_tid;
  wire [7:0]   col_tuser;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [7:0]   scan_out;

  r2c dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .row_tvalid    (1'b0),
    .row_tready    (row_tready),
    .row_tdata     ({256{1'bx}}),
    .row_tkeep     ({32{1'bx}}),
    .row_tlast     (1'bx),
    .row_tuser     (1'bx),
    .col_tvalid    (col_tvalid),
    .col_tready    (1'b1),
    .col_tdata     (col_tdata),
    .col_tkeep     (col_tkeep),
    .col_tlast     (col_tlast),
    .col_tid       (col_tid),
    .col_tuser     (col_tuser),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ({12{1'bx}}),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     ({3{1'bx}}),
    .ahb_hwdata    ({32{1'bx}}),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({8{1'bx}}),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets for the minimum length, 16 core_clk and 8 hclk cycles
  // --------------------------------------------------------------------------
  // Both are driven from X to 0 at time 0, so the asynchronous stages see
  // a falling edge, as at power-up.
  bit released = 1'b0;
  initial begin
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    fork
      repeat (16) @(posedge core_clk);
      repeat (8) @(posedge hclk);
    join
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The core outputs are read at every falling core_clk edge and the bus
  // outputs at every falling hclk edge, from the release on.
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"row_tready", "col_tvalid", "col_tlast", "col_tkeep", "ahb_hreadyout",
                                        "ahb_hresp"};

  int core_samples = 0;
  int bus_samples  = 0;
  int unknowns     = 0;
  int forced       = 0;
  int count [OUTPUTS];
  int first [OUTPUTS];

  task automatic sample(int index, bit unknown, string value, int cycle, string clock);
    if (!unknown)
      return;
    unknowns++;
    count[index]++;
    if (count[index] == 1) begin
      first[index] = cycle;
      $display("xcheck: %s is %s at %0.3f ns, %0d %s cycles after release", NAMES[index], value, $realtime,
               cycle, clock);
    end
  endtask

  always @(negedge core_clk) begin
    if (released && core_samples < CYCLES) begin
      core_samples++;
      sample(0, $isunknown(row_tready), $sformatf("%b", row_tready), core_samples, "core_clk");
      sample(1, $isunknown(col_tvalid), $sformatf("%b", col_tvalid), core_samples, "core_clk");
      sample(2, $isunknown(col_tlast), $sformatf("%b", col_tlast), core_samples, "core_clk");
      sample(3, $isunknown(col_tkeep), $sformatf("%h", col_tkeep), core_samples, "core_clk");
    end

    // row_tready and col_tvalid follow the raw reset without a clock
    if (!released && core_rst_n === 1'b0 && (row_tready !== 1'b0 || col_tvalid !== 1'b0)) begin
      forced++;
      if (forced <= 3)
        $display("xcheck: row_tready %b, col_tvalid %b under core_rst_n at %0.3f ns", row_tready, col_tvalid,
                 $realtime);
    end
  end

  always @(negedge hclk) begin
    if (released && core_samples < CYCLES) begin
      bus_samples++;
      sample(4, $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout), bus_samples, "hclk");
      sample(5, $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp), bus_samples, "hclk");
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    wait (released && core_samples == CYCLES);
    @(negedge core_clk);
    for (int index = 0; index < OUTPUTS; index++)
      if (count[index] != 0)
        $display("xcheck: %-13s unknown in %0d samples from cycle %0d on", NAMES[index], count[index], first[index]);
    if (unknowns != 0 || forced != 0)
      $fatal(1, "xcheck: FAIL %0d unknown samples, %0d forced outputs not low, %0d core_clk and %0d hclk cycles",
             unknowns, forced, core_samples, bus_samples);
    $display("xcheck: PASS 6 control outputs known in %0d core_clk and %0d hclk cycles after reset",
             core_samples, bus_samples);
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $fatal(1, "xcheck: FAIL watchdog at %0.3f ns", $realtime);
  end

endmodule
