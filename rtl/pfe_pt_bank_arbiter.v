// ============================================================================
// pfe_pt_bank_arbiter.v
// Bank port arbiter and training slot of one bank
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

    // training pending or in progress
    output wire        slot_busy,
    output wire        slot_fetch,
    output wire        slot_compare,
    output reg  [15:0] slot_pc,
    output reg  [5:0]  slot_offset,
    output reg  [5:0]  slot_hash,
    output reg  [63:0] slot_footprint
);

    localparam [2:0] SLOT_FREE    = 3'd0;
    localparam [2:0] SLOT_READ    = 3'd1;
    localparam [2:0] SLOT_FETCH   = 3'd2;
    localparam [2:0] SLOT_COMPARE = 3'd3;
    localparam [2:0] SLOT_WRITE   = 3'd4;

    reg [2:0] slot_state;
    reg [7:0] slot_row;
    reg [5:0] slot_wait;
    reg       held_valid;
    reg [7:0] held_row;

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------
    // held_row names the set that the read registers will hold two cycles
    // after a bank cycle without a read. A lookup of that set is served from
    // them, which leaves the port free for a training. A training write to
    // that set clears held_valid, so a later lookup reads again. A training
    // always reads, and a lookup of its set shares that read.
    wire lookup_held      = held_valid & (held_row == lookup_row);
    wire same_row         = lookup_row == slot_row;
    wire read_wanted      = slot_state == SLOT_READ;
    wire write_wanted     = slot_state == SLOT_WRITE;
    wire lookup_read_need = lookup_valid & ~lookup_held;

    // A training conflicts with the lookup when they need the port for
    // different operations or rows, or the training's read would replace
    // the rows that the lookup is served from.
    wire conflict = (write_wanted & lookup_read_need)
                  | (read_wanted & lookup_valid & ~same_row);

    // After 32 cycles a training takes the port from the lookup, while the
    // lookup queue can absorb the delay.
    wire urgent      = slot_wait[5] & lookup_queue_room;
    wire train_grant = (read_wanted | write_wanted) & (~conflict | urgent);
    wire train_read  = read_wanted & train_grant;

    assign lookup_stall = conflict & urgent;
    assign mem_write    = write_wanted & train_grant;
    assign mem_read     = train_read | (lookup_read_need & ~lookup_stall);
    assign mem_clear    = sweep_write;
    assign mem_row      = sweep_write              ? sweep_row :
                          (mem_write | train_read) ? slot_row :
                                                     lookup_row;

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

    wire slot_free = (slot_state == SLOT_FREE) | mem_write;
    wire slot_load = pending_valid & slot_free;

    // The pending register refills in the cycle after it empties, which is
    // early enough for the slot and keeps the queue pop off the arbitration.
    assign train_take = train_valid & ~pending_valid;

    always @(posedge clk) begin
        if (reset)
            pending_valid <= 1'b0;
        else if (train_take)
            pending_valid <= 1'b1;
        else if (slot_load)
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
    // Training slot
    // ------------------------------------------------------------------------
    assign slot_busy    = (slot_state != SLOT_FREE) | pending_valid;
    assign slot_fetch   = slot_state == SLOT_FETCH;
    assign slot_compare = slot_state == SLOT_COMPARE;

    always @(posedge clk) begin
        if (reset) begin
            slot_state <= SLOT_FREE;
        end else begin
            case (slot_state)
                SLOT_READ:    if (train_grant) slot_state <= SLOT_FETCH;
                SLOT_FETCH:   slot_state <= SLOT_COMPARE;
                SLOT_COMPARE: slot_state <= SLOT_WRITE;
                SLOT_WRITE:   if (train_grant) slot_state <= slot_load ? SLOT_READ : SLOT_FREE;
                default:      if (slot_load) slot_state <= SLOT_READ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset)
            slot_wait <= 6'd0;
        else if (slot_load)
            slot_wait <= 6'd0;
        else if ((slot_state != SLOT_FREE) & ~slot_wait[5])
            slot_wait <= slot_wait + 6'd1;
    end

    // Slot data, qualified by slot_state
    always @(posedge clk) begin
        if (slot_load) begin
            slot_row       <= pending_row;
            slot_pc        <= pending_pc;
            slot_offset    <= pending_offset;
            slot_hash      <= pending_hash;
            slot_footprint <= pending_footprint;
        end
    end

    // ------------------------------------------------------------------------
    // Set held in the read registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset)
            held_valid <= 1'b0;
        else if (mem_read)
            held_valid <= 1'b1;
        else if (mem_write & (slot_row == held_row))
            held_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (mem_read)
            held_row <= mem_row;
    end

endmodule
