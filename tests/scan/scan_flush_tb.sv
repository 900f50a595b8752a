// ============================================================================
// scan_flush_tb.sv : shifts random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;

  // Lengths and inversions as the flow stitched the chains. Every chain
  // shifts twice the longest length, so each flop holds two random bits.
  int                chain_length [CHAINS];
  logic [CHAINS-1:0] chain_inverts;
  int                shifts = 0;

  initial begin
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), chain_length[index]) || chain_length[index] < 1)
        $fatal(1, "scan_flush: FAIL no length for chain %0d", index);
      if (2 * chain_length[index] > shifts)
        shifts = 2 * chain_length[index];
    end
    if (!$value$plusargs("inverts=%b", chain_inverts))
      $fatal(1, "scan_flush: FAIL no +inverts");
  end

  // --------------------------------------------------------------------------
  // Clocks and test controls
  // --------------------------------------------------------------------------
  // Both clocks run at 100 MHz in shift. hclk is offset by 3.3 ns to keep
  // the two domains from sharing edges.
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  always #5.0 core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  logic              core_rst_n;
  logic              hresetn;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Netlist under test
  // --------------------------------------------------------------------------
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
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Asserted from X at time 0 and held for 20 cycles of each clock, over
  // the minimum of 16 core_clk and 8 hclk cycles.
  logic shifting = 1'b0;
  initial begin
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (4) @(posedge core_clk);
    shifting = 1'b1;
  end

  // --------------------------------------------------------------------------
  // One shifter a chain
  // --------------------------------------------------------------------------
  int unsigned seed;
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns   [CHAINS];
  bit          done       [CHAINS];

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  for (genvar index = 0; index < CHAINS; index++) begin : g_chain
    wire clock = (index == CHAINS - 1) ? hclk : core_clk;
    bit  sent [$];
    int  edges = 0;
    logic [31:0] lfsr;

    // A bit goes in at the falling edge before rising edge n and is back at
    // scan_out after rising edge n + length - 1, read at the next falling edge.
    initial begin
      wait (shifting);
      lfsr = 32'h1 + seed * 32'h9E37_79B9 + index * 32'h7F4A_7C15;
      if (lfsr == '0)
        lfsr = 32'h1;
      while (edges < shifts) begin
        @(negedge clock);
        if (edges >= chain_length[index]) begin
          automatic bit expected = sent.pop_front() ^ chain_inverts[index];
          compared[index]++;
          if ($isunknown(scan_out[index])) begin
            unknowns[index]++;
            if (unknowns[index] <= 3)
              $display("chain %0d: scan_out is %b after %0d shifts", index, scan_out[index], edges);
          end else if (scan_out[index] !== expected) begin
            mismatches[index]++;
            if (mismatches[index] <= 3)
              $display("chain %0d: scan_out %b, expected %b after %0d shifts", index, scan_out[index],
                       expected, edges);
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[index] = lfsr[0];
        sent.push_back(lfsr[0]);
        @(posedge clock);
        edges++;
      end
      done[index] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    int failed;
    int total;
    failed = 0;
    total  = 0;
    wait (shifting);
    for (int index = 0; index < CHAINS; index++)
      wait (done[index]);
    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d: length %0d, inverts %0d, %0d bits compared, %0d mismatches, %0d unknown",
               index, chain_length[index], chain_inverts[index], compared[index], mismatches[index],
               unknowns[index]);
      total += compared[index];
      if (mismatches[index] != 0 || unknowns[index] != 0 || compared[index] != shifts - chain_length[index])
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan_flush: FAIL %0d of %0d chains, %0d shifts", failed, CHAINS, shifts);
    $display("scan_flush: PASS %0d chains, %0d shifts, %0d bits compared", CHAINS, shifts, total);
    $finish;
  end

  // Watchdog
  initial begin
    wait (shifting);
    #((shifts + 100) * 10.0 * 2);
    $fatal(1, "scan_flush: FAIL watchdog after %0d ns", $time);
  end

endmodule
