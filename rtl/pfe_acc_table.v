// ============================================================================
// pfe_acc_table.v
// Accumulation table: search, allocation, retirement, memories
// ============================================================================

module pfe_acc_table #(
  parameter ENTRIES = 192
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  // Captured observations
  input  wire        obs_acc0_valid,
  input  wire [41:0] obs_acc0_line,
  input  wire [15:0] obs_acc0_pc,
  input  wire        obs_acc1_valid,
  input  wire [41:0] obs_acc1_line,
  input  wire [15:0] obs_acc1_pc,
  input  wire        obs_evict_valid,
  // The line offset of an eviction is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [41:0] obs_evict_line,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lookup requests of last cycle's new generations, push 0 queued first
  output wire [1:0]  lookup_push_valid,
  output wire [15:0] lookup_push_pc0,
  output wire [5:0]  lookup_push_offset0,
  output wire [35:0] lookup_push_region0,
  output wire [15:0] lookup_push_pc1,
  output wire [5:0]  lookup_push_offset1,
  output wire [35:0] lookup_push_region1,

  // Ended generations to training, push 0 queued first
  output wire [1:0]  train_push_valid,
  output wire [15:0] train_push_pc0,
  output wire [5:0]  train_push_offset0,
  output wire [5:0]  train_push_hash0,
  output wire [63:0] train_push_footprint0,
  output wire [15:0] train_push_pc1,
  output wire [5:0]  train_push_offset1,
  output wire [5:0]  train_push_hash1,
  output wire [63:0] train_push_footprint1,

  // Events
  output reg  [1:0]  event_access,
  output reg  [1:0]  event_update_drop,
  output reg  [1:0]  event_trigger,
  output wire [2:0]  event_generation,
  output reg         event_eviction,
  output wire [1:0]  event_replace_drop
);

  // Three memories up to 192 entries keep one write port for each of the two
  // accesses and the allocation of a cycle.
  localparam MACROS = (ENTRIES > 192) ? 4 : 3;

  // Each entry owns two rows of its 64-row macros, row and row + 32, so that
  // a replaced generation keeps its row until its retire read. That leaves
  // room for 32 entries a macro.
  generate
    if (ENTRIES > 96) begin : g_entries_check
      $error("ENTRIES is %0d, but two macro rows an entry allow 96 at most", ENTRIES);
    end
  endgenerate

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function [5:0] region_hash;
    input [35:0] region;
    begin
      region_hash = region[5:0] ^ region[11:6] ^ region[17:12]
                  ^ region[23:18] ^ region[29:24] ^ region[35:30];
    end
  endfunction

  // ==========================================================================
  // West region clock gate
  // ==========================================================================
  // The gate stays open one cycle past the last work and past reset, so that
  // the slots and victims registered from the final state are up to date.
  wire table_clk;
  wire state_busy;
  reg  settle;

  wire observed     = obs_acc0_valid | obs_acc1_valid | obs_evict_valid;
  wire table_enable = reset | observed | state_busy | settle;

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always @(posedge table_clk) begin
    settle <= reset | observed | state_busy;
  end

  // ==========================================================================
  // Keys
  // ==========================================================================
  wire [35:0] region0      = obs_acc0_line[41:6];
  wire [5:0]  offset0      = obs_acc0_line[5:0];
  wire [35:0] region1      = obs_acc1_line[41:6];
  wire [5:0]  offset1      = obs_acc1_line[5:0];
  wire [35:0] evict_region = obs_evict_line[41:6];

  wire [27:0] trigger0 = {obs_acc0_pc, offset0, region_hash(region0)};
  wire [27:0] trigger1 = {obs_acc1_pc, offset1, region_hash(region1)};

  // ==========================================================================
  // Search
  // ==========================================================================
  // Rows are below 32, so bit 5 of a hit location is always clear.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]         hit0_location;
  wire [7:0]         hit1_location;
  /* verilator lint_on UNUSEDSIGNAL */

  wire               hit_any0;
  wire               hit0_side;
  wire               hit_any1;
  wire               hit1_side;
  wire               evict_end;
  wire [7:0]         evict_location;
  wire               evict_side;
  wire [ENTRIES-1:0] entry_valid;
  wire [ENTRIES-1:0] entry_ending;
  wire [ENTRIES-1:0] entry_referenced;
  wire [ENTRIES-1:0] entry_pending;
  wire [ENTRIES-1:0] entry_side;
  wire [ENTRIES-1:0] entry_shadow;
  wire               pending_a_valid;
  wire [7:0]         pending_a_location;
  wire [35:0]        pending_a_tag;
  wire               pending_b_valid;
  wire [7:0]         pending_b_location;
  wire [35:0]        pending_b_tag;

  wire [ENTRIES-1:0] slot_a_entry;
  wire               slot_a_valid;
  wire               slot_a_replace;
  wire [1:0]         slot_a_macro;
  wire [5:0]         slot_a_row;
  wire [ENTRIES-1:0] slot_b_entry;
  wire               slot_b_valid;
  wire               slot_b_replace;
  wire [1:0]         slot_b_macro;
  wire [5:0]         slot_b_row;

  wire [ENTRIES-1:0] retire_entry;
  wire [ENTRIES-1:0] referenced_clear;
  wire [ENTRIES-1:0] ending_clear;
  wire [ENTRIES-1:0] shadow_set;
  wire [ENTRIES-1:0] shadow_clear;

  wire               slot_a_alloc;
  wire               slot_b_alloc;

  // Sides of the slot entries, from the registered slots alone and so off
  // the search path. A replacement writes the side that the entry does not
  // hold now, and an allocation into a free entry the side that it holds.
  wire slot_a_side     = |(slot_a_entry & entry_side);
  wire slot_b_side     = |(slot_b_entry & entry_side);
  wire slot_a_new_side = slot_a_side ^ slot_a_replace;
  wire slot_b_new_side = slot_b_side ^ slot_b_replace;

  pfe_acc_search #(
    .ENTRIES (ENTRIES),
    .MACROS  (MACROS)
  ) u_search (
    .clk                (table_clk),
    .reset              (reset),
    .key0_valid         (obs_acc0_valid),
    .key0               (region0),
    .key1_valid         (obs_acc1_valid),
    .key1               (region1),
    .evict_key_valid    (obs_evict_valid),
    .evict_key          (evict_region),
    .hit0               (hit_any0),
    .hit0_location      (hit0_location),
    .hit0_side          (hit0_side),
    .hit1               (hit_any1),
    .hit1_location      (hit1_location),
    .hit1_side          (hit1_side),
    .evict_hit          (evict_end),
    .evict_location     (evict_location),
    .evict_side         (evict_side),
    .slot_a_alloc       (slot_a_alloc),
    .slot_a_location    ({slot_a_macro, slot_a_row}),
    .slot_a_side        (slot_a_new_side),
    .slot_a_key         (region0),
    .slot_b_alloc       (slot_b_alloc),
    .slot_b_location    ({slot_b_macro, slot_b_row}),
    .slot_b_side        (slot_b_new_side),
    .slot_b_key         (region1),
    .retire_entry       (retire_entry),
    .referenced_clear   (referenced_clear),
    .ending_clear       (ending_clear),
    .shadow_set         (shadow_set),
    .shadow_clear       (shadow_clear),
    .entry_valid        (entry_valid),
    .entry_ending       (entry_ending),
    .entry_referenced   (entry_referenced),
    .entry_pending      (entry_pending),
    .entry_side         (entry_side),
    .entry_shadow       (entry_shadow),
    .pending_a_valid    (pending_a_valid),
    .pending_a_location (pending_a_location),
    .pending_a_tag      (pending_a_tag),
    .pending_b_valid    (pending_b_valid),
    .pending_b_location (pending_b_location),
    .pending_b_tag      (pending_b_tag)
  );

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // Both slots were chosen last cycle, acc0 takes slot A and acc1 slot B, so
  // only the pending registers and the records below wait for the search.
  wire same_region = obs_acc0_valid & obs_acc1_valid & (region0 == region1);
  wire miss0       = obs_acc0_valid & ~hit_any0;
  wire miss1       = obs_acc1_valid & ~hit_any1 & ~same_region;
  wire join1       = same_region & miss0;

  wire alloc0 = miss0 & slot_a_valid;
  wire alloc1 = miss1 & slot_b_valid;

  assign slot_a_alloc = alloc0;
  assign slot_b_alloc = alloc1;

  // An access that needs a new entry when no slot is offered is dropped.
  wire [1:0] alloc_drops = {1'b0, miss0 & ~alloc0}
                         + {1'b0, miss1 & ~alloc1}
                         + {1'b0, join1 & ~alloc0};

  // Replacements of this cycle
  wire replace_a = slot_a_alloc & slot_a_replace;
  wire replace_b = slot_b_alloc & slot_b_replace;


  // ==========================================================================
  // Footprint updates and trigger writes for the memories
  // ==========================================================================
  // Macro rows are {side, row}, with rows below 32.
  reg  [1:0]  update_valid;
  reg  [1:0]  update0_macro;
  reg  [5:0]  update0_row;
  reg  [5:0]  update0_offset;
  reg         update0_full;
  reg  [1:0]  update1_macro;
  reg  [5:0]  update1_row;
  reg  [5:0]  update1_offset;
  reg         update1_full;

  reg  [1:0]  trigger_write_valid;
  reg  [1:0]  trigger_write0_macro;
  reg  [5:0]  trigger_write0_row;
  reg  [27:0] trigger_write0_data;
  reg  [1:0]  trigger_write1_macro;
  reg  [5:0]  trigger_write1_row;
  reg  [27:0] trigger_write1_data;

  reg  [1:0]  alloc_drop_record;

  always @(posedge table_clk) begin
    if (reset) begin
      update_valid        <= 2'd0;
      trigger_write_valid <= 2'd0;
    end else begin
      update_valid[0]     <= alloc0 | (obs_acc0_valid & hit_any0);
      update_valid[1]     <= alloc1 | (obs_acc1_valid & hit_any1) | (join1 & alloc0);
      trigger_write_valid <= {slot_b_alloc, slot_a_alloc};
    end
  end

  // Qualified by the valids above, so these carry no reset. A hit location
  // and side are zero on a miss, so the slot's are simply ORed in.
  wire update0_side = hit0_side | (miss0 & slot_a_new_side);
  wire update1_side = hit1_side | (miss1 & slot_b_new_side) | (join1 & slot_a_new_side);

  always @(posedge table_clk) begin
    update0_macro  <= hit0_location[7:6] | (miss0 ? slot_a_macro : 2'd0);
    update0_row    <= {update0_side, hit0_location[4:0] | (miss0 ? slot_a_row[4:0] : 5'd0)};
    update0_offset <= offset0;
    update0_full   <= alloc0;
    update1_macro  <= hit1_location[7:6] | (miss1 ? slot_b_macro : 2'd0) | (join1 ? slot_a_macro : 2'd0);
    update1_row    <= {update1_side, hit1_location[4:0] | (miss1 ? slot_b_row[4:0] : 5'd0) | (join1 ? slot_a_row[4:0] : 5'd0)};
    update1_offset <= offset1;
    update1_full   <= alloc1;

    trigger_write0_macro <= slot_a_macro;
    trigger_write0_row   <= {slot_a_new_side, slot_a_row[4:0]};
    trigger_write1_macro <= slot_b_macro;
    trigger_write1_row   <= {slot_b_new_side, slot_b_row[4:0]};
    if (observed) begin
      trigger_write0_data <= trigger0;
      trigger_write1_data <= trigger1;
    end
  end

  // ==========================================================================
  // Lookup requests
  // ==========================================================================
  // The lookups leave from the registers of the new generations, slot A's
  // first, so the search result reaches no register of the lookup queue in
  // the search cycle. The queue shows such a push at its head at once.
  assign lookup_push_valid   = {pending_b_valid, pending_a_valid};
  assign lookup_push_pc0     = trigger_write0_data[27:12];
  assign lookup_push_offset0 = trigger_write0_data[11:6];
  assign lookup_push_region0 = pending_a_tag;
  assign lookup_push_pc1     = trigger_write1_data[27:12];
  assign lookup_push_offset1 = trigger_write1_data[11:6];
  assign lookup_push_region1 = pending_b_tag;

  // ==========================================================================
  // Free pool and retire engine
  // ==========================================================================
  wire [1:0]         read_request;
  wire [1:0]         read0_macro;
  wire [5:0]         read0_row;
  wire [1:0]         read1_macro;
  wire [5:0]         read1_row;
  wire [1:0]         read_grant;
  wire [ENTRIES-1:0] victim_entry;
  wire [MACROS-1:0]  victim_found;
  wire [MACROS*6-1:0] victim_row;
  wire [MACROS*7-1:0] free_count;
  wire [MACROS-1:0]  read_first;
  wire [MACROS-1:0]  read_second;
  wire [11:0]        queue_occupancy;
  wire               retire_busy;

  pfe_acc_alloc #(
    .ENTRIES (ENTRIES),
    .MACROS  (MACROS)
  ) u_alloc (
    .clk             (table_clk),
    .reset           (reset),
    .entry_valid     (entry_valid),
    .entry_ending    (entry_ending),
    .entry_pending   (entry_pending),
    .victim_entry    (victim_entry),
    .victim_found    (victim_found),
    .victim_row      (victim_row),
    .free_count      (free_count),
    .read_first      (read_first),
    .read_second     (read_second),
    .queue_occupancy (queue_occupancy),
    .allocated       (trigger_write_valid),
    .slot_a_entry    (slot_a_entry),
    .slot_a_valid    (slot_a_valid),
    .slot_a_replace  (slot_a_replace),
    .slot_a_macro    (slot_a_macro),
    .slot_a_row      (slot_a_row),
    .slot_b_entry    (slot_b_entry),
    .slot_b_valid    (slot_b_valid),
    .slot_b_replace  (slot_b_replace),
    .slot_b_macro    (slot_b_macro),
    .slot_b_row      (slot_b_row)
  );

  pfe_acc_retire #(
    .ENTRIES (ENTRIES),
    .MACROS  (MACROS)
  ) u_retire (
    .clk                (table_clk),
    .reset              (reset),
    .entry_valid        (entry_valid),
    .entry_ending       (entry_ending),
    .entry_referenced   (entry_referenced),
    .entry_pending      (entry_pending),
    .entry_side         (entry_side),
    .entry_shadow       (entry_shadow),
    .slot_a_entry       (slot_a_entry),
    .slot_a_macro       (slot_a_macro),
    .slot_a_row         (slot_a_row),
    .slot_a_side        (slot_a_side),
    .slot_a_replaced    (replace_a),
    .slot_b_entry       (slot_b_entry),
    .slot_b_macro       (slot_b_macro),
    .slot_b_row         (slot_b_row),
    .slot_b_side        (slot_b_side),
    .slot_b_replaced    (replace_b),
    .pending_a_valid    (pending_a_valid),
    .pending_a_location (pending_a_location),
    .pending_b_valid    (pending_b_valid),
    .pending_b_location (pending_b_location),
    .evict_end          (evict_end),
    .evict_macro        (evict_location[7:6]),
    .evict_row          (evict_location[5:0]),
    .evict_side         (evict_side),
    .read_request       (read_request),
    .read0_macro        (read0_macro),
    .read0_row          (read0_row),
    .read1_macro        (read1_macro),
    .read1_row          (read1_row),
    .read_grant         (read_grant),
    .retire_entry       (retire_entry),
    .referenced_clear   (referenced_clear),
    .ending_clear       (ending_clear),
    .shadow_set         (shadow_set),
    .shadow_clear       (shadow_clear),
    .victim_entry       (victim_entry),
    .victim_found       (victim_found),
    .victim_row         (victim_row),
    .free_count         (free_count),
    .read_first         (read_first),
    .read_second        (read_second),
    .event_generation   (event_generation),
    .event_replace_drop (event_replace_drop),
    .busy               (retire_busy)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  wire [1:0] update_accepted;
  wire [1:0] update_dropped;
  wire       memory_busy;

  pfe_acc_memory #(
    .ENTRIES (ENTRIES)
  ) u_memory (
    .clk                   (table_clk),
    .reset                 (reset),
    .update_valid          (update_valid),
    .update0_macro         (update0_macro),
    .update0_row           (update0_row),
    .update0_offset        (update0_offset),
    .update0_full          (update0_full),
    .update1_macro         (update1_macro),
    .update1_row           (update1_row),
    .update1_offset        (update1_offset),
    .update1_full          (update1_full),
    .trigger_write_valid   (trigger_write_valid),
    .trigger_write0_macro  (trigger_write0_macro),
    .trigger_write0_row    (trigger_write0_row),
    .trigger_write0_data   (trigger_write0_data),
    .trigger_write1_macro  (trigger_write1_macro),
    .trigger_write1_row    (trigger_write1_row),
    .trigger_write1_data   (trigger_write1_data),
    .read_request          (read_request),
    .read0_macro           (read0_macro),
    .read0_row             (read0_row),
    .read1_macro           (read1_macro),
    .read1_row             (read1_row),
    .read_grant            (read_grant),
    .train_push_valid      (train_push_valid),
    .train_push_pc0        (train_push_pc0),
    .train_push_offset0    (train_push_offset0),
    .train_push_hash0      (train_push_hash0),
    .train_push_footprint0 (train_push_footprint0),
    .train_push_pc1        (train_push_pc1),
    .train_push_offset1    (train_push_offset1),
    .train_push_hash1      (train_push_hash1),
    .train_push_footprint1 (train_push_footprint1),
    .update_accepted       (update_accepted),
    .update_dropped        (update_dropped),
    .queue_occupancy       (queue_occupancy),
    .busy                  (memory_busy)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  // Accesses count once their update has entered a write queue, so the two
  // access counts come out a cycle after the trigger and eviction counts.
  always @(posedge table_clk) begin
    if (reset) begin
      alloc_drop_record <= 2'd0;
      event_trigger     <= 2'd0;
      event_eviction    <= 1'b0;
      event_access      <= 2'd0;
      event_update_drop <= 2'd0;
    end else begin
      alloc_drop_record <= alloc_drops;
      event_trigger     <= {1'b0, alloc0} + {1'b0, alloc1};
      event_eviction    <= evict_end;
      event_access      <= update_accepted;
      event_update_drop <= update_dropped + alloc_drop_record;
    end
  end

  assign state_busy = (|update_valid) | (|trigger_write_valid) | pending_a_valid | pending_b_valid
                    | memory_busy | retire_busy;

endmodule
