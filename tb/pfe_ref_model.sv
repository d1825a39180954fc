// ============================================================================
// pfe_ref_model.sv
// Transaction-level reference model of the prefetch engine
// ============================================================================

package pfe_ref_pkg;

  localparam int SETS = 512;
  localparam int WAYS = 16;

  // Queue depths of the plan, section 3
  localparam int LOOKUP_QUEUE_DEPTH = 8;
  localparam int TRAIN_QUEUE_DEPTH  = 8;

  // A generation sent to training, numbered in the order of its ending
  typedef struct {
    bit [15:0] pc;
    bit [5:0]  offset;
    bit [5:0]  hash;
    bit [63:0] footprint;
    int        sequence_number;
  } training_t;

  // A lookup request, in lookup-queue order
  typedef struct {
    bit [35:0] region;
    bit [15:0] pc;
    bit [5:0]  offset;
    bit [5:0]  hash;
  } lookup_t;

  // ==========================================================================
  // Index and hash
  // ==========================================================================

  function automatic bit [5:0] region_hash(bit [35:0] region);
    bit [5:0] hash;
    hash = 6'd0;
    for (int field = 0; field < 6; field++) begin
      hash ^= region[field*6 +: 6];
    end
    return hash;
  endfunction

  function automatic bit [8:0] set_index(bit [15:0] pc, bit [5:0] offset);
    return pc[8:0] ^ {2'b00, pc[15:9]} ^ {offset, 3'b000};
  endfunction

  function automatic int count_lines(bit [63:0] footprint);
    int count;
    count = 0;
    for (int line = 0; line < 64; line++) begin
      count += footprint[line];
    end
    return count;
  endfunction

  // First lines of a footprint in ascending offset order, 0 for no cap
  function automatic bit [63:0] apply_cap(bit [63:0] footprint, int cap);
    bit [63:0] kept;
    int        taken;
    if (cap == 0) begin
      return footprint;
    end
    kept  = 64'd0;
    taken = 0;
    for (int line = 0; line < 64; line++) begin
      if (footprint[line] && taken < cap) begin
        kept[line] = 1'b1;
        taken++;
      end
    end
    return kept;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class pfe_ref_model;

    // Accumulation table, keyed by region number
    bit [63:0] table_footprint [bit [35:0]];
    bit [15:0] table_pc        [bit [35:0]];
    bit [5:0]  table_offset    [bit [35:0]];

    // Pattern table, kept as the ordered trainings of each set
    training_t set_log [SETS][$];
    int        training_count;

    // Event counts since the last reset
    longint accesses;
    longint triggers;
    longint generations;
    longint evictions;
    longint trainings;
    longint single_line_ends;
    longint lookup_drops;
    longint train_drops;

    // Pattern table clearing after reset: lookups and trainings wait in their
    // queues, and those beyond the queue depth are dropped
    bit clearing;
    int waiting_lookups;
    int waiting_trainings;

    // Lookups made, in queue order, taken by the testbench
    lookup_t lookups [$];

    function new();
      reset();
    endfunction

    function void reset();
      table_footprint.delete();
      table_pc.delete();
      table_offset.delete();
      for (int set = 0; set < SETS; set++) begin
        set_log[set].delete();
      end
      training_count   = 0;
      accesses         = 0;
      triggers         = 0;
      generations      = 0;
      evictions        = 0;
      trainings        = 0;
      single_line_ends = 0;
      lookup_drops     = 0;
      train_drops      = 0;
      clearing         = 1'b1;
      waiting_lookups  = 0;
      waiting_trainings = 0;
      lookups.delete();
    endfunction

    // Called for the cycle after the last row is cleared
    function void end_clearing();
      clearing          = 1'b0;
      waiting_lookups   = 0;
      waiting_trainings = 0;
    endfunction

    function bit in_table(bit [35:0] region);
      return table_footprint.exists(region);
    endfunction

    function int live_regions();
      return table_footprint.num();
    endfunction

    // ------------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------------

    function void open_generation(bit [41:0] line, bit [15:0] pc);
      bit [35:0] region;
      lookup_t   request;
      region                  = line[41:6];
      table_footprint[region] = 64'd1 << line[5:0];
      table_pc[region]        = pc;
      table_offset[region]    = line[5:0];
      triggers++;
      if (clearing && waiting_lookups >= LOOKUP_QUEUE_DEPTH) begin
        lookup_drops++;
        return;
      end
      if (clearing) begin
        waiting_lookups++;
      end
      request.region = region;
      request.pc     = pc;
      request.offset = line[5:0];
      request.hash   = region_hash(region);
      lookups.push_back(request);
    endfunction

    // Ends the generation of a region in the table and trains it
    function void end_generation(bit [35:0] region);
      training_t record;
      bit [8:0]  set;
      generations++;
      if (clearing && waiting_trainings >= TRAIN_QUEUE_DEPTH && count_lines(table_footprint[region]) > 1) begin
        train_drops++;
      end else if (count_lines(table_footprint[region]) > 1) begin
        if (clearing) begin
          waiting_trainings++;
        end
        record.pc              = table_pc[region];
        record.offset          = table_offset[region];
        record.hash            = region_hash(region);
        record.footprint       = table_footprint[region];
        record.sequence_number = training_count;
        set                    = set_index(record.pc, record.offset);
        set_log[set].push_back(record);
        training_count++;
        trainings++;
      end else begin
        single_line_ends++;
      end
      table_footprint.delete(region);
      table_pc.delete(region);
      table_offset.delete(region);
    endfunction

    // One clk_llc cycle of the observation ports. The tables are searched as
    // they stood before the cycle; acc0 goes ahead of acc1, and an eviction
    // ends its generation after both accesses have set their lines.
    function void step(bit        acc0_valid,
                       bit [41:0] acc0_line,
                       bit [15:0] acc0_pc,
                       bit        acc1_valid,
                       bit [41:0] acc1_line,
                       bit [15:0] acc1_pc,
                       bit        evict_valid,
                       bit [41:0] evict_line);
      bit evict_hit;
      evict_hit = evict_valid && in_table(evict_line[41:6]);

      if (acc0_valid) begin
        accesses++;
        if (in_table(acc0_line[41:6])) begin
          table_footprint[acc0_line[41:6]][acc0_line[5:0]] = 1'b1;
        end else begin
          open_generation(acc0_line, acc0_pc);
        end
      end

      if (acc1_valid) begin
        accesses++;
        if (in_table(acc1_line[41:6])) begin
          table_footprint[acc1_line[41:6]][acc1_line[5:0]] = 1'b1;
        end else begin
          open_generation(acc1_line, acc1_pc);
        end
      end

      if (evict_hit) begin
        evictions++;
        end_generation(evict_line[41:6]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Pattern table
    // ------------------------------------------------------------------------

    // Footprint that a lookup selects from its set as left by the first
    // `applied` trainings, before the trigger line is cleared
    function bit [63:0] lookup_footprint(lookup_t request, int threshold, int applied);
      bit        way_valid     [WAYS];
      bit [15:0] way_pc        [WAYS];
      bit [5:0]  way_offset    [WAYS];
      bit [5:0]  way_hash      [WAYS];
      bit [2:0]  way_age       [WAYS];
      bit [63:0] way_footprint [WAYS];
      bit [8:0]  set;
      int        victim;
      int        oldest;
      int        votes_needed;
      int        votes;
      int        partial_hits;
      bit [63:0] voted;

      for (int way = 0; way < WAYS; way++) begin
        way_valid[way]     = 1'b0;
        way_pc[way]        = 16'd0;
        way_offset[way]    = 6'd0;
        way_hash[way]      = 6'd0;
        way_age[way]       = 3'd0;
        way_footprint[way] = 64'd0;
      end

      // Replay the set's trainings in the order of their endings
      set = set_index(request.pc, request.offset);
      for (int index = 0; index < set_log[set].size(); index++) begin
        training_t record;
        record = set_log[set][index];
        if (record.sequence_number >= applied) begin
          break;
        end
        victim = -1;
        for (int way = 0; way < WAYS; way++) begin
          if (victim < 0 && way_valid[way] && way_pc[way] == record.pc &&
              way_offset[way] == record.offset && way_hash[way] == record.hash) begin
            victim = way;
          end
        end
        for (int way = 0; way < WAYS; way++) begin
          if (victim < 0 && !way_valid[way]) begin
            victim = way;
          end
        end
        if (victim < 0) begin
          oldest = -1;
          for (int way = 0; way < WAYS; way++) begin
            if (oldest < 0 || way_age[way] > way_age[oldest]) begin
              oldest = way;
            end
          end
          victim = oldest;
        end
        for (int way = 0; way < WAYS; way++) begin
          if (way != victim && way_valid[way] && way_age[way] < 3'd7) begin
            way_age[way] = way_age[way] + 3'd1;
          end
        end
        way_valid[victim]     = 1'b1;
        way_pc[victim]        = record.pc;
        way_offset[victim]    = record.offset;
        way_hash[victim]      = record.hash;
        way_age[victim]       = 3'd0;
        way_footprint[victim] = record.footprint;
      end

      // Longest match
      for (int way = 0; way < WAYS; way++) begin
        if (way_valid[way] && way_pc[way] == request.pc &&
            way_offset[way] == request.offset && way_hash[way] == request.hash) begin
          return way_footprint[way];
        end
      end

      // Vote of the PC-and-offset hits, turned off by a threshold of 0
      if (threshold == 0) begin
        return 64'd0;
      end
      votes_needed = threshold;
      partial_hits = 0;
      voted        = 64'd0;
      for (int line = 0; line < 64; line++) begin
        votes = 0;
        for (int way = 0; way < WAYS; way++) begin
          if (way_valid[way] && way_pc[way] == request.pc && way_offset[way] == request.offset) begin
            votes += way_footprint[way][line];
          end
        end
        if (votes >= votes_needed) begin
          voted[line] = 1'b1;
        end
      end
      return voted;
    endfunction

    // Predicted footprint, trigger line cleared
    function bit [63:0] predict(lookup_t request, int threshold, int applied);
      bit [63:0] footprint;
      footprint = lookup_footprint(request, threshold, applied);
      footprint[request.offset] = 1'b0;
      return footprint;
    endfunction

    // Trainings of a set ended at or after a given sequence number
    function int trainings_since(bit [8:0] set, int applied);
      int count;
      count = 0;
      for (int index = 0; index < set_log[set].size(); index++) begin
        if (set_log[set][index].sequence_number >= applied) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
