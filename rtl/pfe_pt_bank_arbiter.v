// ============================================================================
// pfe_pt_bank_arbiter.v
// Bank port arbiter and two training slots of one bank
// ============================================================================

module pfe_pt_bank_arbiter (
    input  wire        clk,
    input  wire        reset,

    // lookup at the queue head, for this bank and with the table ready
    input  wire        lookup_valid,
    input  wire [7:0]  lookup_row,
    input  wire        lookup_queue_room,
    output wire        lookup_stall,

    // training at the queue head, for this bank and with the table ready
    input  wire        train_valid,
    input  wire [7:0]  train_row,
    input  wire [15:0] train_pc,
    input  wire [5:0]  train_offset,
    input  wire [5:0]  train_hash,
    input  wire [63:0] train_footprint,
    output wire        train_take,

    // power-up sweep
    input  wire        sweep_write,
    input  wire [7:0]  sweep_row,

    // bank port
    output wire        mem_read,
    output wire        mem_write,
    output wire        mem_clear,
    output wire [7:0]  mem_row,

    // trainings pending or in progress
    output wire        slot_busy,
    output wire        train_fetch,
    output wire [15:0] fetch_pc,
    output wire [5:0]  fetch_offset,
    output wire [5:0]  fetch_hash,
    output wire [1:0]  train_compare,
    output wire [15:0] compare_pc,
    output wire [5:0]  compare_offset,
    output wire [5:0]  compare_hash,
    output wire        write_slot,
    output wire [63:0] write_footprint
);

    localparam [2:0] SLOT_FREE    = 3'd0;
    localparam [2:0] SLOT_READ    = 3'd1;
    localparam [2:0] SLOT_FETCH   = 3'd2;
    localparam [2:0] SLOT_COMPARE = 3'd3;
    localparam [2:0] SLOT_WRITE   = 3'd4;

    // Slot s holds its fields at [width*s +: width]. Slot s owns hold set s
    // in the bank.
    reg  [5:0]   slot_state;
    reg  [15:0]  slot_row;
    reg  [11:0]  slot_wait;
    reg  [31:0]  slot_pc;
    reg  [11:0]  slot_offset;
    reg  [11:0]  slot_hash;
    reg  [127:0] slot_footprint;
    reg          older;
    reg          force_write;
    reg          force_read;
    reg  [7:0]   force_row;
    reg          held_valid;
    reg  [7:0]   held_row;

    wire [1:0] busy;
    wire [1:0] read_wanted;
    wire [1:0] write_wanted;
    wire [1:0] fetching;
    wire [1:0] comparing;
    wire [1:0] same_row;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : decode
            assign busy[s]         = slot_state[3*s +: 3] != SLOT_FREE;
            assign read_wanted[s]  = slot_state[3*s +: 3] == SLOT_READ;
            assign write_wanted[s] = slot_state[3*s +: 3] == SLOT_WRITE;
            assign fetching[s]     = slot_state[3*s +: 3] == SLOT_FETCH;
            assign comparing[s]    = slot_state[3*s +: 3] == SLOT_COMPARE;
            assign same_row[s]     = lookup_row == slot_row[8*s +: 8];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Port candidates
    // ------------------------------------------------------------------------
    // The older slot goes first among writers and among readers. Both
    // choices come from registers only, so the write data is selected before
    // the lookup arrives.
    wire       read_slot = read_wanted[older] ? older : ~older;
    wire [7:0] read_row  = slot_row[8*read_slot +: 8];
    wire [7:0] write_row = slot_row[8*write_slot +: 8];

    assign write_slot = write_wanted[older] ? older : ~older;

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------
    // held_row names the set that the read registers will hold two cycles
    // after a bank cycle without a read. A lookup of that set is served from
    // them, which leaves the port free for a training write. A training read
    // of another set would replace those registers, so it waits. A training
    // read of the lookup's own set shares the lookup's read.
    wire lookup_held      = held_valid & (held_row == lookup_row);
    wire lookup_read_need = lookup_valid & ~lookup_held;

    wire       write_free = (|write_wanted) & ~lookup_read_need;
    wire [1:0] read_free  = read_wanted & ({2{~lookup_valid}} | same_row);

    // After 32 cycles a training takes the port from the lookup, while the
    // lookup queue can absorb the delay. force_write, force_read and
    // force_row are set a cycle ahead, so the lookup stall sees registers
    // only. The forced read is that of read_slot, whose row is force_row.
    wire forced       = (force_write | force_read) & lookup_queue_room;
    wire forced_clash = (force_write & lookup_read_need)
                      | (force_read & lookup_valid & (lookup_row != force_row));

    wire read_granted_slot = (forced | read_free[read_slot]) ? read_slot : ~read_slot;
    wire train_read        = forced ? force_read : (~write_free & (|read_free));

    assign lookup_stall = forced & forced_clash;
    assign mem_write    = forced ? force_write : write_free;
    assign mem_read     = train_read | (lookup_read_need & ~lookup_stall);
    assign mem_clear    = sweep_write;

    // A training read that the lookup shares has the lookup's row, so the
    // lookup row is taken whenever the lookup goes ahead without a write.
    wire [7:0] port_row = mem_write                     ? write_row :
                          (lookup_valid & ~lookup_stall) ? lookup_row :
                                                           read_row;

    assign mem_row = sweep_write ? sweep_row : port_row;

    wire [1:0] grant_read;
    wire [1:0] grant_write;

    assign grant_read[0]  = train_read & ~read_granted_slot;
    assign grant_read[1]  = train_read & read_granted_slot;
    assign grant_write[0] = mem_write & ~write_slot;
    assign grant_write[1] = mem_write & write_slot;

    // ------------------------------------------------------------------------
    // Pending training
    // ------------------------------------------------------------------------
    // The next training of this bank waits here, so that the queue head can
    // go on to the other bank while this one is busy.
    reg        pending_valid;
    reg [7:0]  pending_row;
    reg [15:0] pending_pc;
    reg [5:0]  pending_offset;
    reg [5:0]  pending_hash;
    reg [63:0] pending_footprint;

    // A slot takes the pending training when it is free or writes in this
    // cycle. A training to the set of the other slot waits until that slot
    // writes, so only one training to a set is in flight and trainings to
    // one set are applied in queue order.
    wire [1:0] slot_free;
    wire [1:0] set_in_flight;
    wire [1:0] slot_load;

    generate
        for (s = 0; s < 2; s = s + 1) begin : load
            assign slot_free[s]     = ~busy[s] | grant_write[s];
            assign set_in_flight[s] = busy[1-s] & ~grant_write[1-s] & (slot_row[8*(1-s) +: 8] == pending_row);
        end
    endgenerate

    assign slot_load[0] = pending_valid & slot_free[0] & ~set_in_flight[0];
    assign slot_load[1] = pending_valid & slot_free[1] & ~set_in_flight[1] & ~slot_load[0];

    // The pending register refills in the cycle after it empties, which is
    // early enough for the slots and keeps the queue pop off the arbitration.
    assign train_take = train_valid & ~pending_valid;

    always @(posedge clk) begin
        if (reset)
            pending_valid <= 1'b0;
        else if (train_take)
            pending_valid <= 1'b1;
        else if (|slot_load)
            pending_valid <= 1'b0;
    end

    // Pending data, qualified by pending_valid
    always @(posedge clk) begin
        if (train_take) begin
            pending_row       <= train_row;
            pending_pc        <= train_pc;
            pending_offset    <= train_offset;
            pending_hash      <= train_hash;
            pending_footprint <= train_footprint;
        end
    end

    // ------------------------------------------------------------------------
    // Training slots
    // ------------------------------------------------------------------------
    reg  [5:0]  state_next;
    wire [11:0] wait_next;

    // A loaded slot becomes the younger one
    wire older_next = (|slot_load) ? slot_load[0] : older;

    generate
        for (s = 0; s < 2; s = s + 1) begin : slot
            always @(*) begin
                state_next[3*s +: 3] = slot_state[3*s +: 3];
                case (slot_state[3*s +: 3])
                    SLOT_READ:    if (grant_read[s]) state_next[3*s +: 3] = SLOT_FETCH;
                    SLOT_FETCH:   state_next[3*s +: 3] = SLOT_COMPARE;
                    SLOT_COMPARE: state_next[3*s +: 3] = SLOT_WRITE;
                    SLOT_WRITE:   if (grant_write[s]) state_next[3*s +: 3] = slot_load[s] ? SLOT_READ : SLOT_FREE;
                    default:      if (slot_load[s]) state_next[3*s +: 3] = SLOT_READ;
                endcase
            end

            assign wait_next[6*s +: 6] = slot_load[s]                      ? 6'd0 :
                                         (busy[s] & ~slot_wait[6*s + 5]) ? slot_wait[6*s +: 6] + 6'd1 :
                                                                             slot_wait[6*s +: 6];

            // Slot data, qualified by the slot state
            always @(posedge clk) begin
                if (slot_load[s]) begin
                    slot_row[8*s +: 8]         <= pending_row;
                    slot_pc[16*s +: 16]        <= pending_pc;
                    slot_offset[6*s +: 6]      <= pending_offset;
                    slot_hash[6*s +: 6]        <= pending_hash;
                    slot_footprint[64*s +: 64] <= pending_footprint;
                end
            end
        end
    endgenerate

    // States, waits and slot order
    always @(posedge clk) begin
        if (reset) begin
            slot_state <= {SLOT_FREE, SLOT_FREE};
            slot_wait  <= 12'd0;
            older      <= 1'b0;
        end else begin
            slot_state <= state_next;
            slot_wait  <= wait_next;
            older      <= older_next;
        end
    end

    // ------------------------------------------------------------------------
    // Forcing, one cycle ahead
    // ------------------------------------------------------------------------
    // A writer that has waited 32 cycles goes before such a reader. The
    // younger slot never waits longer than the older one, so the forced slot
    // is the first candidate of its kind.
    wire [1:0] read_next;
    wire [1:0] write_next;
    wire [1:0] urgent_next;

    generate
        for (s = 0; s < 2; s = s + 1) begin : urgency
            assign read_next[s]   = state_next[3*s +: 3] == SLOT_READ;
            assign write_next[s]  = state_next[3*s +: 3] == SLOT_WRITE;
            assign urgent_next[s] = wait_next[6*s + 5] & (read_next[s] | write_next[s]);
        end
    endgenerate

    wire force_write_next = |(urgent_next & write_next);
    wire force_read_next  = ~force_write_next & (|(urgent_next & read_next));
    wire read_slot_next   = read_next[older_next] ? older_next : ~older_next;

    always @(posedge clk) begin
        if (reset) begin
            force_write <= 1'b0;
            force_read  <= 1'b0;
        end else begin
            force_write <= force_write_next;
            force_read  <= force_read_next;
        end
    end

    // Forced row, qualified by force_read. A forced slot was not loaded in
    // the cycle before, so its present row is the one it will read.
    always @(posedge clk) begin
        force_row <= slot_row[8*read_slot_next +: 8];
    end

    // ------------------------------------------------------------------------
    // Keys and write data of the slot in each stage
    // ------------------------------------------------------------------------
    // One read a cycle, so at most one slot fetches and one compares.
    wire fetch_slot   = fetching[1];
    wire compare_slot = comparing[1];

    assign slot_busy       = (|busy) | pending_valid;
    assign train_fetch     = |fetching;
    assign fetch_pc        = slot_pc[16*fetch_slot +: 16];
    assign fetch_offset    = slot_offset[6*fetch_slot +: 6];
    assign fetch_hash      = slot_hash[6*fetch_slot +: 6];
    assign train_compare   = comparing;
    assign compare_pc      = slot_pc[16*compare_slot +: 16];
    assign compare_offset  = slot_offset[6*compare_slot +: 6];
    assign compare_hash    = slot_hash[6*compare_slot +: 6];
    assign write_footprint = slot_footprint[64*write_slot +: 64];

    // ------------------------------------------------------------------------
    // Set held in the read registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset)
            held_valid <= 1'b0;
        else if (mem_read)
            held_valid <= 1'b1;
        else if (mem_write & (write_row == held_row))
            held_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (mem_read)
            held_row <= mem_row;
    end

endmodule
