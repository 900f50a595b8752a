// ============================================================================
// r2c_sram_256x64.sv : single-port 256x64 SRAM wrapper
// ============================================================================

module r2c_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_on,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;
  logic test_enable;

  // CONTROL[1] holds the gate open as scan_en does
  assign test_enable = scan_en | clock_on;

  // The macro's model charges its clock power on every edge, enabled or not,
  // so its clock stops in cycles without an access. The enable is the one
  // that the macro samples on the same edge.
  r2c_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (test_enable),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
