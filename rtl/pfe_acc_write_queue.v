// ============================================================================
// pfe_acc_write_queue.v
// Merging write queue of one footprint macro
// ============================================================================

module pfe_acc_write_queue (
  input  wire        clk,
  input  wire        reset,

  // Updates of this cycle. A full update rewrites its row.
  input  wire        update0_valid,
  input  wire [5:0]  update0_row,
  input  wire [5:0]  update0_offset,
  input  wire        update0_full,
  input  wire        update1_valid,
  input  wire [5:0]  update1_row,
  input  wire [5:0]  update1_offset,
  input  wire        update1_full,

  // Macro write port
  output wire        write_enable,
  output wire [5:0]  write_row,
  output wire [63:0] write_data,
  output wire [63:0] write_mask,

  // Queued writes to a row about to be read
  input  wire [5:0]  probe_row,
  output wire        probe_head,
  output reg         probe_full,
  output reg  [63:0] probe_data,

  output wire [1:0]  accepted,
  output wire [1:0]  dropped,
  output wire [2:0]  occupancy
);

  // ==========================================================================
  // Slots
  // ==========================================================================
  // Slot 0 is written to the macro in every cycle in which the queue holds
  // anything, so room for one more update always exists. Five slots take a
  // new region and one hit update a cycle without a drop, since the allocator
  // passes over a filling queue whenever another macro offers an entry.
  localparam SLOTS = 5;

  reg  [5:0]  slot_row  [0:SLOTS-1];
  reg  [63:0] slot_data [0:SLOTS-1];
  reg         slot_full [0:SLOTS-1];
  reg  [2:0]  count;

  wire drain = count != 3'd0;

  assign write_enable = drain;
  assign write_row    = slot_row[0];
  assign write_data   = slot_data[0];
  assign write_mask   = slot_full[0] ? {64{1'b1}} : slot_data[0];
  assign occupancy    = count;

  // ==========================================================================
  // Updates
  // ==========================================================================
  // A replaced generation keeps its own row, so two updates to one row in
  // one cycle belong to one generation and both lines are kept.
  wire same_row = update0_valid & update1_valid & (update0_row == update1_row);

  wire [63:0] bits0 = 64'd1 << update0_offset;
  wire [63:0] bits1 = 64'd1 << update1_offset;

  // ==========================================================================
  // Merge into queued rows
  // ==========================================================================
  // Slot 0 leaves this cycle, so a later update to its row takes a new slot.
  // Two updates to one row merge into the same slot.
  reg [SLOTS-1:0] merge0;
  reg [SLOTS-1:0] merge1;
  integer   j;

  always @* begin
    merge0[0] = 1'b0;
    merge1[0] = 1'b0;
    for (j = 1; j < SLOTS; j = j + 1) begin
      merge0[j] = update0_valid & (j < count) & (slot_row[j] == update0_row);
      merge1[j] = update1_valid & (j < count) & (slot_row[j] == update1_row);
    end
  end

  reg [5:0]  merged_row  [0:SLOTS-1];
  reg [63:0] merged_data [0:SLOTS-1];
  reg        merged_full [0:SLOTS-1];

  always @* begin
    for (j = 0; j < SLOTS; j = j + 1) begin
      merged_row[j]  = slot_row[j];
      merged_full[j] = slot_full[j] | (merge0[j] & update0_full) | (merge1[j] & update1_full);
      merged_data[j] = (((merge0[j] & update0_full) | (merge1[j] & update1_full)) ? 64'd0 : slot_data[j])
                     | (merge0[j] ? bits0 : 64'd0)
                     | (merge1[j] ? bits1 : 64'd0);
    end
  end

  // ==========================================================================
  // New slots
  // ==========================================================================
  // Two new updates to one row take one slot. A full update takes the first
  // new slot, which always exists, so only a second hit can be dropped.
  wire new0 = update0_valid & ~|merge0;
  wire new1 = update1_valid & ~|merge1 & ~(same_row & new0);

  wire [63:0] new0_data = bits0 | (same_row ? bits1 : 64'd0);
  wire        new0_full = update0_full | (same_row & update1_full);

  wire lead1 = new1 & (~new0 | (update1_full & ~update0_full));

  wire [2:0] base        = count - {2'd0, drain};
  wire [2:0] base_after  = base + 3'd1;
  wire       second_room = base < SLOTS - 1;
  wire       both_new    = new0 & new1;
  wire       drop0       = both_new & lead1 & ~second_room;
  wire       drop1       = both_new & ~lead1 & ~second_room;

  wire [5:0]  lead_row    = lead1 ? update1_row : update0_row;
  wire [63:0] lead_data   = lead1 ? bits1 : new0_data;
  wire        lead_full   = lead1 ? update1_full : new0_full;
  wire [5:0]  follow_row  = lead1 ? update0_row : update1_row;
  wire [63:0] follow_data = lead1 ? new0_data : bits1;
  wire        follow_full = lead1 ? new0_full : update1_full;

  assign accepted = {1'b0, update0_valid & ~drop0} + {1'b0, update1_valid & ~drop1};
  assign dropped  = {1'b0, drop0} + {1'b0, drop1};

  // ==========================================================================
  // Next slot contents
  // ==========================================================================
  // Slots that stay, moved down past the slot written this cycle
  reg [5:0]  kept_row  [0:SLOTS-1];
  reg [63:0] kept_data [0:SLOTS-1];
  reg        kept_full [0:SLOTS-1];

  always @* begin
    for (j = 0; j < SLOTS; j = j + 1) begin
      kept_row[j]  = merged_row[j];
      kept_data[j] = merged_data[j];
      kept_full[j] = merged_full[j];
    end
    if (drain) begin
      for (j = 0; j < SLOTS - 1; j = j + 1) begin
        kept_row[j]  = merged_row[j + 1];
        kept_data[j] = merged_data[j + 1];
        kept_full[j] = merged_full[j + 1];
      end
    end
  end

  reg [5:0]  next_row  [0:SLOTS-1];
  reg [63:0] next_data [0:SLOTS-1];
  reg        next_full [0:SLOTS-1];

  always @* begin
    for (j = 0; j < SLOTS; j = j + 1) begin
      if (j < base) begin
        next_row[j]  = kept_row[j];
        next_data[j] = kept_data[j];
        next_full[j] = kept_full[j];
      end else if (j[2:0] == base && (new0 || new1)) begin
        next_row[j]  = lead_row;
        next_data[j] = lead_data;
        next_full[j] = lead_full;
      end else if (j[2:0] == base_after && both_new) begin
        next_row[j]  = follow_row;
        next_data[j] = follow_data;
        next_full[j] = follow_full;
      end else begin
        next_row[j]  = slot_row[j];
        next_data[j] = slot_data[j];
        next_full[j] = slot_full[j];
      end
    end
  end

  // Slot contents are qualified by the count, so they carry no reset.
  always @(posedge clk) begin
    for (j = 0; j < SLOTS; j = j + 1) begin
      slot_row[j]  <= next_row[j];
      slot_data[j] <= next_data[j];
      slot_full[j] <= next_full[j];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= base + {2'd0, new0 | new1} + {2'd0, both_new & second_room};
    end
  end

  // ==========================================================================
  // Read probe
  // ==========================================================================
  // A row is in at most one slot at the start of a cycle. A read of the row
  // in slot 0 would meet its write on the same edge, so it waits a cycle.
  assign probe_head = drain & (slot_row[0] == probe_row);

  always @* begin
    probe_full = 1'b0;
    probe_data = 64'd0;
    for (j = 0; j < SLOTS; j = j + 1) begin
      if ((j < count) && (slot_row[j] == probe_row)) begin
        probe_full = slot_full[j];
        probe_data = slot_data[j];
      end
    end
  end

endmodule
