// ============================================================================
// pfe_internal_rules.sv
// Internal rules and ending causes, bound into pfe
// ============================================================================

// Bound into pfe, the checker reaches the design by names relative to the
// instance, so the bench runs unchanged. Violations are counted and only the
// first few are printed, since a broken rule tends to fail in every cycle.
module pfe_internal_rules #(
  parameter ENTRIES = 192
);

  localparam MACROS = (ENTRIES > 192) ? 4 : 3;
  localparam ROWS   = (ENTRIES + MACROS - 1) / MACROS;
  localparam SHOWN  = 4;

  string run_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", run_name));
  end

  function automatic string at_ns(realtime moment);
    return $sformatf("%0.3f ns", moment / 1ns);
  endfunction

  // ==========================================================================
  // table_ready
  // ==========================================================================
  // Low in every cycle with reset high and in every sweep cycle. The check
  // starts at the first edge of clk_llc, before the sweep flag is known, since
  // reset alone must hold table_ready low.
  int      ready_reset_cycles = 0;
  int      ready_sweep_cycles = 0;
  int      ready_errors       = 0;
  realtime ready_first        = 0;

  always @(posedge u_pattern_table.clk) begin
    if (u_pattern_table.reset === 1'b1 || u_pattern_table.sweep_active === 1'b1) begin
      if (u_pattern_table.reset === 1'b1) begin
        ready_reset_cycles++;
      end else begin
        ready_sweep_cycles++;
      end
      if (u_pattern_table.table_ready !== 1'b0) begin
        if (ready_errors == 0) begin
          ready_first = $realtime;
        end
        ready_errors++;
        if (ready_errors <= SHOWN) begin
          $display("RULE table_ready %s: table_ready is %b with reset %b and sweep_active %b", at_ns($realtime),
                   u_pattern_table.table_ready, u_pattern_table.reset, u_pattern_table.sweep_active);
        end
      end
    end
  end

  // ==========================================================================
  // Trigger macro enable
  // ==========================================================================
  // ce_in of trigger macro m is high only with a granted retire read of that
  // macro or a trigger write to it. Checked from the second edge of reset on,
  // once the read and write requests are known.
  int      enable_idle_cycles [MACROS];
  int      enable_busy_cycles [MACROS];
  int      enable_errors      [MACROS];
  realtime enable_first       [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_trigger
    bit armed = 1'b0;

    initial begin
      enable_idle_cycles[m] = 0;
      enable_busy_cycles[m] = 0;
      enable_errors[m]      = 0;
      enable_first[m]       = 0;
    end

    always @(posedge u_acc_table.u_memory.g_macro[m].g_present.u_trigger.u_macro.clk) begin
      bit accessed;
      accessed = u_acc_table.u_memory.g_macro[m].g_present.read_here === 1'b1
              || u_acc_table.u_memory.trigger_busy[m] === 1'b1;
      if (armed) begin
        if (accessed) begin
          enable_busy_cycles[m]++;
        end else begin
          enable_idle_cycles[m]++;
          if (u_acc_table.u_memory.g_macro[m].g_present.u_trigger.u_macro.ce_in !== 1'b0) begin
            if (enable_errors[m] == 0) begin
              enable_first[m] = $realtime;
            end
            enable_errors[m]++;
            if (enable_errors[m] <= SHOWN) begin
              $display("RULE trigger_enable %s: macro %0d has ce_in %b with no granted read or trigger write",
                       at_ns($realtime), m, u_acc_table.u_memory.g_macro[m].g_present.u_trigger.u_macro.ce_in);
            end
          end
        end
      end
      if (u_acc_table.reset === 1'b1) begin
        armed = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Victim order and free count
  // ==========================================================================
  // Each edge of table_clk out of reset gives the victim and the free count
  // that the registers must hold after the next edge.
  int      victim_stay_checks [MACROS];
  int      victim_move_checks [MACROS];
  int      victim_errors      [MACROS];
  realtime victim_first       [MACROS];
  int      free_checks        [MACROS];
  int      free_short_checks  [MACROS];
  int      free_errors        [MACROS];
  realtime free_first         [MACROS];

  function automatic logic [ROWS-1:0] first_at_or_after(logic [ROWS-1:0] rows, int start);
    for (int step = 0; step < ROWS; step++) begin
      if (rows[(start + step) % ROWS]) begin
        return {{(ROWS-1){1'b0}}, 1'b1} << ((start + step) % ROWS);
      end
    end
    return '0;
  endfunction

  for (genvar m = 0; m < MACROS; m++) begin : g_retire
    logic [ROWS-1:0] expected_victim;
    logic [6:0]      expected_free;
    bit              expected_move;
    bit              armed = 1'b0;

    initial begin
      victim_stay_checks[m] = 0;
      victim_move_checks[m] = 0;
      victim_errors[m]      = 0;
      victim_first[m]       = 0;
      free_checks[m]        = 0;
      free_short_checks[m]  = 0;
      free_errors[m]        = 0;
      free_first[m]         = 0;
    end

    always @(posedge u_acc_table.table_clk) begin
      logic [ROWS-1:0] eligible;
      logic [ROWS-1:0] unreferenced;
      int              start;
      int              entry;

      if (u_acc_table.reset !== 1'b0) begin
        armed = 1'b0;
      end else begin

        // Registered victim and free count against last edge's rows
        if (armed) begin
          if (expected_move) begin
            victim_move_checks[m]++;
          end else begin
            victim_stay_checks[m]++;
          end
          if (u_acc_table.u_retire.g_macro[m].victim !== expected_victim) begin
            if (victim_errors[m] == 0) begin
              victim_first[m] = $realtime;
            end
            victim_errors[m]++;
            if (victim_errors[m] <= SHOWN) begin
              $display("RULE victim_order %s: memory %0d victim %h, expected %h (pointer %s)", at_ns($realtime), m,
                       u_acc_table.u_retire.g_macro[m].victim, expected_victim, expected_move ? "advanced" : "held");
            end
          end
          free_checks[m]++;
          if (expected_free < 7'(ROWS)) begin
            free_short_checks[m]++;
          end
          if (u_acc_table.u_retire.g_macro[m].free_entries !== expected_free) begin
            if (free_errors[m] == 0) begin
              free_first[m] = $realtime;
            end
            free_errors[m]++;
            if (free_errors[m] <= SHOWN) begin
              $display("RULE free_entries %s: memory %0d free_entries %0d, expected %0d", at_ns($realtime), m,
                       u_acc_table.u_retire.g_macro[m].free_entries, expected_free);
            end
          end
        end

        // Rows of memory m as this edge sees them
        eligible      = '0;
        unreferenced  = '0;
        expected_free = 7'd0;
        for (int r = 0; r < ROWS; r++) begin
          entry = r * MACROS + m;
          if (entry < ENTRIES) begin
            eligible[r] = u_acc_table.entry_valid[entry]
                        & ~u_acc_table.u_retire.slot_a_entry[entry]
                        & ~u_acc_table.u_retire.slot_b_entry[entry]
                        & ~u_acc_table.entry_pending[entry]
                        & ~u_acc_table.entry_shadow[entry];
            unreferenced[r] = eligible[r] & ~u_acc_table.entry_referenced[entry];
            if (u_acc_table.entry_valid[entry] === 1'b0 && u_acc_table.entry_ending[entry] === 1'b0
                && u_acc_table.entry_pending[entry] === 1'b0) begin
              expected_free++;
            end
          end
        end

        // An advancing pointer searches from pointer_after without the victim
        expected_move = u_acc_table.u_retire.g_macro[m].advance === 1'b1;
        if (expected_move) begin
          start        = u_acc_table.u_retire.g_macro[m].pointer_after;
          eligible     = eligible & ~u_acc_table.u_retire.g_macro[m].victim;
          unreferenced = unreferenced & ~u_acc_table.u_retire.g_macro[m].victim;
        end else begin
          start = u_acc_table.u_retire.g_macro[m].pointer;
        end
        expected_victim = (|unreferenced) ? first_at_or_after(unreferenced, start)
                                          : first_at_or_after(eligible, start);
        armed = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ending causes and training drops
  // ==========================================================================
  // Counted from inside the block over the last window of the run, which
  // starts where the GENERATIONS counter was last cleared or reset.
  localparam COUNT_GENERATIONS = 8;
  localparam COUNT_TRAININGS   = 9;
  localparam COUNT_TRAIN_DROPS = 10;
  localparam COUNT_EVICTIONS   = 11;

  longint  ended_eviction;
  longint  ended_retirement;
  longint  ended_replacement;
  longint  drop_not_admitted;
  longint  drop_ending_full;
  longint  drop_training_full;
  longint  trained;
  longint  single_line;
  longint  allocations;
  longint  steered;
  longint  head_held;
  longint  head_held_steered;
  longint  replaced_by_class [4];
  realtime window_start = 0;

  function automatic void open_window();
    ended_eviction     = 0;
    ended_retirement   = 0;
    ended_replacement  = 0;
    drop_not_admitted  = 0;
    drop_ending_full   = 0;
    drop_training_full = 0;
    trained            = 0;
    single_line        = 0;
    allocations        = 0;
    steered            = 0;
    head_held          = 0;
    head_held_steered  = 0;
    foreach (replaced_by_class[index]) replaced_by_class[index] = 0;
    window_start       = $realtime;
  endfunction

  initial open_window();

  always @(posedge u_acc_table.table_clk) begin
    if (u_acc_table.reset === 1'b0) begin
      ended_eviction    += u_acc_table.u_retire.evict_ended;
      ended_retirement  += u_acc_table.u_retire.retire_push;
      ended_replacement += $countones(u_acc_table.u_retire.replaced_live_record);
      drop_not_admitted += $countones(u_acc_table.u_retire.replace_drop);
      drop_ending_full  += u_acc_table.u_retire.overflow;
      single_line       += (u_acc_table.u_memory.stage_valid[0] & u_acc_table.u_memory.lone0)
                         + (u_acc_table.u_memory.stage_valid[1] & u_acc_table.u_memory.lone1);
    end
  end

  // Replacements by the two slots of their search cycle. A replacement is
  // counted in the next cycle, with its record, as ended_replacement counts
  // it, so that the classes add up to the replacements of the window. An
  // unknown read macro counts as a read macro.
  localparam CLASS_FREE       = 0;
  localparam CLASS_READ_MACRO = 1;
  localparam CLASS_NOT_FREE   = 2;
  localparam CLASS_PAIR       = 3;

  int replace_class [2];

  function automatic int class_of_replacement(bit pair, logic other_valid, logic other_replace, logic [1:0] other_macro);
    if (pair) begin
      return CLASS_PAIR;
    end
    if (other_valid !== 1'b1 || other_replace !== 1'b0) begin
      return CLASS_NOT_FREE;
    end
    if ((other_macro != u_acc_table.read0_macro && other_macro != u_acc_table.read1_macro) === 1'b1) begin
      return CLASS_FREE;
    end
    return CLASS_READ_MACRO;
  endfunction

  always @(posedge u_acc_table.table_clk) begin
    bit pair;
    if (u_acc_table.reset === 1'b0) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (u_acc_table.u_retire.replaced_live_record[slot] === 1'b1) begin
          replaced_by_class[replace_class[slot]]++;
        end
      end
      pair             = u_acc_table.slot_a_alloc & u_acc_table.slot_b_alloc;
      allocations     += u_acc_table.slot_a_alloc + u_acc_table.slot_b_alloc;
      replace_class[0] = class_of_replacement(pair, u_acc_table.slot_b_valid, u_acc_table.slot_b_replace,
                                              u_acc_table.slot_b_macro);
      replace_class[1] = class_of_replacement(pair, u_acc_table.slot_a_valid, u_acc_table.slot_a_replace,
                                              u_acc_table.slot_a_macro);
    end
  end

  always @(posedge u_pattern_table.centre_clk) begin
    if (u_pattern_table.reset === 1'b0) begin
      drop_training_full += u_pattern_table.event_train_drop;
      trained            += u_pattern_table.event_training;
    end
  end

  always @(posedge u_reg_block.gated_clk) begin
    if (u_reg_block.reset === 1'b1 || u_reg_block.g_counter[COUNT_GENERATIONS].clear === 1'b1) begin
      open_window();
    end
  end

  // ==========================================================================
  // Meetings of a replacement
  // ==========================================================================
  // Counts of the cases of the Parsnip-PFE Design Plan, section 14.4, that
  // the rules below judge, so that a run shows which of them it reached.
  int meet_evict_same     = 0;
  int meet_evict_before   = 0;
  int meet_evict_full     = 0;
  int meet_evict_pending  = 0;
  int meet_pending_hit    = 0;
  int meet_old_access     = 0;
  int meet_old_evict      = 0;

  logic [35:0] entry_tag [ENTRIES];
  for (genvar i = 0; i < ENTRIES; i++) begin : g_tag
    assign entry_tag[i] = u_acc_table.u_search.g_entry[i].tag;
  end

  always @(posedge u_acc_table.table_clk) begin
    if (u_acc_table.reset === 1'b0) begin
      meet_evict_same    += u_acc_table.u_retire.evict_record_valid & u_acc_table.u_retire.evict_record_pending;
      meet_evict_before  += u_acc_table.u_retire.unpush;
      meet_evict_full    += u_acc_table.u_retire.evict_record_valid & ~u_acc_table.u_retire.evict_push
                          & ((u_acc_table.u_retire.slot_a_replaced & u_acc_table.u_retire.evicted_a)
                           | (u_acc_table.u_retire.slot_b_replaced & u_acc_table.u_retire.evicted_b));
      meet_evict_pending += u_acc_table.obs_evict_valid
                          & ((u_acc_table.pending_a_valid & (u_acc_table.pending_a_tag == u_acc_table.evict_region))
                           | (u_acc_table.pending_b_valid & (u_acc_table.pending_b_tag == u_acc_table.evict_region)));
      meet_pending_hit   += (u_acc_table.u_search.pending_a_hit0 | u_acc_table.u_search.pending_a_hit1)
                            & u_acc_table.u_search.pending_a_side
                          + (u_acc_table.u_search.pending_b_hit0 | u_acc_table.u_search.pending_b_hit1)
                            & u_acc_table.u_search.pending_b_side;
    end
  end

  // ==========================================================================
  // Replaced generations
  // ==========================================================================
  // The checker keeps each entry's live generation, trigger and footprint as
  // the ports give them, and each ended generation under the macro row that
  // holds it until its retire read, {side, macro, row}. Replacements are
  // checked against their records, reads against the ended generations, and
  // the ending queue and shadow bits against each other.
  class generation;
    bit [27:0] trigger;
    bit [63:0] footprint;
    bit        replaced;
  endclass

  generation current [ENTRIES];
  generation ended   [int];

  // Hit and join updates of the last cycle, applied once their write queue
  // has taken them
  generation update_generation [2];
  bit [5:0]  update_offset     [2];

  // Replacements of the last cycle, with the side that each entry left
  bit        replace_valid [2];
  int        replace_entry [2];
  bit        replace_side  [2];

  // Generations read last cycle, compared in the read stage
  bit        stage_expected [2];
  generation stage_generation [2];

  int      record_checks    = 0;
  int      record_pushes    = 0;
  int      record_refusals  = 0;
  int      record_errors    = 0;
  realtime record_first     = 0;
  int      shadow_checks    = 0;
  int      shadow_errors    = 0;
  realtime shadow_first     = 0;
  int      queue_checks     = 0;
  int      queue_errors     = 0;
  realtime queue_first      = 0;
  int      content_reads    = 0;
  int      content_replaced = 0;
  int      content_errors   = 0;
  realtime content_first    = 0;

  function automatic int entry_of(logic [7:0] location);
    return int'(location[4:0]) * MACROS + int'(location[7:6]);
  endfunction

  function automatic int row_key(bit side, logic [7:0] location);
    return {side, location[7:6], location[4:0]};
  endfunction

  function automatic void record_error(string message);
    if (record_errors == 0) record_first = $realtime;
    record_errors++;
    if (record_errors <= SHOWN) $display("RULE replacement_record %s: %s", at_ns($realtime), message);
  endfunction

  function automatic void shadow_error(string message);
    if (shadow_errors == 0) shadow_first = $realtime;
    shadow_errors++;
    if (shadow_errors <= SHOWN) $display("RULE shadow_victim %s: %s", at_ns($realtime), message);
  endfunction

  function automatic void queue_error(string message);
    if (queue_errors == 0) queue_first = $realtime;
    queue_errors++;
    if (queue_errors <= SHOWN) $display("RULE queued_records %s: %s", at_ns($realtime), message);
  endfunction

  function automatic void content_error(string message);
    if (content_errors == 0) content_first = $realtime;
    content_errors++;
    if (content_errors <= SHOWN) $display("RULE trained_content %s: %s", at_ns($realtime), message);
  endfunction

  function automatic void end_generation(int entry, bit side, string cause);
    int key;
    key = row_key(side, {2'(entry % MACROS), 6'(entry / MACROS)});
    if (current[entry] == null) begin
      return;
    end
    if (ended.exists(key)) begin
      content_error($sformatf("%s of entry %0d ends a second generation in row %0d of memory %0d", cause, entry,
                              {side, 5'(entry / MACROS)}, entry % MACROS));
    end
    ended[key]     = current[entry];
    current[entry] = null;
  endfunction

  function automatic void forget_ended(int key, string cause);
    if (!ended.exists(key)) begin
      content_error($sformatf("%s of row %0d of memory %0d, which holds no ended generation", cause, key % 32, (key / 32) % 4));
      return;
    end
    ended.delete(key);
  endfunction

  // Sides and drops of the write queues, by memory
  logic [MACROS-1:0] queue_drop0;
  logic [MACROS-1:0] queue_drop1;
  logic [MACROS*32-1:0] victim_rows;
  for (genvar m = 0; m < MACROS; m++) begin : g_queue
    assign queue_drop0[m]              = u_acc_table.u_memory.g_macro[m].g_present.u_queue.drop0;
    assign queue_drop1[m]              = u_acc_table.u_memory.g_macro[m].g_present.u_queue.drop1;
    assign victim_rows[m*32 +: 32]     = 32'(u_acc_table.u_retire.g_macro[m].victim)
                                       & {32{u_acc_table.u_retire.g_macro[m].victim_valid}};
  end

  always @(posedge u_acc_table.table_clk) begin
    int        entry;
    int        key;
    int        count;
    bit        drop;
    logic [9:0] record;
    int        kind_count [ENTRIES];
    int        row_count  [int];
    generation fresh;

    if (u_acc_table.reset !== 1'b0) begin
      foreach (current[index]) current[index] = null;
      ended.delete();
      update_generation[0] = null;
      update_generation[1] = null;
      replace_valid        = '{1'b0, 1'b0};
      stage_expected       = '{1'b0, 1'b0};
    end else begin

      // Updates of last cycle that their write queue took
      for (int port = 0; port < 2; port++) begin
        if (update_generation[port] != null) begin
          drop = port == 0 ? queue_drop0[u_acc_table.update0_macro] : queue_drop1[u_acc_table.update1_macro];
          if (!drop) begin
            update_generation[port].footprint[update_offset[port]] = 1'b1;
          end
          update_generation[port] = null;
        end
      end

      // Read stage against the generation read
      for (int port = 0; port < 2; port++) begin
        if (stage_expected[port]) begin
          logic [63:0] footprint;
          logic [27:0] trigger;
          footprint = port == 0 ? u_acc_table.u_memory.footprint0 : u_acc_table.u_memory.footprint1;
          trigger   = port == 0 ? u_acc_table.u_memory.trigger0 : u_acc_table.u_memory.trigger1;
          if (footprint !== stage_generation[port].footprint || trigger !== stage_generation[port].trigger) begin
            content_error($sformatf("read %0d gives trigger %h footprint %h, the generation has %h and %h", port, trigger,
                                    footprint, stage_generation[port].trigger, stage_generation[port].footprint));
          end
          content_reads++;
          if (stage_generation[port].replaced && $countones(stage_generation[port].footprint) > 1) begin
            content_replaced++;
          end
        end
        stage_expected[port] = 1'b0;
      end

      // Retire reads take an ended generation each, from the row they read
      for (int port = 0; port < 2; port++) begin
        if (u_acc_table.read_grant[port]) begin
          logic [1:0] macro;
          logic [5:0] row;
          macro = port == 0 ? u_acc_table.read0_macro : u_acc_table.read1_macro;
          row   = port == 0 ? u_acc_table.read0_row : u_acc_table.read1_row;
          key   = row_key(row[5], {macro, 1'b0, row[4:0]});
          if (!ended.exists(key)) begin
            content_error($sformatf("read %0d of row %0d of memory %0d, which holds no ended generation", port, row, macro));
          end else begin
            stage_expected[port]   = 1'b1;
            stage_generation[port] = ended[key];
            ended.delete(key);
          end
        end
      end

      // Records of last cycle's replacements: pushed below 14 places, else
      // refused and counted
      for (int slot = 0; slot < 2; slot++) begin
        if (replace_valid[slot]) begin
          logic [7:0] location;
          bit         side;
          bit         pushed;
          bit         refused;
          bit         room;
          location = slot == 0 ? u_acc_table.u_retire.replaced0 : u_acc_table.u_retire.replaced1;
          side     = slot == 0 ? u_acc_table.u_retire.replaced0_side : u_acc_table.u_retire.replaced1_side;
          pushed   = u_acc_table.u_retire.replace_push[slot];
          refused  = u_acc_table.u_retire.replace_drop[slot];
          room     = u_acc_table.u_retire.fifo_count + u_acc_table.u_retire.retire_push + u_acc_table.u_retire.evict_push
                   + (slot == 1 ? int'(u_acc_table.u_retire.replaced_record[0]) : 0) + 1 <= 13;
          record_checks++;
          if (pushed == refused) begin
            record_error($sformatf("replacement %0d of entry %0d: pushed %b, refused %b", slot, replace_entry[slot], pushed, refused));
          end else if (pushed != room) begin
            record_error($sformatf("replacement %0d of entry %0d %s with %0d places taken", slot, replace_entry[slot],
                                   pushed ? "pushed" : "refused", u_acc_table.u_retire.fifo_count));
          end
          if (entry_of(location) != replace_entry[slot] || side != replace_side[slot]) begin
            record_error($sformatf("replacement %0d of entry %0d side %0d records entry %0d side %0d", slot,
                                   replace_entry[slot], replace_side[slot], entry_of(location), side));
          end
          record_pushes   += pushed;
          record_refusals += refused;
          meet_old_access += (u_acc_table.obs_acc0_valid & (u_acc_table.region0 == entry_tag[replace_entry[slot]]))
                           + (u_acc_table.obs_acc1_valid & (u_acc_table.region1 == entry_tag[replace_entry[slot]]));
          meet_old_evict  += u_acc_table.obs_evict_valid & (u_acc_table.evict_region == entry_tag[replace_entry[slot]]);
          if (refused) begin
            forget_ended(row_key(replace_side[slot], {2'(replace_entry[slot] % MACROS), 6'(replace_entry[slot] / MACROS)}),
                         "refused replacement record");
          end
        end
        replace_valid[slot] = 1'b0;
      end

      // Eviction that found the ending queue full
      if (u_acc_table.u_retire.overflow) begin
        forget_ended(row_key(u_acc_table.u_retire.evict_record_side, u_acc_table.u_retire.evict_record),
                     "eviction dropped at the full queue");
      end

      // Hits of this cycle, on the generation that the entry holds now
      for (int port = 0; port < 2; port++) begin
        bit       hit;
        logic [7:0] location;
        hit      = port == 0 ? (u_acc_table.obs_acc0_valid & u_acc_table.hit_any0)
                             : (u_acc_table.obs_acc1_valid & u_acc_table.hit_any1);
        location = port == 0 ? u_acc_table.hit0_location : u_acc_table.hit1_location;
        if (hit) begin
          entry = entry_of(location);
          if (current[entry] == null) begin
            content_error($sformatf("hit %0d on entry %0d, which holds no generation", port, entry));
          end
          update_generation[port] = current[entry];
          update_offset[port]     = port == 0 ? u_acc_table.obs_acc0_line[5:0] : u_acc_table.obs_acc1_line[5:0];
        end
      end

      // Endings of this cycle: retirements, then the eviction
      for (int index = 0; index < ENTRIES; index++) begin
        if (u_acc_table.retire_entry[index]) begin
          end_generation(index, u_acc_table.entry_side[index], "retirement");
        end
      end
      if (u_acc_table.evict_end) begin
        end_generation(entry_of(u_acc_table.evict_location), u_acc_table.evict_side, "eviction");
      end

      // Allocations; a replacement ends the generation on the side left.
      // In C1 a steered allocation takes the other slot's entry, so the
      // location is the one that the port writes, which rule steer checks.
      for (int slot = 0; slot < 2; slot++) begin
        bit         alloc;
        bit         replace;
        logic [7:0] location;
        alloc    = slot == 0 ? u_acc_table.slot_a_alloc : u_acc_table.slot_b_alloc;
        replace  = slot == 0 ? u_acc_table.replace_a : u_acc_table.replace_b;
`ifdef PFE_C1
        location = slot == 0 ? u_acc_table.alloc_a_location : u_acc_table.alloc_b_location;
`else
        location = slot == 0 ? {u_acc_table.slot_a_macro, u_acc_table.slot_a_row} : {u_acc_table.slot_b_macro, u_acc_table.slot_b_row};
`endif
        if (alloc) begin
          entry = entry_of(location);
          if (replace) begin
            if (u_acc_table.entry_shadow[entry]) begin
              shadow_error($sformatf("replacement %0d takes entry %0d, whose other row waits for its read", slot, entry));
            end
            if (current[entry] != null) begin
              current[entry].replaced = 1'b1;
            end
            end_generation(entry, u_acc_table.entry_side[entry], "replacement");
            replace_valid[slot] = 1'b1;
            replace_entry[slot] = entry;
            replace_side[slot]  = u_acc_table.entry_side[entry];
          end else if (current[entry] != null) begin
            content_error($sformatf("allocation %0d into entry %0d, which holds a live generation", slot, entry));
          end
          fresh           = new();
          fresh.trigger   = slot == 0 ? u_acc_table.trigger0 : u_acc_table.trigger1;
          fresh.footprint = 64'd1 << (slot == 0 ? u_acc_table.obs_acc0_line[5:0] : u_acc_table.obs_acc1_line[5:0]);
          fresh.replaced  = 1'b0;
          current[entry]  = fresh;
          if (slot == 0 && u_acc_table.join1) begin
            update_generation[1] = fresh;
            update_offset[1]     = u_acc_table.obs_acc1_line[5:0];
          end
        end
      end

      // Shadow entries are passed over by retirement, victims and replacements
      for (int index = 0; index < ENTRIES; index++) begin
        if (u_acc_table.entry_shadow[index]) begin
          shadow_checks++;
          if (u_acc_table.retire_entry[index]) begin
            shadow_error($sformatf("entry %0d retired while its other row waits for its read", index));
          end
          if (victim_rows[(index % MACROS) * 32 + index / MACROS]) begin
            shadow_error($sformatf("entry %0d is the victim of memory %0d while its other row waits for its read",
                                   index, index % MACROS));
          end
        end
      end

      // Queued records: one row each, and one replacement record for each
      // shadow entry
      foreach (kind_count[index]) kind_count[index] = 0;
      row_count.delete();
      count = int'(u_acc_table.u_retire.count_kept);
      for (int place = 0; place < count; place++) begin
        record = u_acc_table.u_retire.fifo[4'(u_acc_table.u_retire.fifo_read + place)];
        key    = row_key(record[8], record[7:0]);
        if (row_count.exists(key)) begin
          queue_error($sformatf("row %0d of memory %0d queued twice", {record[8], record[4:0]}, record[7:6]));
        end
        row_count[key] = 1;
        if (record[9]) kind_count[entry_of(record[7:0])]++;
      end
      for (int port = 0; port < 2; port++) begin
        logic [8:0] freed;
        freed = port == 0 ? u_acc_table.u_retire.freed0 : u_acc_table.u_retire.freed1;
        if (u_acc_table.u_retire.freed_valid[port] && freed[8]) kind_count[entry_of(freed[7:0])]++;
      end
      for (int index = 0; index < ENTRIES; index++) begin
        if (kind_count[index] > 1 || (kind_count[index] == 1) != u_acc_table.entry_shadow[index]) begin
          queue_error($sformatf("entry %0d has shadow %b and %0d replacement records queued", index,
                                u_acc_table.entry_shadow[index], kind_count[index]));
        end
        if (kind_count[index] == 1) queue_checks++;
      end
    end
  end

  // ==========================================================================
  // Slot steering
  // ==========================================================================
  // A lone allocation whose own slot offers a replacement takes the other
  // slot's free entry when that entry's macro is neither of the next two
  // retire reads, and no other allocation leaves its own slot. Each
  // allocation is checked in the cycle after its search, on its port's
  // pending register, trigger write and footprint update. C0 never steers,
  // so the rule is compiled for C1 alone (PFE_C1), and both count the
  // allocations that took the other slot.
  bit         steer_check       [2];
  logic       steer_expected    [2];
  logic       steer_other_valid [2];
  logic [7:0] steer_own         [2];
  logic [7:0] steer_other       [2];
  logic       steer_own_side    [2];
  logic       steer_other_side  [2];
  bit         steer_join;

  int      steer_allocations = 0;
  int      steer_taken       = 0;
  int      steer_read_macro  = 0;
  int      steer_unknown     = 0;
  int      steer_errors      = 0;
  realtime steer_first       = 0;

  function automatic void steer_error(string message);
    if (steer_errors == 0) steer_first = $realtime;
    steer_errors++;
    if (steer_errors <= SHOWN) $display("RULE steer %s: %s", at_ns($realtime), message);
  endfunction

  always @(posedge u_acc_table.table_clk) begin
    logic       clear_a;
    logic       clear_b;
    logic       expect_b0;
    logic       expect_a1;
    logic [7:0] location;
    logic [7:0] taken;
    logic       side;
    logic       taken_side;
    bit         other;
    bit         steered_write [2];

    if (u_acc_table.reset !== 1'b0) begin
      steer_check = '{1'b0, 1'b0};
      steer_join  = 1'b0;
    end else begin

      // Last cycle's allocations, on the registers that they wrote
      for (int port = 0; port < 2; port++) begin
        steered_write[port] = 1'b0;
        if (steer_check[port]) begin
          location = port == 0 ? u_acc_table.pending_a_location : u_acc_table.pending_b_location;
          other    = steer_other_valid[port] === 1'b1 && location === steer_other[port];
          steered            += other;
          steer_taken        += other;
          steered_write[port] = other;
`ifdef PFE_C1
          steer_allocations++;
          taken      = other ? steer_other[port] : steer_own[port];
          taken_side = other ? steer_other_side[port] : steer_own_side[port];
          side       = port == 0 ? u_acc_table.u_search.pending_a_side : u_acc_table.u_search.pending_b_side;
          if ((port == 0 ? u_acc_table.pending_a_valid : u_acc_table.pending_b_valid) !== 1'b1) begin
            steer_error($sformatf("allocation %0d left no pending register", port));
          end
          if (!other && location !== steer_own[port]) begin
            steer_error($sformatf("allocation %0d took location %h, its slot offered %h and the other slot %h", port,
                                  location, steer_own[port], steer_other[port]));
          end else if (steer_expected[port] === 1'b1 && !other) begin
            steer_error($sformatf("allocation %0d kept its slot's replacement %h beside the free entry %h", port,
                                  steer_own[port], steer_other[port]));
          end else if (steer_expected[port] === 1'b0 && other) begin
            steer_error($sformatf("allocation %0d took the other slot's entry %h, which the rule leaves to its port", port,
                                  steer_other[port]));
          end
          if (side !== taken_side) begin
            steer_error($sformatf("allocation %0d into %h has side %b, expected %b", port, taken, side, taken_side));
          end
          if (u_acc_table.trigger_write_valid[port] !== 1'b1
              || (port == 0 ? u_acc_table.trigger_write0_macro : u_acc_table.trigger_write1_macro) !== taken[7:6]
              || (port == 0 ? u_acc_table.trigger_write0_row : u_acc_table.trigger_write1_row) !== {taken_side, taken[4:0]}) begin
            steer_error($sformatf("allocation %0d into %h side %b: trigger write %b to macro %0d row %0d", port, taken,
                                  taken_side, u_acc_table.trigger_write_valid[port],
                                  port == 0 ? u_acc_table.trigger_write0_macro : u_acc_table.trigger_write1_macro,
                                  port == 0 ? u_acc_table.trigger_write0_row : u_acc_table.trigger_write1_row));
          end
          if ((port == 0 ? u_acc_table.update0_macro : u_acc_table.update1_macro) !== taken[7:6]
              || (port == 0 ? u_acc_table.update0_row : u_acc_table.update1_row) !== {taken_side, taken[4:0]}) begin
            steer_error($sformatf("allocation %0d into %h side %b: footprint update to macro %0d row %0d", port, taken,
                                  taken_side, port == 0 ? u_acc_table.update0_macro : u_acc_table.update1_macro,
                                  port == 0 ? u_acc_table.update0_row : u_acc_table.update1_row));
          end
          if (port == 0 && steer_join
              && (u_acc_table.update1_macro !== taken[7:6] || u_acc_table.update1_row !== {taken_side, taken[4:0]})) begin
            steer_error($sformatf("access 1 joining allocation 0 into %h side %b updates macro %0d row %0d", taken,
                                  taken_side, u_acc_table.update1_macro, u_acc_table.update1_row));
          end
`endif
        end
        steer_check[port] = 1'b0;
      end
      steer_join = 1'b0;

      // Head retire read held by this cycle's trigger writes
      if (u_acc_table.read_request[0] === 1'b1 && u_acc_table.u_memory.trigger_busy[u_acc_table.read0_macro] === 1'b1) begin
        head_held++;
        if ((steered_write[0] && u_acc_table.trigger_write0_macro == u_acc_table.read0_macro)
            || (steered_write[1] && u_acc_table.trigger_write1_macro == u_acc_table.read0_macro)) begin
          head_held_steered++;
        end
      end

      // This cycle's slots against the next two retire reads
      clear_a   = u_acc_table.slot_a_valid & ~u_acc_table.slot_a_replace
                & (u_acc_table.slot_a_macro != u_acc_table.read0_macro) & (u_acc_table.slot_a_macro != u_acc_table.read1_macro);
      clear_b   = u_acc_table.slot_b_valid & ~u_acc_table.slot_b_replace
                & (u_acc_table.slot_b_macro != u_acc_table.read0_macro) & (u_acc_table.slot_b_macro != u_acc_table.read1_macro);
      expect_b0 = u_acc_table.slot_a_alloc & ~u_acc_table.slot_b_alloc & u_acc_table.slot_a_replace & clear_b;
      expect_a1 = u_acc_table.slot_b_alloc & ~u_acc_table.slot_a_alloc & u_acc_table.slot_b_replace & clear_a;

`ifdef PFE_C1
      // A steered allocation replaces nothing
      if (expect_b0 !== 1'bx && u_acc_table.replace_a !== (u_acc_table.slot_a_alloc & u_acc_table.slot_a_replace & ~expect_b0)) begin
        steer_error($sformatf("allocation 0 %s slot A's entry %h, the rule %s", u_acc_table.replace_a ? "replaces" : "does not replace",
                              {u_acc_table.slot_a_macro, u_acc_table.slot_a_row}, expect_b0 ? "steers it to slot B" : "keeps it there"));
      end
      if (expect_a1 !== 1'bx && u_acc_table.replace_b !== (u_acc_table.slot_b_alloc & u_acc_table.slot_b_replace & ~expect_a1)) begin
        steer_error($sformatf("allocation 1 %s slot B's entry %h, the rule %s", u_acc_table.replace_b ? "replaces" : "does not replace",
                              {u_acc_table.slot_b_macro, u_acc_table.slot_b_row}, expect_a1 ? "steers it to slot A" : "keeps it there"));
      end
      steer_unknown    += (expect_b0 === 1'bx) + (expect_a1 === 1'bx);
      steer_read_macro += (u_acc_table.slot_a_alloc & ~u_acc_table.slot_b_alloc & u_acc_table.slot_a_replace
                           & u_acc_table.slot_b_valid & ~u_acc_table.slot_b_replace & ~clear_b) === 1'b1;
      steer_read_macro += (u_acc_table.slot_b_alloc & ~u_acc_table.slot_a_alloc & u_acc_table.slot_b_replace
                           & u_acc_table.slot_a_valid & ~u_acc_table.slot_a_replace & ~clear_a) === 1'b1;
`endif

      // Allocations of this cycle, checked at the next edge
      steer_check[0]       = u_acc_table.slot_a_alloc === 1'b1;
      steer_check[1]       = u_acc_table.slot_b_alloc === 1'b1;
      steer_expected[0]    = expect_b0;
      steer_expected[1]    = expect_a1;
      steer_own[0]         = {u_acc_table.slot_a_macro, u_acc_table.slot_a_row};
      steer_own[1]         = {u_acc_table.slot_b_macro, u_acc_table.slot_b_row};
      steer_other[0]       = steer_own[1];
      steer_other[1]       = steer_own[0];
      steer_other_valid[0] = u_acc_table.slot_b_valid;
      steer_other_valid[1] = u_acc_table.slot_a_valid;
      steer_own_side[0]    = u_acc_table.entry_side[entry_of(steer_own[0])] ^ u_acc_table.slot_a_replace;
      steer_own_side[1]    = u_acc_table.entry_side[entry_of(steer_own[1])] ^ u_acc_table.slot_b_replace;
      steer_other_side[0]  = steer_own_side[1];
      steer_other_side[1]  = steer_own_side[0];
      steer_join           = u_acc_table.join1 & u_acc_table.slot_a_alloc;
    end
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  function automatic void verdict(string rule, int errors, realtime first, string checked, bit exercised);
    if (errors != 0) begin
      $display("FAIL rule %s (%s): %0d violations, the first at %s; %s", rule, run_name, errors, at_ns(first), checked);
    end else if (!exercised) begin
      $display("FAIL rule %s (%s): not exercised; %s", rule, run_name, checked);
    end else begin
      $display("PASS rule %s (%s): %s", rule, run_name, checked);
    end
  endfunction

  final begin
    int      errors;
    int      stay;
    int      move;
    int      idle;
    int      busy;
    int      free;
    int      short;
    realtime first;
    longint  endings;
    longint  drops;
    longint  counted_generations;
    longint  counted_trainings;
    longint  counted_drops;
    longint  counted_evictions;

    verdict("table_ready", ready_errors, ready_first,
            $sformatf("low in %0d reset cycles and %0d sweep cycles", ready_reset_cycles, ready_sweep_cycles),
            ready_reset_cycles > 0 && ready_sweep_cycles > 0);

    errors = 0;
    idle   = 0;
    busy   = 0;
    first  = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (enable_errors[m] != 0 && (errors == 0 || enable_first[m] < first)) begin
        first = enable_first[m];
      end
      errors += enable_errors[m];
      idle   += enable_idle_cycles[m];
      busy   += enable_busy_cycles[m];
    end
    verdict("trigger_enable", errors, first,
            $sformatf("%0d macro cycles without a read or write, %0d with one, over %0d macros", idle, busy, MACROS),
            idle > 0 && busy > 0);

    errors = 0;
    stay   = 0;
    move   = 0;
    first  = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (victim_errors[m] != 0 && (errors == 0 || victim_first[m] < first)) begin
        first = victim_first[m];
      end
      errors += victim_errors[m];
      stay   += victim_stay_checks[m];
      move   += victim_move_checks[m];
    end
    verdict("victim_order", errors, first,
            $sformatf("%0d victims with the pointer held and %0d with it advanced", stay, move),
            stay > 0 && move > 0);

    errors = 0;
    free   = 0;
    short  = 0;
    first  = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (free_errors[m] != 0 && (errors == 0 || free_first[m] < first)) begin
        first = free_first[m];
      end
      errors += free_errors[m];
      free   += free_checks[m];
      short  += free_short_checks[m];
    end
    verdict("free_entries", errors, first,
            $sformatf("%0d free counts, %0d of them below %0d rows", free, short, ROWS), short > 0);

    verdict("replacement_record", record_errors, record_first,
            $sformatf("%0d replacements, %0d records pushed, %0d refused", record_checks, record_pushes, record_refusals),
            record_pushes > 0);
    verdict("shadow_victim", shadow_errors, shadow_first,
            $sformatf("%0d entry cycles with the other row waiting", shadow_checks), shadow_checks > 0);
    verdict("queued_records", queue_errors, queue_first,
            $sformatf("%0d entry cycles with one replacement record queued", queue_checks), queue_checks > 0);
    verdict("trained_content", content_errors, content_first,
            $sformatf("%0d reads compared, %0d of replaced generations of several lines, %0d ended generations still unread",
                      content_reads, content_replaced, ended.num()),
            content_replaced > 0);
`ifdef PFE_C1
    verdict("steer", steer_errors, steer_first,
            $sformatf("%0d allocations, %0d steered, %0d lone replacements beside a free slot in a read macro, %0d undecided by an unknown read macro",
                      steer_allocations, steer_taken, steer_read_macro, steer_unknown),
            steer_allocations > 0);
`endif

    $display("MEETINGS %s eviction of the victim in the replacement's cycle %0d, in the cycle before %0d, at a full queue %0d",
             run_name, meet_evict_same, meet_evict_before, meet_evict_full);
    $display("MEETINGS %s eviction of a new region in its pending cycle %0d, hit on a pending entry of side 1 %0d", run_name,
             meet_evict_pending, meet_pending_hit);
    $display("MEETINGS %s access to the replaced region in the pending cycle %0d, eviction of it %0d", run_name,
             meet_old_access, meet_old_evict);

    // Causes of the last window against the counters, which hold it too
    endings             = ended_eviction + ended_retirement + ended_replacement;
    drops               = drop_not_admitted + drop_ending_full + drop_training_full;
    counted_generations = u_reg_block.counter[COUNT_GENERATIONS];
    counted_trainings   = u_reg_block.counter[COUNT_TRAININGS];
    counted_drops       = u_reg_block.counter[COUNT_TRAIN_DROPS];
    counted_evictions   = u_reg_block.counter[COUNT_EVICTIONS];
    $display("CAUSES %s window from %s to %s", run_name, at_ns(window_start), at_ns($realtime));
    $display("CAUSES %s endings %0d: eviction %0d, retirement %0d, replacement %0d", run_name, endings,
             ended_eviction, ended_retirement, ended_replacement);
    $display("CAUSES %s training drops %0d: replacement record not admitted %0d, ending queue full %0d, training queue full %0d",
             run_name, drops, drop_not_admitted, drop_ending_full, drop_training_full);
    $display("CAUSES %s trained %0d, lone trigger lines discarded %0d, eviction notices counted %0d", run_name,
             trained, single_line, counted_evictions);
    $display("CAUSES %s allocations %0d, steered to the other slot %0d", run_name, allocations, steered);
    $display("CAUSES %s head retire reads held by a trigger write %0d, by a steered allocation's %0d", run_name,
             head_held, head_held_steered);
    $display("CAUSES %s replacements by slots: lone beside a free slot outside the read macros %0d, lone beside a free slot in a read macro %0d, lone beside no free slot %0d, two new regions %0d",
             run_name, replaced_by_class[CLASS_FREE], replaced_by_class[CLASS_READ_MACRO],
             replaced_by_class[CLASS_NOT_FREE], replaced_by_class[CLASS_PAIR]);
    if (endings == counted_generations && drops == counted_drops && trained == counted_trainings
        && ended_eviction <= counted_evictions) begin
      $display("PASS causes (%s): the causes add up to GENERATIONS %0d, TRAIN_DROPS %0d and TRAININGS %0d", run_name,
               counted_generations, counted_drops, counted_trainings);
    end else begin
      $display("FAIL causes (%s): the causes do not add up to GENERATIONS %0d, TRAIN_DROPS %0d, TRAININGS %0d and EVICTIONS %0d",
               run_name, counted_generations, counted_drops, counted_trainings, counted_evictions);
    end
  end

endmodule

bind pfe pfe_internal_rules #(.ENTRIES(ENTRIES)) u_internal_rules ();
