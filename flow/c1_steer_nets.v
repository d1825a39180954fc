// ============================================================================
// c1_steer_nets.v
// Slot steering at the polarity of C0's nets
// ============================================================================

// C0's slot flops have an inverted output only, so the valid and replace bits
// come in inverted, and the locations from C0's own inverters on them. The
// allocations are the next states of the pending valid flops, reset included,
// so the reset is tied off here. Each output comes in both polarities, since
// C0's loads take either.
module c1_steer_nets (
  input  wire       slot_a_valid_n,
  input  wire       slot_a_replace_n,
  input  wire [7:0] slot_a_location,
  input  wire       slot_b_valid_n,
  input  wire       slot_b_replace_n,
  input  wire [7:0] slot_b_location,
  input  wire       pending_a_next,
  input  wire       pending_b_next,
  input  wire [1:0] read0_macro,
  input  wire [1:0] read1_macro,
  input  wire       slot_a_new_side,
  input  wire       slot_b_new_side,
  output wire       slot_a_replace_kept,
  output wire       slot_a_replace_kept_n,
  output wire       slot_b_replace_kept,
  output wire       slot_b_replace_kept_n,
  output wire [7:0] alloc_a_location,
  output wire [7:0] alloc_a_location_n,
  output wire       alloc_a_side,
  output wire       alloc_a_side_n,
  output wire [7:0] alloc_b_location,
  output wire [7:0] alloc_b_location_n,
  output wire       alloc_b_side,
  output wire       alloc_b_side_n
);

  pfe_acc_slot_steer u_steer (
    .reset               (1'b0),
    .slot_a_valid        (~slot_a_valid_n),
    .slot_a_replace      (~slot_a_replace_n),
    .slot_a_location     (slot_a_location),
    .slot_b_valid        (~slot_b_valid_n),
    .slot_b_replace      (~slot_b_replace_n),
    .slot_b_location     (slot_b_location),
    .alloc0              (pending_a_next),
    .alloc1              (pending_b_next),
    .read0_macro         (read0_macro),
    .read1_macro         (read1_macro),
    .slot_a_new_side     (slot_a_new_side),
    .slot_b_new_side     (slot_b_new_side),
    .slot_a_replace_kept (slot_a_replace_kept),
    .slot_b_replace_kept (slot_b_replace_kept),
    .alloc_a_location    (alloc_a_location),
    .alloc_a_side        (alloc_a_side),
    .alloc_b_location    (alloc_b_location),
    .alloc_b_side        (alloc_b_side)
  );

  assign slot_a_replace_kept_n = ~slot_a_replace_kept;
  assign slot_b_replace_kept_n = ~slot_b_replace_kept;
  assign alloc_a_location_n    = ~alloc_a_location;
  assign alloc_b_location_n    = ~alloc_b_location;
  assign alloc_a_side_n        = ~alloc_a_side;
  assign alloc_b_side_n        = ~alloc_b_side;

endmodule
