// Slot mask of the arrivals of one update whose sequence lies within sixteen of a reference.
module rcc_bank_window
  import rcc_pkg::*;
(
  input  logic [SLOT_W-1:0]       base_low,
  input  logic [SEQ_W-SLOT_W-1:0] base_high,
  input  logic [SEQ_W-SLOT_W-1:0] base_high_inc,
  input  logic [SEQ_W-SLOT_W-1:0] base_high_dec,
  input  logic [SEQ_W-1:0]        reference,
  output logic [SLOTS-1:0]        in_window
);

  logic [SLOTS-1:0] below_base;
  logic [SLOTS-1:0] below_reference;
  logic             same_block;
  logic             base_ahead;
  logic             base_behind;

  // SLOT THERMOMETERS
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      below_base[slot] = SLOT_W'(slot) < base_low;
      below_reference[slot] = SLOT_W'(slot) < reference[SLOT_W-1:0];
    end
  end

  // BLOCK COMPARE
  // The sequence held by a slot has the block of its origin, plus one when the slot lies below the
  // origin's low bits. Comparing the two blocks against precomputed neighbours avoids an adder here.
  assign same_block = base_high == reference[SEQ_W-1:SLOT_W];
  assign base_ahead = base_high_dec == reference[SEQ_W-1:SLOT_W];
  assign base_behind = base_high_inc == reference[SEQ_W-1:SLOT_W];

  // SLOT MASK
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      in_window[slot] = (same_block & (below_base[slot] == below_reference[slot]))
                      | (base_ahead & ~below_base[slot] & below_reference[slot])
                      | (base_behind & below_base[slot] & ~below_reference[slot]);
    end
  end

endmodule
