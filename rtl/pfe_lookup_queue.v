// ============================================================================
// pfe_lookup_queue.v
// Eight-entry queue of triggers waiting for a lookup
// ============================================================================

module pfe_lookup_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  // Pushes from registers of the accumulation table, push 0 queued first
  input  wire [1:0]  lookup_push_valid,
  input  wire [15:0] lookup_push_pc0,
  input  wire [5:0]  lookup_push_offset0,
  input  wire [35:0] lookup_push_region0,
  input  wire [15:0] lookup_push_pc1,
  input  wire [5:0]  lookup_push_offset1,
  input  wire [35:0] lookup_push_region1,

  // Head
  input  wire        lookup_pop,
  output wire        lookup_head_valid,
  output wire [15:0] lookup_head_pc,
  output wire [5:0]  lookup_head_offset,
  output wire [35:0] lookup_head_region,
  output wire        lookup_queue_room,

  output reg  [1:0]  event_lookup_drop
);

  localparam WIDTH = 58;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  reg  [3:0] count;
  wire       queue_clk;
  wire       queue_enable = reset | (|lookup_push_valid) | (count != 4'd0) | (|event_lookup_drop);

  pfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  // ==========================================================================
  // Head
  // ==========================================================================
  // The oldest stored entry waits in a register of its own. An empty queue
  // shows the first push at the head in the cycle that it arrives, so the
  // lookup of a trigger reaches the pattern table in the cycle after the
  // search, like a push into a queue with a registered head.
  reg  [WIDTH-1:0] head;

  wire [WIDTH-1:0] push0 = {lookup_push_pc0, lookup_push_offset0, lookup_push_region0};
  wire [WIDTH-1:0] push1 = {lookup_push_pc1, lookup_push_offset1, lookup_push_region1};
  wire [WIDTH-1:0] first = lookup_push_valid[0] ? push0 : push1;

  wire stored_head = count != 4'd0;

  assign lookup_head_valid = stored_head | (|lookup_push_valid);

  // Room for the two lookups that a forced training can delay
  assign lookup_queue_room = count <= 4'd6;
  assign {lookup_head_pc, lookup_head_offset, lookup_head_region} = stored_head ? head : first;

  // ==========================================================================
  // Store
  // ==========================================================================
  // Accepted pushes join the tail, and a pop takes the oldest entry, which
  // may be a push of this cycle. The two places behind the tail are written
  // in every cycle in which they are free.
  reg  [WIDTH-1:0] store [0:7];
  reg  [2:0]       store_read;
  reg  [2:0]       store_write;

  wire       popped  = lookup_pop & lookup_head_valid;
  wire [3:0] room    = 4'd8 - count + {3'd0, popped};
  wire       accept0 = lookup_push_valid[0] & (room != 4'd0);
  wire       accept1 = lookup_push_valid[1] & (room > {3'd0, accept0});

  wire [3:0] accepted    = {3'd0, accept0} + {3'd0, accept1};
  wire [3:0] kept        = count - {3'd0, popped & stored_head};
  wire [2:0] tail_second = store_write + 3'd1;
  wire [2:0] read_next   = store_read + {2'd0, popped};

  // Contents are qualified by the count, so they carry no reset.
  always @(posedge queue_clk) begin
    if (kept < 4'd8) begin
      store[store_write] <= first;
    end
    if (kept < 4'd7) begin
      store[tail_second] <= push1;
    end
  end

  // The oldest entry of the next cycle is a stored one, or else a push of
  // this cycle, the second one when the first was popped at once.
  always @(posedge queue_clk) begin
    if (kept != 4'd0) begin
      head <= store[read_next];
    end else if (popped & ~stored_head) begin
      head <= push1;
    end else begin
      head <= first;
    end
  end

  always @(posedge queue_clk) begin
    if (reset) begin
      store_read        <= 3'd0;
      store_write       <= 3'd0;
      count             <= 4'd0;
      event_lookup_drop <= 2'd0;
    end else begin
      store_read        <= read_next;
      store_write       <= store_write + accepted[2:0];
      count             <= count + accepted - {3'd0, popped};
      event_lookup_drop <= {1'b0, lookup_push_valid[0] & ~accept0}
                         + {1'b0, lookup_push_valid[1] & ~accept1};
    end
  end

endmodule
