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
                        & ~u_acc_table.entry_pending[entry];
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
  longint  drop_replaced;
  longint  drop_ending_full;
  longint  drop_training_full;
  longint  trained;
  longint  single_line;
  realtime window_start = 0;

  function automatic void open_window();
    ended_eviction     = 0;
    ended_retirement   = 0;
    ended_replacement  = 0;
    drop_replaced      = 0;
    drop_ending_full   = 0;
    drop_training_full = 0;
    trained            = 0;
    single_line        = 0;
    window_start       = $realtime;
  endfunction

  initial open_window();

  always @(posedge u_acc_table.table_clk) begin
    if (u_acc_table.reset === 1'b0) begin
      ended_eviction    += u_acc_table.u_retire.evict_ended;
      ended_retirement  += u_acc_table.u_retire.retire_push;
      ended_replacement += $countones(u_acc_table.u_retire.replaced_live_record);
      drop_replaced     += $countones(u_acc_table.u_retire.replaced_record);
      drop_ending_full  += u_acc_table.u_retire.overflow;
      single_line       += (u_acc_table.u_memory.stage_valid[0] & u_acc_table.u_memory.lone0)
                         + (u_acc_table.u_memory.stage_valid[1] & u_acc_table.u_memory.lone1);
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

    // Causes of the last window against the counters, which hold it too
    endings             = ended_eviction + ended_retirement + ended_replacement;
    drops               = drop_replaced + drop_ending_full + drop_training_full;
    counted_generations = u_reg_block.counter[COUNT_GENERATIONS];
    counted_trainings   = u_reg_block.counter[COUNT_TRAININGS];
    counted_drops       = u_reg_block.counter[COUNT_TRAIN_DROPS];
    counted_evictions   = u_reg_block.counter[COUNT_EVICTIONS];
    $display("CAUSES %s window from %s to %s", run_name, at_ns(window_start), at_ns($realtime));
    $display("CAUSES %s endings %0d: eviction %0d, retirement %0d, replacement %0d", run_name, endings,
             ended_eviction, ended_retirement, ended_replacement);
    $display("CAUSES %s training drops %0d: replaced %0d, ending queue full %0d, training queue full %0d", run_name,
             drops, drop_replaced, drop_ending_full, drop_training_full);
    $display("CAUSES %s trained %0d, single-line generations not trained %0d, eviction notices counted %0d", run_name,
             trained, single_line, counted_evictions);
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
