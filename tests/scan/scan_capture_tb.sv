// ============================================================================
// scan_capture_tb.sv : one scan capture edge through the clock gates
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;

  int          chain_length [CHAINS];
  int          shifts = 0;
  int unsigned seed;
  string       result_file;

  initial begin
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), chain_length[index]) || chain_length[index] < 1)
        $fatal(1, "scan_capture: FAIL no length for chain %0d", index);
      if (chain_length[index] > shifts)
        shifts = chain_length[index];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("results=%s", result_file))
      $fatal(1, "scan_capture: FAIL no +results file");
  end

  // --------------------------------------------------------------------------
  // Clocks and test controls
  // --------------------------------------------------------------------------
  logic              core_clk  = 1'b0;
  logic              hclk      = 1'b0;
  logic              core_rst_n;
  logic              hresetn;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [255:0]      row_data;

  // --------------------------------------------------------------------------
  // Netlist under test
  // --------------------------------------------------------------------------
  r2c dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .row_tvalid    (1'b1),
    .row_tready    (),
    .row_tdata     (row_data),
    .row_tkeep     ({32{1'b1}}),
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

  // Flop pins and gate enables, one bit each, written by scan_capture.py
  `include "capture_probes.svh"

  // --------------------------------------------------------------------------
  // Clock pulses
  // --------------------------------------------------------------------------
  // hclk rises 1 ns after core_clk, so the two domains never share an edge.
  task automatic pulse_both();
    #2.0 core_clk = 1'b1;
    #1.0 hclk     = 1'b1;
    #2.0 core_clk = 1'b0;
    #1.0 hclk     = 1'b0;
    #4.0;
  endtask

  // --------------------------------------------------------------------------
  // Reset, load, capture, unload
  // --------------------------------------------------------------------------
  logic [FLOPS-1:0] loaded_qn;
  logic [FLOPS-1:0] captured_d;
  logic [GATES-1:0] enable_before;
  logic [CHAINS-1:0] unloaded [];

  initial begin
    int handle;

    #0;
    void'($urandom(seed));
    for (int word = 0; word < 8; word++)
      row_data[32 * word +: 32] = $urandom;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (20) pulse_both();
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (4) pulse_both();

    // Load
    for (int step = 0; step < shifts; step++) begin
      scan_in = CHAINS'($urandom);
      pulse_both();
    end

    // Capture, hclk held low
    scan_en = 1'b0;
    #4.0;
    enable_before = gate_enable;
    captured_d    = flop_d;
    loaded_qn     = flop_qn;
    #1.0 core_clk = 1'b1;
    #5.0 core_clk = 1'b0;
    #2.0 scan_en  = 1'b1;
    #3.0;

    // Unload
    unloaded = new[shifts];
    for (int step = 0; step < shifts; step++) begin
      unloaded[step] = scan_out;
      scan_in = '0;
      pulse_both();
    end

    handle = $fopen(result_file, "w");
    if (handle == 0)
      $fatal(1, "scan_capture: FAIL cannot write %s", result_file);
    $fwrite(handle, "enable %b\n", enable_before);
    $fwrite(handle, "qn %b\n", loaded_qn);
    $fwrite(handle, "d %b\n", captured_d);
    for (int index = 0; index < CHAINS; index++) begin
      $fwrite(handle, "out %0d ", index);
      for (int step = 0; step < chain_length[index]; step++)
        $fwrite(handle, "%b", unloaded[step][index]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
    $display("scan_capture: DONE %0d shifts in, 1 capture edge at %0t, %0d shifts out", shifts,
             $time, shifts);
    $finish;
  end

endmodule
