// ============================================================================
// wrappers_tb.sv : unit test of the SRAM, gate and synchronizer wrappers
// ============================================================================

`timescale 1ps / 1ps

module wrappers_tb;

  logic clk = 1'b0;

  always #500 clk = ~clk;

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
  // SRAM wrappers
  // ==========================================================================
  logic        big_enable   = 1'b0;
  logic        big_write    = 1'b0;
  logic [7:0]  big_addr     = '0;
  logic [63:0] big_wdata    = '0;
  logic [63:0] big_rdata;

  logic        mid_enable   = 1'b0;
  logic        mid_write    = 1'b0;
  logic [6:0]  mid_addr     = '0;
  logic [63:0] mid_wdata    = '0;
  logic [63:0] mid_rdata;

  logic        small_enable = 1'b0;
  logic        small_write  = 1'b0;
  logic [5:0]  small_addr   = '0;
  logic [27:0] small_wdata  = '0;
  logic [27:0] small_rdata;

  r2c_sram_256x64 u_sram_256x64 (
    .clk       (clk),
    .scan_en   (1'b0),
    .enable (big_enable),
    .write  (big_write),
    .addr   (big_addr),
    .wdata  (big_wdata),
    .rdata  (big_rdata)
  );

  r2c_sram_128x64 u_sram_128x64 (
    .clk       (clk),
    .scan_en   (1'b0),
    .enable (mid_enable),
    .write  (mid_write),
    .addr   (mid_addr),
    .wdata  (mid_wdata),
    .rdata  (mid_rdata)
  );

  r2c_sram_64x28 u_sram_64x28 (
    .clk       (clk),
    .scan_en   (1'b0),
    .enable (small_enable),
    .write  (small_write),
    .addr   (small_addr),
    .wdata  (small_wdata),
    .rdata  (small_rdata)
  );

  logic [63:0] big_shadow   [256];
  logic [63:0] mid_shadow   [128];
  logic [27:0] small_shadow [64];
  bit          big_known    [256];
  bit          mid_known    [128];
  bit          small_known  [64];

  // One random access per cycle on each macro, its read data checked after
  // the edge against the word before the write.
  task automatic sram_random(input int cycles);
    logic [63:0] big_expect;
    logic [63:0] mid_expect;
    logic [27:0] small_expect;
    bit          big_check;
    bit          mid_check;
    bit          small_check;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      big_enable   = ($urandom_range(3, 0) != 0);
      big_write    = 1'($urandom());
      big_addr     = 8'($urandom_range(255, 0));
      big_wdata    = {$urandom(), $urandom()};
      mid_enable   = ($urandom_range(3, 0) != 0);
      mid_write    = 1'($urandom());
      mid_addr     = 7'($urandom_range(127, 0));
      mid_wdata    = {$urandom(), $urandom()};
      small_enable = ($urandom_range(3, 0) != 0);
      small_write  = 1'($urandom());
      small_addr   = 6'($urandom_range(63, 0));
      small_wdata  = 28'($urandom());

      big_check    = big_enable && big_known[big_addr];
      big_expect   = big_shadow[big_addr];
      mid_check    = mid_enable && mid_known[mid_addr];
      mid_expect   = mid_shadow[mid_addr];
      small_check  = small_enable && small_known[small_addr];
      small_expect = small_shadow[small_addr];

      @(posedge clk);
      #100;
      if (big_check) begin
        check(big_rdata === big_expect, $sformatf("256x64 read 0x%016h, expected 0x%016h", big_rdata, big_expect));
      end
      if (mid_check) begin
        check(mid_rdata === mid_expect, $sformatf("128x64 read 0x%016h, expected 0x%016h", mid_rdata, mid_expect));
      end
      if (small_check) begin
        check(small_rdata === small_expect, $sformatf("64x28 read 0x%07h, expected 0x%07h", small_rdata, small_expect));
      end

      if (big_enable && big_write) begin
        big_shadow[big_addr] = big_wdata;
        big_known[big_addr]  = 1'b1;
      end
      if (mid_enable && mid_write) begin
        mid_shadow[mid_addr] = mid_wdata;
        mid_known[mid_addr]  = 1'b1;
      end
      if (small_enable && small_write) begin
        small_shadow[small_addr] = small_wdata;
        small_known[small_addr]  = 1'b1;
      end
    end
    big_enable   = 1'b0;
    mid_enable   = 1'b0;
    small_enable = 1'b0;
  endtask

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gate_enable    = 1'b0;
  logic gate_scan_en = 1'b0;
  logic gated_clk;
  int   gated_edges    = 0;

  r2c_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (gate_scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d     = '0;
  logic [2:0] sync_q;

  r2c_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  logic reset_port      = 1'b0;
  logic reset_test_mode = 1'b0;
  logic reset_out;

  r2c_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (reset_port),
    .test_mode   (reset_test_mode),
    .rst_n       (reset_out)
  );

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int          seed;
  logic [2:0]  history [4];

  initial begin : test_sequence
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int index = 0; index < 256; index++) begin
      big_known[index] = 1'b0;
    end
    for (int index = 0; index < 128; index++) begin
      mid_known[index] = 1'b0;
    end
    for (int index = 0; index < 64; index++) begin
      small_known[index] = 1'b0;
    end
    @(posedge clk);
    #100;

    // ------------------------------------------------------------ SRAMs
    sram_random(3000);

    // a write replaces the word, without the kit model's OR
    big_enable   = 1'b1;
    big_write    = 1'b1;
    big_addr     = 8'd200;
    big_wdata    = '1;
    mid_enable   = 1'b1;
    mid_write    = 1'b1;
    mid_addr     = 7'd100;
    mid_wdata    = '1;
    small_enable = 1'b1;
    small_write  = 1'b1;
    small_addr   = 6'd50;
    small_wdata  = '1;
    @(posedge clk);
    #100;
    big_wdata   = 64'h0000_0000_0000_0005;
    mid_wdata   = 64'h0000_0000_0000_0005;
    small_wdata = 28'h000_0005;
    @(posedge clk);
    #100;
    check(big_rdata === '1 && mid_rdata === '1 && small_rdata === '1, "read of the old word during a write");
    big_write   = 1'b0;
    mid_write   = 1'b0;
    small_write = 1'b0;
    @(posedge clk);
    #100;
    check(big_rdata === 64'd5 && mid_rdata === 64'd5 && small_rdata === 28'd5, "a write ORed into the old word");

    // without enable the clock stops, so the read data holds
    big_enable   = 1'b0;
    mid_enable   = 1'b0;
    small_enable = 1'b0;
    @(posedge clk);
    #100;
    check(big_rdata === 64'd5 && mid_rdata === 64'd5 && small_rdata === 28'd5,
          "read data changed after a cycle without enable");

    // -------------------------------------------------------- clock gate
    gate_enable    = 1'b0;
    gate_scan_en = 1'b0;
    repeat (2) @(posedge clk);
    #100;
    gated_edges = 0;
    repeat (8) @(posedge clk);
    #100;
    check(gated_edges == 0, "gated clock runs while disabled");

    gate_enable = 1'b1;
    @(negedge clk);
    gated_edges = 0;
    repeat (8) @(posedge clk);
    #100;
    check(gated_edges == 8, $sformatf("%0d gated edges of 8 while enabled", gated_edges));
    check(gated_clk == clk, "gated clock differs from the clock while enabled");

    // an enable that falls while the clock is high cuts no pulse short
    @(posedge clk);
    #100;
    gate_enable = 1'b0;
    #100;
    check(gated_clk == 1'b1, "gated clock pulse cut short by the enable");
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(posedge clk);
    #100;
    check(gated_edges == 0, "gated clock runs after the enable fell");

    // an enable that rises while the clock is high waits for the next pulse
    gate_enable = 1'b1;
    #100;
    check(gated_clk == 1'b0, "gated clock rises in the middle of a pulse");
    gate_enable = 1'b0;

    gate_scan_en = 1'b1;
    @(negedge clk);
    gated_edges = 0;
    repeat (8) @(posedge clk);
    #100;
    check(gated_edges == 8, "test mode does not open the gate");
    gate_scan_en = 1'b0;

    // --------------------------------------------------------- r2c_sync
    sync_rst_n = 1'b0;
    sync_d     = 3'b111;
    repeat (3) @(posedge clk);
    #100;
    check(sync_q == 3'b000, "synchronizer output during reset");
    sync_rst_n = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      history[cycle % 4] = sync_d;
      sync_d = 3'($urandom());
      @(posedge clk);
      #100;
      // q is the value that d held two edges back
      if (cycle >= 1) begin
        check(sync_q == history[cycle % 4], "synchronizer latency is not two edges");
      end
    end
    sync_rst_n = 1'b0;
    @(posedge clk);
    #100;
    check(sync_q == 3'b000, "synchronizer reset is not synchronous");

    // --------------------------------------------------- r2c_reset_sync
    reset_port = 1'b0;
    repeat (3) @(posedge clk);
    #100;
    check(reset_out == 1'b0, "reset output during reset");
    reset_port = 1'b1;
    @(posedge clk);
    #100;
    check(reset_out == 1'b0, "reset released after one edge");
    @(posedge clk);
    #100;
    check(reset_out == 1'b1, "reset not released after two edges");

    // asserted without a clock edge
    #100;
    reset_port = 1'b0;
    #10;
    check(reset_out == 1'b0, "reset not asserted at once");
    #200;
    reset_port = 1'b1;
    @(posedge clk);
    #100;
    check(reset_out == 1'b0, "reset released after one edge");
    @(posedge clk);
    #100;
    check(reset_out == 1'b1, "reset not released after two edges");

    // test mode takes the port directly, both ways, without a clock edge
    reset_test_mode = 1'b1;
    #10;
    reset_port = 1'b0;
    #10;
    check(reset_out == 1'b0, "test mode: reset not asserted from the port");
    reset_port = 1'b1;
    #10;
    check(reset_out == 1'b1, "test mode: reset not released from the port");
    reset_test_mode = 1'b0;

    // ------------------------------------------------------------ end
    repeat (2) @(posedge clk);
    $display("wrappers_tb: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
      $fatal(1, "wrappers_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "wrappers_tb: watchdog");
  end

endmodule
