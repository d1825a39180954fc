// ============================================================================
// pfe_acc_retire.v
// Second-chance retire engine and ending queue
// ============================================================================

module pfe_acc_retire #(
  parameter ENTRIES = 192,
  parameter MACROS  = 3
) (
  input  wire                clk,
  input  wire                reset,

  input  wire [ENTRIES-1:0]  entry_valid,
  input  wire [ENTRIES-1:0]  entry_ending,
  input  wire [ENTRIES-1:0]  entry_referenced,
  input  wire [ENTRIES-1:0]  entry_pending,
  input  wire [ENTRIES-1:0]  entry_side,
  input  wire [ENTRIES-1:0]  entry_shadow,

  // Allocation slots of this cycle, the side their entries hold now, and
  // whether a replacement takes them
  input  wire [ENTRIES-1:0]  slot_a_entry,
  input  wire [1:0]          slot_a_macro,
  input  wire [5:0]          slot_a_row,
  input  wire                slot_a_side,
  input  wire                slot_a_replaced,
  input  wire [ENTRIES-1:0]  slot_b_entry,
  input  wire [1:0]          slot_b_macro,
  input  wire [5:0]          slot_b_row,
  input  wire                slot_b_side,
  input  wire                slot_b_replaced,

  // Entries allocated last cycle
  input  wire                pending_a_valid,
  input  wire [7:0]          pending_a_location,
  input  wire                pending_b_valid,
  input  wire [7:0]          pending_b_location,

  // Eviction hit of this cycle
  input  wire                evict_end,
  input  wire [1:0]          evict_macro,
  input  wire [5:0]          evict_row,
  input  wire                evict_side,

  // Retire reads of macro rows {side, row}
  output wire [1:0]          read_request,
  output wire [1:0]          read0_macro,
  output wire [5:0]          read0_row,
  output wire [1:0]          read1_macro,
  output wire [5:0]          read1_row,
  input  wire [1:0]          read_grant,

  // Entry state changes
  output wire [ENTRIES-1:0]  retire_entry,
  output wire [ENTRIES-1:0]  referenced_clear,
  output wire [ENTRIES-1:0]  ending_clear,
  output wire [ENTRIES-1:0]  shadow_set,
  output wire [ENTRIES-1:0]  shadow_clear,

  // Allocation planning
  output wire [ENTRIES-1:0]  victim_entry,
  output wire [MACROS-1:0]   victim_found,
  output wire [MACROS*6-1:0] victim_row,
  output wire [MACROS*7-1:0] free_count,
  output wire [MACROS-1:0]   read_first,
  output wire [MACROS-1:0]   read_second,

  output reg  [2:0]          event_generation,
  output reg  [1:0]          event_replace_drop,
  output wire                busy
);

  localparam ROWS  = (ENTRIES + MACROS - 1) / MACROS;
  localparam DEPTH = 16;
  localparam MARK  = 3;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function [ROWS-1:0] lowest_one;
    input [ROWS-1:0] x;
    begin
      lowest_one = x & (~x + 1'b1);
    end
  endfunction

  function [ROWS-1:0] first_from;
    input [ROWS-1:0] x;
    input [5:0]      start;
    reg   [ROWS-1:0] upper;
    integer r;
    begin
      for (r = 0; r < ROWS; r = r + 1) begin
        upper[r] = x[r] & (r >= start);
      end
      first_from = (|upper) ? lowest_one(upper) : lowest_one(x);
    end
  endfunction

  function [5:0] encode_row;
    input [ROWS-1:0] x;
    integer r;
    begin
      encode_row = 6'd0;
      for (r = 0; r < ROWS; r = r + 1) begin
        if (x[r]) begin
          encode_row = encode_row | r[5:0];
        end
      end
    end
  endfunction

  function [6:0] count_ones;
    input [ROWS-1:0] x;
    integer r;
    begin
      count_ones = 7'd0;
      for (r = 0; r < ROWS; r = r + 1) begin
        count_ones = count_ones + {6'd0, x[r]};
      end
    end
  endfunction

  // ==========================================================================
  // Ending queue
  // ==========================================================================
  // Generations that ended wait here for their retire read, in the order of
  // their endings. Entries are {kind, side, macro, row}. Kind is set for a
  // replaced generation, which sits in the row that its entry has left, so
  // its read clears the entry's shadow rather than its ending.
  reg  [9:0] fifo [0:DEPTH-1];
  reg  [3:0] fifo_read;
  reg  [3:0] fifo_write;
  reg  [4:0] fifo_count;

  // Records of the previous cycle's endings, {macro, row} and side
  reg        evict_record_valid;
  reg  [7:0] evict_record;
  reg        evict_record_side;
  reg  [1:0] retire_record_valid;
  reg  [7:0] retire_record0;
  reg        retire_record0_side;
  reg  [7:0] retire_record1;
  reg        retire_record1_side;
  reg  [1:0] replaced_record;
  reg  [1:0] replaced_live_record;
  reg  [7:0] replaced0;
  reg        replaced0_side;
  reg  [7:0] replaced1;
  reg        replaced1_side;
  reg        last_evict_pushed;
  reg  [7:0] last_evict;

  // An entry that an eviction ended can be a replacement victim in the same
  // cycle, and is then pending now, or in the next cycle. The new generation
  // then holds the entry, and the replacement record carries the ended one.
  // In the first case the eviction record is not queued, and the replacement
  // counts the generation. In the second the replacement comes too late in
  // the cycle to stop the push, so the record is taken back off the tail in
  // the next cycle, when the entry is pending. The eviction record is
  // therefore the last push of its cycle.
  wire unpush = last_evict_pushed
              & ((pending_a_valid & (pending_a_location == last_evict))
               | (pending_b_valid & (pending_b_location == last_evict)));

  wire [4:0] count_kept = fifo_count - {4'd0, unpush};
  wire [3:0] write_kept = fifo_write - {3'd0, unpush};

  wire [9:0] head0 = fifo[fifo_read];
  wire [9:0] head1 = fifo[fifo_read + 4'd1];

  wire head0_present = count_kept != 5'd0;
  wire head1_present = count_kept > 5'd1;

  assign read_request[0] = head0_present;
  assign read_request[1] = head1_present;
  assign read0_macro     = head0[7:6];
  assign read0_row       = {head0[8], head0[4:0]};
  assign read1_macro     = head1[7:6];
  assign read1_row       = {head1[8], head1[4:0]};

  wire [4:0] pops = {4'd0, read_grant[0]} + {4'd0, read_grant[1]};

  wire evict_record_pending = (pending_a_valid & (pending_a_location == evict_record))
                            | (pending_b_valid & (pending_b_location == evict_record));

  wire evicted_a = evict_record_valid & ({slot_a_macro, slot_a_row} == evict_record);
  wire evicted_b = evict_record_valid & ({slot_b_macro, slot_b_row} == evict_record);

  wire duplicate = evict_record_valid
                 & ((retire_record_valid[0] & (retire_record0 == evict_record))
                  | (retire_record_valid[1] & (retire_record1 == evict_record)));

  // Retirements were admitted only with room for three pushes, so only the
  // eviction and the replacements can find the queue full. Room leaves out
  // this cycle's reads and take-back, to keep them off the queue writes.
  wire [4:0] room        = 5'd16 - fifo_count;
  wire [4:0] retire_push = {4'd0, retire_record_valid[0]} + {4'd0, retire_record_valid[1]};
  wire       evict_ended = evict_record_valid & ~duplicate & ~evict_record_pending;
  wire       evict_push  = evict_ended & (room > retire_push);
  wire       overflow    = evict_ended & ~evict_push
                         & ~(slot_a_replaced & evicted_a) & ~(slot_b_replaced & evicted_b);

  // A replacement record may fill the queue to 13 places at most. Three
  // places then stay for the retirements and the eviction of the next cycle,
  // which the admission below counts on.
  wire [4:0] ends_taken = fifo_count + retire_push + {4'd0, evict_push};
  wire [1:0] replace_push;
  wire [1:0] replace_drop;

  assign replace_push[0] = replaced_record[0] & (ends_taken < 5'd13);
  assign replace_push[1] = replaced_record[1] & ((ends_taken + {4'd0, replaced_record[0]}) < 5'd13);
  assign replace_drop    = replaced_record & ~replace_push;

  wire [3:0] write1 = write_kept + {3'd0, retire_record_valid[0]};
  wire [3:0] write2 = write_kept + retire_push[3:0];
  wire [3:0] write3 = write2 + {3'd0, replace_push[0]};
  wire [3:0] write4 = write3 + {3'd0, replace_push[1]};

  always @(posedge clk) begin
    if (retire_record_valid[0]) begin
      fifo[write_kept] <= {1'b0, retire_record0_side, retire_record0};
    end
    if (retire_record_valid[1]) begin
      fifo[write1] <= {1'b0, retire_record1_side, retire_record1};
    end
    if (replace_push[0]) begin
      fifo[write2] <= {1'b1, replaced0_side, replaced0};
    end
    if (replace_push[1]) begin
      fifo[write3] <= {1'b1, replaced1_side, replaced1};
    end
    if (evict_push) begin
      fifo[write4] <= {1'b0, evict_record_side, evict_record};
    end
  end

  wire [4:0] pushes = retire_push
                    + {4'd0, replace_push[0]}
                    + {4'd0, replace_push[1]}
                    + {4'd0, evict_push};

  always @(posedge clk) begin
    if (reset) begin
      fifo_read         <= 4'd0;
      fifo_write        <= 4'd0;
      fifo_count        <= 5'd0;
      last_evict_pushed <= 1'b0;
    end else begin
      fifo_read         <= fifo_read + pops[3:0];
      fifo_write        <= write4 + {3'd0, evict_push};
      fifo_count        <= count_kept + pushes - pops;
      last_evict_pushed <= evict_push;
    end
  end

  // Qualified by the push valid, so this carries no reset.
  always @(posedge clk) begin
    last_evict <= evict_record;
  end

  // --------------------------------------------------------------------------
  // Freed entries
  // --------------------------------------------------------------------------
  // An entry is freed in the cycle after its read, which keeps the queue head
  // off the path to the entry state. Freed records are {kind, macro, row}.
  reg  [1:0] freed_valid;
  reg  [8:0] freed0;
  reg  [8:0] freed1;
  reg        dropped_valid;
  reg  [7:0] dropped;

  always @(posedge clk) begin
    if (reset) begin
      freed_valid   <= 2'd0;
      dropped_valid <= 1'b0;
    end else begin
      freed_valid   <= read_grant;
      dropped_valid <= overflow;
    end
  end

  // Qualified by the valids above, so these carry no reset.
  always @(posedge clk) begin
    freed0  <= {head0[9], head0[7:0]};
    freed1  <= {head1[9], head1[7:0]};
    dropped <= evict_record;
  end

  genvar i;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      localparam integer MACRO_NUMBER = i % MACROS;
      localparam integer ROW_NUMBER   = i / MACROS;
      localparam [7:0]   LOCATION     = {MACRO_NUMBER[1:0], ROW_NUMBER[5:0]};
      wire freed0_here = freed_valid[0] & (freed0[7:0] == LOCATION);
      wire freed1_here = freed_valid[1] & (freed1[7:0] == LOCATION);

      assign ending_clear[i] = (freed0_here & ~freed0[8])
                             | (freed1_here & ~freed1[8])
                             | (dropped_valid & (dropped == LOCATION));
      assign shadow_clear[i] = (freed0_here & freed0[8])
                             | (freed1_here & freed1[8]);

      // A replaced generation marks its entry's other row once its record is
      // in the queue. A record that found no room leaves the row free.
      assign shadow_set[i] = (replace_push[0] & (replaced0 == LOCATION))
                           | (replace_push[1] & (replaced1 == LOCATION));
    end
  endgenerate

  // ==========================================================================
  // Victims and retirement
  // ==========================================================================
  // The room for retirements is judged a cycle early. With at most three
  // retirement and eviction pushes a cycle, and replacements held to 13
  // places, ten places taken leave room for the records in flight.
  wire [4:0] records_pending = {4'd0, evict_record_valid} + retire_push
                             + {4'd0, replaced_record[0]} + {4'd0, replaced_record[1]};
  reg        fifo_room;

  always @(posedge clk) begin
    if (reset) begin
      fifo_room <= 1'b0;
    end else begin
      fifo_room <= (fifo_count + records_pending) <= 5'd10;
    end
  end

  wire [MACROS-1:0]   retire_candidate;
  wire [MACROS-1:0]   retire_passed;
  reg  [MACROS-1:0]   retire_now;
  wire [MACROS*6-1:0] victim_row_current;
  wire [MACROS-1:0]   victim_side_current;

  genvar m;
  genvar r;

  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_macro
      localparam integer MACRO_NUMBER = m;
      localparam integer LAST_ROW     = (ENTRIES - m + MACROS - 1) / MACROS - 1;

      wire [ROWS-1:0] valid_rows;
      wire [ROWS-1:0] ending_rows;
      wire [ROWS-1:0] referenced_rows;
      wire [ROWS-1:0] claimed_rows;
      wire [ROWS-1:0] pending_rows;
      wire [ROWS-1:0] existing_rows;
      wire [ROWS-1:0] side_rows;
      wire [ROWS-1:0] shadow_rows;

      for (r = 0; r < ROWS; r = r + 1) begin : g_row
        if (r * MACROS + m < ENTRIES) begin : g_present
          assign valid_rows[r]      = entry_valid[r * MACROS + m];
          assign ending_rows[r]     = entry_ending[r * MACROS + m];
          assign referenced_rows[r] = entry_referenced[r * MACROS + m];
          assign pending_rows[r]    = entry_pending[r * MACROS + m];
          assign claimed_rows[r]    = slot_a_entry[r * MACROS + m] | slot_b_entry[r * MACROS + m]
                                    | entry_pending[r * MACROS + m];
          assign existing_rows[r]   = 1'b1;
          assign side_rows[r]       = entry_side[r * MACROS + m];
          assign shadow_rows[r]     = entry_shadow[r * MACROS + m];
        end else begin : g_absent
          assign valid_rows[r]      = 1'b0;
          assign ending_rows[r]     = 1'b0;
          assign referenced_rows[r] = 1'b0;
          assign pending_rows[r]    = 1'b0;
          assign claimed_rows[r]    = 1'b0;
          assign existing_rows[r]   = 1'b0;
          assign side_rows[r]       = 1'b0;
          assign shadow_rows[r]     = 1'b0;
        end
      end

      reg [ROWS-1:0] victim;
      reg [5:0]      victim_position;
      reg            victim_valid;
      reg [5:0]      pointer;
      reg [6:0]      free_entries;

      // ----------------------------------------------------------------------
      // Retirement of the registered victim
      // ----------------------------------------------------------------------
      // The victim was chosen last cycle among entries that no slot holds, so
      // only last cycle's eviction can have ended it since. It may also be
      // this cycle's replacement slot, in which case its retirement record is
      // dropped below.
      wire victim_live = victim_valid & ~(evict_record_valid & (evict_record == {MACRO_NUMBER[1:0], victim_position}));

      // A hit in the cycle that chose the victim has set its referenced bit
      // since. While the macro still has a free entry, the victim then gets
      // its second chance like the entries before it, and the pointer passes
      // it without a retirement, so a generation still being accessed is not
      // cut in two. Without a free entry it is retired all the same.
      wire victim_referenced = |(victim & referenced_rows) & (free_entries != 7'd0);
      wire retire_wanted     = (free_entries < MARK) & victim_live & fifo_room;
      wire passed            = retire_wanted & victim_referenced;
      wire advance           = retire_now[m] | passed;

      assign retire_candidate[m]          = retire_wanted & ~victim_referenced;
      assign retire_passed[m]             = passed;
      assign victim_row_current[m*6 +: 6] = victim_position;
      assign victim_side_current[m]       = |(victim & side_rows);

      // Entries between the pointer and the victim were referenced and get
      // their second chance cleared.
      for (r = 0; r < ROWS; r = r + 1) begin : g_out
        if (r * MACROS + m < ENTRIES) begin : g_present
          wire at_or_after_pointer = r >= pointer;
          wire before_victim       = r < victim_position;
          wire skipped = (victim_position >= pointer) ? (at_or_after_pointer & before_victim)
                                                      : (at_or_after_pointer | before_victim);
          assign retire_entry[r * MACROS + m]     = victim[r] & retire_now[m];
          assign referenced_clear[r * MACROS + m] = (skipped & advance) | (victim[r] & passed);
        end
      end

      wire [5:0] pointer_after = (victim_position == LAST_ROW[5:0]) ? 6'd0 : victim_position + 6'd1;
      wire [5:0] pointer_next  = advance ? pointer_after : pointer;

      // ----------------------------------------------------------------------
      // Next victim
      // ----------------------------------------------------------------------
      // The slots and pending entries of this cycle and the entry retired now
      // are passed over, so the victim offered to allocation next cycle is
      // none of them. So is an entry whose other row still holds a replaced
      // generation, since a second replacement would overwrite it. Both
      // outcomes of the pointer are searched at once, to keep the search off
      // the retirement decision.
      wire [ROWS-1:0] eligible          = valid_rows & ~claimed_rows & ~shadow_rows;
      wire [ROWS-1:0] eligible_kept     = eligible & ~victim;
      wire [ROWS-1:0] unreferenced      = eligible & ~referenced_rows;
      wire [ROWS-1:0] unreferenced_kept = eligible_kept & ~referenced_rows;

      wire [ROWS-1:0] victim_stay = (|unreferenced) ? first_from(unreferenced, pointer)
                                                    : first_from(eligible, pointer);
      wire [ROWS-1:0] victim_move = (|unreferenced_kept) ? first_from(unreferenced_kept, pointer_after)
                                                         : first_from(eligible_kept, pointer_after);

      wire [ROWS-1:0] next_victim = advance ? victim_move : victim_stay;
      wire [5:0]      next_row    = encode_row(next_victim);
      wire            next_found  = advance ? (|eligible_kept) : (|eligible);

      for (r = 0; r < ROWS; r = r + 1) begin : g_victim
        if (r * MACROS + m < ENTRIES) begin : g_present
          assign victim_entry[r * MACROS + m] = next_victim[r];
        end
      end

      assign victim_found[m]      = next_found;
      assign victim_row[m*6 +: 6] = next_row;
      assign free_count[m*7 +: 7] = free_entries;

      // ----------------------------------------------------------------------
      // Registers
      // ----------------------------------------------------------------------
      always @(posedge clk) begin
        victim          <= next_victim;
        victim_position <= next_row;
      end

      always @(posedge clk) begin
        if (reset) begin
          victim_valid <= 1'b0;
          pointer      <= 6'd0;
          free_entries <= 7'd0;
        end else begin
          victim_valid <= next_found;
          pointer      <= pointer_next;
          free_entries <= count_ones(existing_rows & ~valid_rows & ~ending_rows & ~pending_rows);
        end
      end

      assign read_first[m]  = head0_present & (head0[7:6] == m);
      assign read_second[m] = head1_present & (head1[7:6] == m);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // At most two retirements a cycle
  // --------------------------------------------------------------------------
  reg [1:0] retire_total;
  reg [7:0] retire_first;
  reg       retire_first_side;
  reg [7:0] retire_second;
  reg       retire_second_side;
  integer   k;

  always @* begin
    retire_now         = {MACROS{1'b0}};
    retire_total       = 2'd0;
    retire_first       = 8'd0;
    retire_first_side  = 1'b0;
    retire_second      = 8'd0;
    retire_second_side = 1'b0;
    for (k = 0; k < MACROS; k = k + 1) begin
      if (retire_candidate[k] && retire_total != 2'd2) begin
        retire_now[k] = 1'b1;
        if (retire_total == 2'd0) begin
          retire_first      = {k[1:0], victim_row_current[k*6 +: 6]};
          retire_first_side = victim_side_current[k];
        end else begin
          retire_second      = {k[1:0], victim_row_current[k*6 +: 6]};
          retire_second_side = victim_side_current[k];
        end
        retire_total = retire_total + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Ending records and events
  // ==========================================================================
  // A replacement record names the row that the new generation leaves, the
  // entry's side before the replacement.
  always @(posedge clk) begin
    evict_record        <= {evict_macro, evict_row};
    evict_record_side   <= evict_side;
    retire_record0      <= retire_first;
    retire_record0_side <= retire_first_side;
    retire_record1      <= retire_second;
    retire_record1_side <= retire_second_side;
    replaced0           <= {slot_a_macro, slot_a_row};
    replaced0_side      <= slot_a_side;
    replaced1           <= {slot_b_macro, slot_b_row};
    replaced1_side      <= slot_b_side;
  end

  // A victim retired in the cycle that a replacement slot takes it holds the
  // new generation, so its ending is neither queued nor counted here. The
  // replacement queues and counts it.
  wire first_replaced  = (slot_a_replaced & (slot_a_macro == retire_first[7:6]))
                       | (slot_b_replaced & (slot_b_macro == retire_first[7:6]));
  wire second_replaced = (slot_a_replaced & (slot_a_macro == retire_second[7:6]))
                       | (slot_b_replaced & (slot_b_macro == retire_second[7:6]));

  // A replaced entry that an eviction ended last cycle holds no live
  // generation, since the eviction counted it. Its replacement record still
  // carries that generation to training.
  wire [2:0] generations = {2'd0, evict_ended}
                         + {1'b0, retire_push[1:0]}
                         + {2'd0, replaced_live_record[0]}
                         + {2'd0, replaced_live_record[1]};
  wire [1:0] train_drops = {1'b0, replace_drop[0]} + {1'b0, replace_drop[1]} + {1'b0, overflow};

  always @(posedge clk) begin
    if (reset) begin
      evict_record_valid   <= 1'b0;
      retire_record_valid  <= 2'd0;
      replaced_record      <= 2'd0;
      replaced_live_record <= 2'd0;
      event_generation     <= 3'd0;
      event_replace_drop   <= 2'd0;
    end else begin
      evict_record_valid   <= evict_end;
      retire_record_valid  <= {(retire_total == 2'd2) & ~second_replaced, (retire_total != 2'd0) & ~first_replaced};
      replaced_record      <= {slot_b_replaced, slot_a_replaced};
      replaced_live_record <= {slot_b_replaced & ~evicted_b, slot_a_replaced & ~evicted_a};
      event_generation     <= generations;
      event_replace_drop   <= train_drops;
    end
  end

  assign busy = head0_present
              | evict_record_valid
              | (|retire_record_valid)
              | (|replaced_record)
              | (|freed_valid)
              | dropped_valid
              | (|retire_now)
              | (|retire_passed);

endmodule
