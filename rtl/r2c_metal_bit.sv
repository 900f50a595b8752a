// ============================================================================
// r2c_metal_bit.sv : metal-programmable constant bit
// ============================================================================

module r2c_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both ties and the buffer are kept through synthesis and layout and
  // placed side by side, so that a metal-only change flips the bit by moving
  // the buffer's input from one tie to the other. The open tie's output is
  // left unconnected on purpose.
  // verilator lint_off UNUSEDSIGNAL
  logic tie_high;
  logic tie_low;
  // verilator lint_on UNUSEDSIGNAL

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_keep (
    .A (VALUE ? tie_high : tie_low),
    .Y (value)
  );

endmodule
