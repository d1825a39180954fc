// ============================================================================
// pfe_train_queue.v
// Eight-entry queue of generations waiting to train
// ============================================================================

module pfe_train_queue (
    input  wire        clk,
    input  wire        reset,

    // pushes, push 0 queued first
    input  wire [1:0]  push_valid,
    input  wire [15:0] push_pc0,
    input  wire [5:0]  push_offset0,
    input  wire [5:0]  push_hash0,
    input  wire [63:0] push_footprint0,
    input  wire [15:0] push_pc1,
    input  wire [5:0]  push_offset1,
    input  wire [5:0]  push_hash1,
    input  wire [63:0] push_footprint1,

    // head
    input  wire        pop,
    output wire        head_valid,
    output wire [15:0] head_pc,
    output wire [5:0]  head_offset,
    output wire [5:0]  head_hash,
    output wire [63:0] head_footprint,

    output wire [1:0]  event_drop
);

    localparam WIDTH = 92;

    reg [WIDTH-1:0] entry [0:7];
    reg [2:0]       read_pointer;
    reg [2:0]       write_pointer;
    reg [3:0]       count;

    // ------------------------------------------------------------------------
    // Push acceptance
    // ------------------------------------------------------------------------
    // Room counts the places free at the start of the cycle, so the drop
    // decision does not wait for the bank arbiters' pop.
    wire       popped  = pop & head_valid;
    wire [3:0] room    = 4'd8 - count;
    wire       accept0 = push_valid[0] & (room != 4'd0);
    wire       accept1 = push_valid[1] & (room > {3'd0, accept0});
    wire [2:0] second  = write_pointer + {2'd0, accept0};

    wire [1:0] offered  = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
    wire [1:0] accepted = {1'b0, accept0} + {1'b0, accept1};

    assign event_drop = reset ? 2'd0 : offered - accepted;

    // Entries, qualified by count
    always @(posedge clk) begin
        if (~reset & accept0)
            entry[write_pointer] <= {push_pc0, push_offset0, push_hash0, push_footprint0};
        if (~reset & accept1)
            entry[second] <= {push_pc1, push_offset1, push_hash1, push_footprint1};
    end

    always @(posedge clk) begin
        if (reset) begin
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            count         <= 4'd0;
        end else begin
            read_pointer  <= read_pointer + {2'd0, popped};
            write_pointer <= write_pointer + {2'd0, accept0} + {2'd0, accept1};
            count         <= count + {2'd0, accepted} - {3'd0, popped};
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------
    assign head_valid = count != 4'd0;

    assign {head_pc, head_offset, head_hash, head_footprint} = entry[read_pointer];

endmodule
