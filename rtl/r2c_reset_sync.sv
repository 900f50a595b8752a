// ============================================================================
// r2c_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module r2c_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Asserted at once, released through two stages. These are the only
  // asynchronously cleared flops of the block and are not scan flops.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test bypass
  assign rst_n = test_mode ? rst_async_n : stage2_q;

endmodule
