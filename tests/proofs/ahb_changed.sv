// ============================================================================
// ahb_changed.sv : no schema request while cfg_changed is high
// ============================================================================

// Bound into r2c_ahb. cfg_changed is high only in the first cycle of
// CORE_ANSWER and the schema request only in CORE_SCHEMA, so the two never
// meet after a core reset.
module r2c_ahb_changed_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] core_state,
  input logic       changed,
  input logic       schema_request
);

  localparam logic [1:0] STATE_SCHEMA = 2'd2;
  localparam logic [1:0] STATE_ANSWER = 2'd3;

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @* begin
    if (reset_seen) begin
      request_in_schema : assert (!schema_request || core_state == STATE_SCHEMA);
      changed_in_answer : assert (!changed || core_state == STATE_ANSWER);
`ifdef CONTROL
      changed_never : assert (!changed);
`else
      no_request_with_change : assert (!(changed && schema_request));
`endif
    end
  end

endmodule

bind r2c_ahb r2c_ahb_changed_checks changed_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .core_state     (core_state_q),
  .changed        (changed_q),
  .schema_request (schema_request_q)
);
