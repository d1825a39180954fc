// ============================================================================
// pfe_acc_alloc.v
// Free pool and allocation slots for the next cycle
// ============================================================================

module pfe_acc_alloc #(
  parameter ENTRIES = 192,
  parameter MACROS  = 3
) (
  input  wire                clk,
  input  wire                reset,

  input  wire [ENTRIES-1:0]  entry_valid,
  input  wire [ENTRIES-1:0]  entry_ending,
  input  wire [ENTRIES-1:0]  entry_pending,

  // Planning inputs from the retire engine
  input  wire [ENTRIES-1:0]  victim_entry,
  input  wire [MACROS-1:0]   victim_found,
  input  wire [MACROS*6-1:0] victim_row,
  input  wire [MACROS*7-1:0] free_count,
  input  wire [MACROS-1:0]   read_first,
  input  wire [MACROS-1:0]   read_second,
  input  wire [11:0]         queue_occupancy,

  // Allocations of last cycle, {slot B, slot A}
  input  wire [1:0]          allocated,

  // Slots for the next cycle, one entry each, in different macros
  output reg  [ENTRIES-1:0]  slot_a_entry,
  output reg                 slot_a_valid,
  output reg                 slot_a_replace,
  output reg  [1:0]          slot_a_macro,
  output reg  [5:0]          slot_a_row,
  output reg  [ENTRIES-1:0]  slot_b_entry,
  output reg                 slot_b_valid,
  output reg                 slot_b_replace,
  output reg  [1:0]          slot_b_macro,
  output reg  [5:0]          slot_b_row
);

  localparam ROWS = (ENTRIES + MACROS - 1) / MACROS;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function [ROWS-1:0] lowest_one;
    input [ROWS-1:0] x;
    begin
      lowest_one = x & (~x + 1'b1);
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

  // ==========================================================================
  // Free entries of each macro
  // ==========================================================================
  // Both slots of this cycle may still be allocated, and a pending entry
  // becomes valid only at the end of this cycle, so none of them is offered
  // next cycle.
  wire [ENTRIES-1:0] slot_now     = (slot_a_entry & {ENTRIES{slot_a_valid}})
                                  | (slot_b_entry & {ENTRIES{slot_b_valid}});
  wire [ENTRIES-1:0] free_offered = ~entry_valid & ~entry_ending & ~entry_pending & ~slot_now;

  wire [ENTRIES-1:0]  first_free;
  wire [MACROS-1:0]   has_free;
  wire [MACROS*6-1:0] free_row;

  genvar m;
  genvar r;

  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_macro
      wire [ROWS-1:0] free_rows;

      for (r = 0; r < ROWS; r = r + 1) begin : g_row
        if (r * MACROS + m < ENTRIES) begin : g_present
          assign free_rows[r] = free_offered[r * MACROS + m];
        end else begin : g_absent
          assign free_rows[r] = 1'b0;
        end
      end

      wire [ROWS-1:0] first_rows = lowest_one(free_rows);

      for (r = 0; r < ROWS; r = r + 1) begin : g_first
        if (r * MACROS + m < ENTRIES) begin : g_present
          assign first_free[r * MACROS + m] = first_rows[r];
        end
      end

      assign has_free[m]        = |free_rows;
      assign free_row[m*6 +: 6] = encode_row(first_rows);
    end
  endgenerate

  // ==========================================================================
  // Slot macros
  // ==========================================================================
  // A macro whose write queue is filling is passed over first: four rows, or
  // three while it holds a slot of this cycle. A new region's hit updates
  // follow its allocation row into the same queue, which writes one row a
  // cycle, so a macro that takes the new regions of several cycles running
  // would otherwise overflow and drop a hit update. This holds even where the
  // filling macro alone has free entries, and the new region then replaces an
  // entry of another macro. Next a macro with a free entry beats one that can
  // only offer a replacement. Then the macros of the next two retire reads
  // are passed over, the oldest read's macro last. Among the rest the
  // emptiest write queue wins, and then the most free entries, which spreads
  // the generations and their updates over the macros. Every pair of macros
  // is compared at once, padded to four macros, and a tie goes to the lower
  // macro number.
  wire [3:0] has_free_all = {{(4 - MACROS){1'b0}}, has_free};
  wire [3:0] offers       = {{(4 - MACROS){1'b0}}, has_free | victim_found};

  wire [3:0] slot_held = ({3'd0, slot_a_valid} << slot_a_macro) | ({3'd0, slot_b_valid} << slot_b_macro);

  reg [13:0] rank [0:3];
  reg [2:0]  occupancy;
  reg        filling;
  reg [3:0]  beats [0:3];
  reg [3:0]  win_best;
  reg [3:0]  win_next;
  integer    k;
  integer    n;

  always @* begin
    occupancy = 3'd0;
    filling   = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      rank[k] = 14'd0;
    end
    for (k = 0; k < MACROS; k = k + 1) begin
      occupancy = queue_occupancy[k*3 +: 3];
      filling   = (occupancy >= 3'd4) | ((occupancy == 3'd3) & slot_held[k]);
      rank[k]   = {~filling, has_free[k], ~read_first[k], ~read_second[k], ~occupancy, free_count[k*7 +: 7]};
    end

    for (k = 0; k < 4; k = k + 1) begin
      for (n = 0; n < 4; n = n + 1) begin
        beats[k][n] = ~offers[n] | (k < n ? rank[k] >= rank[n] : rank[k] > rank[n]);
      end
    end

    for (k = 0; k < 4; k = k + 1) begin
      win_best[k] = offers[k];
      for (n = 0; n < 4; n = n + 1) begin
        if (n != k) begin
          win_best[k] = win_best[k] & beats[k][n];
        end
      end
    end

    for (k = 0; k < 4; k = k + 1) begin
      win_next[k] = offers[k] & ~win_best[k];
      for (n = 0; n < 4; n = n + 1) begin
        if (n != k) begin
          win_next[k] = win_next[k] & (beats[k][n] | win_best[n]);
        end
      end
    end
  end

  // ==========================================================================
  // Slot order
  // ==========================================================================
  // The best macro goes to the slot of the port that allocated alone most
  // recently. A trigger write blocks the retire reads of its macro, so a lone
  // allocating port that always took the second macro would keep stalling
  // the ending queue.
  reg  port1_alone;
  wire prefer_b = (allocated == 2'b10) | ((allocated != 2'b01) & port1_alone);

  always @(posedge clk) begin
    if (reset) begin
      port1_alone <= 1'b0;
    end else begin
      port1_alone <= prefer_b;
    end
  end

  wire [3:0] win_a = prefer_b ? win_next : win_best;
  wire [3:0] win_b = prefer_b ? win_best : win_next;

  wire       found_a  = |win_a;
  wire       found_b  = |win_b;
  wire [1:0] choice_a = {win_a[3] | win_a[2], win_a[3] | win_a[1]};
  wire [1:0] choice_b = {win_b[3] | win_b[2], win_b[3] | win_b[1]};

  // ==========================================================================
  // Slot entries
  // ==========================================================================
  // Each macro offers its first free entry, or else its victim.
  wire [ENTRIES-1:0] entry_a;
  wire [ENTRIES-1:0] entry_b;
  wire               free_a = |(win_a & has_free_all);
  wire               free_b = |(win_b & has_free_all);
  reg  [5:0]         row_a;
  reg  [5:0]         row_b;

  genvar i;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      localparam integer MACRO_NUMBER = i % MACROS;
      wire offered = has_free[MACRO_NUMBER] ? first_free[i] : victim_entry[i];
      assign entry_a[i] = win_a[MACRO_NUMBER] & offered;
      assign entry_b[i] = win_b[MACRO_NUMBER] & offered;
    end
  endgenerate

  always @* begin
    row_a = 6'd0;
    row_b = 6'd0;
    for (k = 0; k < MACROS; k = k + 1) begin
      if (win_a[k]) begin
        row_a = row_a | (has_free[k] ? free_row[k*6 +: 6] : victim_row[k*6 +: 6]);
      end
      if (win_b[k]) begin
        row_b = row_b | (has_free[k] ? free_row[k*6 +: 6] : victim_row[k*6 +: 6]);
      end
    end
  end

  // The entry vectors and positions are qualified by the slot valids, so
  // they carry no reset.
  always @(posedge clk) begin
    slot_a_entry <= entry_a;
    slot_a_macro <= choice_a;
    slot_a_row   <= row_a;
    slot_b_entry <= entry_b;
    slot_b_macro <= choice_b;
    slot_b_row   <= row_b;
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_a_valid   <= 1'b0;
      slot_a_replace <= 1'b0;
      slot_b_valid   <= 1'b0;
      slot_b_replace <= 1'b0;
    end else begin
      slot_a_valid   <= found_a;
      slot_a_replace <= ~free_a;
      slot_b_valid   <= found_b;
      slot_b_replace <= ~free_b;
    end
  end

endmodule
