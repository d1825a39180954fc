// ============================================================================
// pfe_acc_search.v
// Accumulation-table tags, entry state and search
// ============================================================================

module pfe_acc_search #(
  parameter ENTRIES = 192,
  parameter MACROS  = 3
) (
  input  wire               clk,
  input  wire               reset,

  // Search keys
  input  wire               key0_valid,
  input  wire [35:0]        key0,
  input  wire               key1_valid,
  input  wire [35:0]        key1,
  input  wire               evict_key_valid,
  input  wire [35:0]        evict_key,

  // Results, {macro, row} of the hit entry and the side of its generation
  output wire               hit0,
  output wire [7:0]         hit0_location,
  output wire               hit0_side,
  output wire               hit1,
  output wire [7:0]         hit1_location,
  output wire               hit1_side,
  output wire               evict_hit,
  output wire [7:0]         evict_location,
  output wire               evict_side,

  // New generations of this cycle, with the side each one writes
  input  wire               slot_a_alloc,
  input  wire [7:0]         slot_a_location,
  input  wire               slot_a_side,
  input  wire [35:0]        slot_a_key,
  input  wire               slot_b_alloc,
  input  wire [7:0]         slot_b_location,
  input  wire               slot_b_side,
  input  wire [35:0]        slot_b_key,

  // Retire engine
  input  wire [ENTRIES-1:0] retire_entry,
  input  wire [ENTRIES-1:0] referenced_clear,
  input  wire [ENTRIES-1:0] ending_clear,
  input  wire [ENTRIES-1:0] shadow_set,
  input  wire [ENTRIES-1:0] shadow_clear,

  output wire [ENTRIES-1:0] entry_valid,
  output wire [ENTRIES-1:0] entry_ending,
  output wire [ENTRIES-1:0] entry_referenced,
  output wire [ENTRIES-1:0] entry_pending,
  output wire [ENTRIES-1:0] entry_side,
  output wire [ENTRIES-1:0] entry_shadow,
  output reg                pending_a_valid,
  output reg  [7:0]         pending_a_location,
  output reg  [35:0]        pending_a_tag,
  output reg                pending_b_valid,
  output reg  [7:0]         pending_b_location,
  output reg  [35:0]        pending_b_tag
);

  // ==========================================================================
  // Pending entries
  // ==========================================================================
  // A new generation spends its first cycle in a pending register of its
  // slot, which is searched beside the table and written into its entry at
  // the end of that cycle. The search result thus reaches only these few
  // registers, never the 192 entries. The entry is masked from the search
  // meanwhile, since a replaced entry still holds the old tag.
  always @(posedge clk) begin
    if (reset) begin
      pending_a_valid <= 1'b0;
      pending_b_valid <= 1'b0;
    end else begin
      pending_a_valid <= slot_a_alloc;
      pending_b_valid <= slot_b_alloc;
    end
  end

  reg pending_a_side;
  reg pending_b_side;

  // Qualified by the pending valids, so these carry no reset.
  always @(posedge clk) begin
    pending_a_location <= slot_a_location;
    pending_a_side     <= slot_a_side;
    pending_a_tag      <= slot_a_key;
    pending_b_location <= slot_b_location;
    pending_b_side     <= slot_b_side;
    pending_b_tag      <= slot_b_key;
  end

  wire pending_a_hit0  = key0_valid & pending_a_valid & (pending_a_tag == key0);
  wire pending_a_hit1  = key1_valid & pending_a_valid & (pending_a_tag == key1);
  wire pending_a_evict = evict_key_valid & pending_a_valid & (pending_a_tag == evict_key);
  wire pending_b_hit0  = key0_valid & pending_b_valid & (pending_b_tag == key0);
  wire pending_b_hit1  = key1_valid & pending_b_valid & (pending_b_tag == key1);
  wire pending_b_evict = evict_key_valid & pending_b_valid & (pending_b_tag == evict_key);

  // ==========================================================================
  // Entries
  // ==========================================================================
  wire [ENTRIES-1:0] entry_hit0;
  wire [ENTRIES-1:0] entry_hit1;
  wire [ENTRIES-1:0] entry_evict;
  wire [ENTRIES-1:0] location_mask [0:7];

  genvar i;
  genvar b;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      localparam integer MACRO_NUMBER = i % MACROS;
      localparam integer ROW_NUMBER   = i / MACROS;
      localparam [7:0]   LOCATION     = {MACRO_NUMBER[1:0], ROW_NUMBER[5:0]};

      reg [35:0] tag;
      reg        valid;
      reg        ending;
      reg        referenced;
      reg        side;
      reg        shadow;

      wire pending_a = pending_a_valid & (pending_a_location == LOCATION);
      wire pending_b = pending_b_valid & (pending_b_location == LOCATION);
      wire pending   = pending_a | pending_b;
      wire searched  = valid & ~pending;

      // ----------------------------------------------------------------------
      // Compare
      // ----------------------------------------------------------------------
      assign entry_hit0[i]  = key0_valid & searched & (tag == key0);
      assign entry_hit1[i]  = key1_valid & searched & (tag == key1);
      assign entry_evict[i] = evict_key_valid & searched & (tag == evict_key);

      // ----------------------------------------------------------------------
      // State
      // ----------------------------------------------------------------------
      // A pending entry becomes valid with its new tag, unless the eviction
      // of this cycle names its region.
      wire pending_evict = (pending_a & pending_a_evict) | (pending_b & pending_b_evict);

      always @(posedge clk) begin
        if (pending_a) begin
          tag <= pending_a_tag;
        end else if (pending_b) begin
          tag <= pending_b_tag;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          valid  <= 1'b0;
          ending <= 1'b0;
        end else if (pending) begin
          valid  <= ~pending_evict;
          ending <= pending_evict;
        end else begin
          valid  <= valid & ~entry_evict[i] & ~retire_entry[i];
          ending <= entry_evict[i] | retire_entry[i] | (ending & ~ending_clear[i]);
        end
      end

      // Read only together with the valid bit, so it carries no reset.
      always @(posedge clk) begin
        referenced <= pending | entry_hit0[i] | entry_hit1[i] | (referenced & ~referenced_clear[i]);
      end

      // The entry owns rows row and row + 32 of its macros. Side names the
      // row of the current generation, and shadow marks the other row as
      // holding a replaced generation that still waits for its retire read.
      always @(posedge clk) begin
        if (reset) begin
          side   <= 1'b0;
          shadow <= 1'b0;
        end else begin
          if (pending_a) begin
            side <= pending_a_side;
          end else if (pending_b) begin
            side <= pending_b_side;
          end
          shadow <= shadow_set[i] | (shadow & ~shadow_clear[i]);
        end
      end

      assign entry_valid[i]      = valid;
      assign entry_ending[i]     = ending;
      assign entry_referenced[i] = referenced;
      assign entry_pending[i]    = pending;
      assign entry_side[i]       = side;
      assign entry_shadow[i]     = shadow;

      for (b = 0; b < 8; b = b + 1) begin : g_bit
        assign location_mask[b][i] = LOCATION[b];
      end
    end
  endgenerate

  // ==========================================================================
  // Hit locations
  // ==========================================================================
  // An OR over the one-hot hit vectors, with the pending registers beside
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_encode
      assign hit0_location[b]  = (|(entry_hit0 & location_mask[b]))
                               | (pending_a_hit0 & pending_a_location[b])
                               | (pending_b_hit0 & pending_b_location[b]);
      assign hit1_location[b]  = (|(entry_hit1 & location_mask[b]))
                               | (pending_a_hit1 & pending_a_location[b])
                               | (pending_b_hit1 & pending_b_location[b]);
      assign evict_location[b] = (|(entry_evict & location_mask[b]))
                               | (pending_a_evict & pending_a_location[b])
                               | (pending_b_evict & pending_b_location[b]);
    end
  endgenerate

  assign hit0      = (|entry_hit0) | pending_a_hit0 | pending_b_hit0;
  assign hit1      = (|entry_hit1) | pending_a_hit1 | pending_b_hit1;
  assign evict_hit = (|entry_evict) | pending_a_evict | pending_b_evict;

  // Sides of the hit generations, found like the location bits
  assign hit0_side  = (|(entry_hit0 & entry_side))
                    | (pending_a_hit0 & pending_a_side)
                    | (pending_b_hit0 & pending_b_side);
  assign hit1_side  = (|(entry_hit1 & entry_side))
                    | (pending_a_hit1 & pending_a_side)
                    | (pending_b_hit1 & pending_b_side);
  assign evict_side = (|(entry_evict & entry_side))
                    | (pending_a_evict & pending_a_side)
                    | (pending_b_evict & pending_b_side);

endmodule
