// ============================================================================
// colbuild_slots.sv : slot invariants of the column builder
// ============================================================================

// Bound into r2c_colbuild. The two mutated nets of the builder are rebuilt
// here from the slot registers and must equal the original nets in every
// state reached after a reset.
module r2c_colbuild_slot_checks #(
  parameter int CLOSED_STREAM = 5
) (
  input logic        clk,
  input logic        rst_n,
  input logic [10:0] slot0_value_hit,
  input logic [10:0] slot0_validity_hit,
  input logic        slot0_close,
  input logic [10:0] slot1_value_hit,
  input logic [10:0] slot1_validity_hit,
  input logic        slot1_close,
  input logic [10:0] value_active,
  input logic [10:0] validity_active,
  input logic        value_append1,
  input logic        validity_append1
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Slot 1 valid with validity bit 0 of the slot inverted
  logic slot1_valid_mutant;
  logic value_append1_mutant;
  logic validity_append1_mutant;

  assign slot1_valid_mutant      = |{slot1_value_hit, slot1_validity_hit[10:1], !slot1_validity_hit[0]};
  assign value_append1_mutant    = slot1_valid_mutant && !slot1_close && |slot1_value_hit;
  assign validity_append1_mutant = slot1_valid_mutant && !slot1_close && |slot1_validity_hit;

  always @* begin
    if (reset_seen) begin
      // Leaf streams are active for values and validity alike, so a slot
      // hits leaf j in both or in neither
      leaf_masks_agree : assert (value_active[7:0] == validity_active[7:0]);
      slot0_leaves_agree : assert (slot0_value_hit[7:0] == slot0_validity_hit[7:0]);
      slot1_leaves_agree : assert (slot1_value_hit[7:0] == slot1_validity_hit[7:0]);

      // Mutant 27
`ifdef CONTROL_VALID
      slot_valid_kept : assert (slot1_valid_mutant == |{slot1_value_hit, slot1_validity_hit});
`endif
      value_append_kept : assert (value_append1_mutant == value_append1);
      validity_append_kept : assert (validity_append1_mutant == validity_append1);

      // Mutant 31: an odd stream is closed by slot 1 only
      slot0_never_closes : assert (!(slot0_close && slot0_validity_hit[CLOSED_STREAM]));
    end
  end

endmodule

bind r2c_colbuild r2c_colbuild_slot_checks #(
`ifdef CONTROL_CLOSE
  .CLOSED_STREAM (4)
`else
  .CLOSED_STREAM (5)
`endif
) slot_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .slot0_value_hit    (slot[0].value_hit),
  .slot0_validity_hit (slot[0].validity_hit),
  .slot0_close        (slot[0].close),
  .slot1_value_hit    (slot[1].value_hit),
  .slot1_validity_hit (slot[1].validity_hit),
  .slot1_close        (slot[1].close),
  .value_active       (value_active),
  .validity_active    (validity_active),
  .value_append1      (value_append1),
  .validity_append1   (validity_append1)
);
