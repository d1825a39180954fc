// ============================================================================
// pfe_pattern_table.v
// Pattern table: arbiter, lookup and training pipelines, sweep
// ============================================================================

module pfe_pattern_table (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    // lookup queue head
    input  wire        lookup_head_valid,
    input  wire [15:0] lookup_head_pc,
    input  wire [5:0]  lookup_head_offset,
    input  wire [35:0] lookup_head_region,
    input  wire        lookup_queue_room,
    output wire        lookup_pop,

    // training pushes, push 0 queued first
    input  wire [1:0]  train_push_valid,
    input  wire [15:0] train_push_pc0,
    input  wire [5:0]  train_push_offset0,
    input  wire [5:0]  train_push_hash0,
    input  wire [63:0] train_push_footprint0,
    input  wire [15:0] train_push_pc1,
    input  wire [5:0]  train_push_offset1,
    input  wire [5:0]  train_push_hash1,
    input  wire [63:0] train_push_footprint1,

    input  wire [4:0]  threshold,

    // prediction to the burst queue
    output wire        predict_valid,
    output wire [35:0] predict_region,
    output wire [63:0] predict_footprint,

    // events
    output wire        event_lookup,
    output wire        event_prediction,
    output wire [1:0]  event_training,
    output wire [1:0]  event_train_drop,
    output wire        sweep_busy
);

    // ------------------------------------------------------------------------
    // Centre clock gate
    // ------------------------------------------------------------------------
    wire       centre_clk;
    wire       centre_clock_enable;
    wire       train_head_valid;
    wire [1:0] slot_busy;
    reg        sweep_active;
    reg        lookup3_valid;
    reg        lookup4_valid;
    reg        lookup5_valid;

    assign centre_clock_enable = reset | sweep_active
                               | lookup_head_valid | (|train_push_valid)
                               | train_head_valid | (|slot_busy)
                               | lookup3_valid | lookup4_valid | lookup5_valid
                               | predict_valid | event_lookup;

    pfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (centre_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (centre_clk)
    );

    // ------------------------------------------------------------------------
    // Power-up sweep
    // ------------------------------------------------------------------------
    // While reset is asserted the row counter is held at zero and the sweep
    // flag is set, so both are known from the first edge of reset whatever the
    // power-up state. After the release the sweep writes one row of every tag
    // macro a cycle, rows 0 to 255, and then ends. Lookups and trainings wait
    // in their queues until it has ended.
    reg  [7:0] sweep_row;
    wire       sweep_write = sweep_active & ~reset;

    always @(posedge centre_clk) begin
        if (reset) begin
            sweep_active <= 1'b1;
            sweep_row    <= 8'd0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 8'd1;
            if (&sweep_row)
                sweep_active <= 1'b0;
        end
    end

    assign sweep_busy = sweep_active;

    wire table_ready = ~reset & ~sweep_active;

    // ------------------------------------------------------------------------
    // Training queue
    // ------------------------------------------------------------------------
    wire [15:0] train_head_pc;
    wire [5:0]  train_head_offset;
    wire [5:0]  train_head_hash;
    wire [63:0] train_head_footprint;
    wire [1:0]  train_take;

    pfe_train_queue u_train_queue (
        .clk             (centre_clk),
        .reset           (reset),
        .push_valid      (train_push_valid),
        .push_pc0        (train_push_pc0),
        .push_offset0    (train_push_offset0),
        .push_hash0      (train_push_hash0),
        .push_footprint0 (train_push_footprint0),
        .push_pc1        (train_push_pc1),
        .push_offset1    (train_push_offset1),
        .push_hash1      (train_push_hash1),
        .push_footprint1 (train_push_footprint1),
        .pop             (|train_take),
        .head_valid      (train_head_valid),
        .head_pc         (train_head_pc),
        .head_offset     (train_head_offset),
        .head_hash       (train_head_hash),
        .head_footprint  (train_head_footprint),
        .event_drop      (event_train_drop)
    );

    // ------------------------------------------------------------------------
    // Set index
    // ------------------------------------------------------------------------
    wire [8:0] lookup_index = lookup_head_pc[8:0] ^ {2'b00, lookup_head_pc[15:9]} ^ {lookup_head_offset, 3'b000};
    wire [8:0] train_index  = train_head_pc[8:0] ^ {2'b00, train_head_pc[15:9]} ^ {train_head_offset, 3'b000};

    wire lookup_bank = lookup_index[0];
    wire train_bank  = train_index[0];

    // ------------------------------------------------------------------------
    // Bank arbiters
    // ------------------------------------------------------------------------
    wire [1:0]   lookup_stall;
    wire [1:0]   mem_read;
    wire [1:0]   mem_write;
    wire [1:0]   mem_clear;
    wire [15:0]  mem_row;
    wire [1:0]   train_fetch;
    wire [31:0]  fetch_pc;
    wire [11:0]  fetch_offset;
    wire [11:0]  fetch_hash;
    wire [3:0]   train_compare;
    wire [31:0]  compare_pc;
    wire [11:0]  compare_offset;
    wire [11:0]  compare_hash;
    wire [1:0]   write_slot;
    wire [127:0] write_footprint;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : arbiter
            pfe_pt_bank_arbiter u_arbiter (
                .clk               (centre_clk),
                .reset             (reset),
                .lookup_valid      (lookup_head_valid & table_ready & (lookup_bank == b)),
                .lookup_row        (lookup_index[8:1]),
                .lookup_queue_room (lookup_queue_room),
                .lookup_stall      (lookup_stall[b]),
                .train_valid       (train_head_valid & table_ready & (train_bank == b)),
                .train_row         (train_index[8:1]),
                .train_pc          (train_head_pc),
                .train_offset      (train_head_offset),
                .train_hash        (train_head_hash),
                .train_footprint   (train_head_footprint),
                .train_take        (train_take[b]),
                .sweep_write       (sweep_write),
                .sweep_row         (sweep_row),
                .mem_read          (mem_read[b]),
                .mem_write         (mem_write[b]),
                .mem_clear         (mem_clear[b]),
                .mem_row           (mem_row[8*b +: 8]),
                .slot_busy         (slot_busy[b]),
                .train_fetch       (train_fetch[b]),
                .fetch_pc          (fetch_pc[16*b +: 16]),
                .fetch_offset      (fetch_offset[6*b +: 6]),
                .fetch_hash        (fetch_hash[6*b +: 6]),
                .train_compare     (train_compare[2*b +: 2]),
                .compare_pc        (compare_pc[16*b +: 16]),
                .compare_offset    (compare_offset[6*b +: 6]),
                .compare_hash      (compare_hash[6*b +: 6]),
                .write_slot        (write_slot[b]),
                .write_footprint   (write_footprint[64*b +: 64])
            );
        end
    endgenerate

    assign lookup_pop     = lookup_head_valid & table_ready & ~(|lookup_stall);
    assign event_training = {1'b0, mem_write[0]} + {1'b0, mem_write[1]};

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------
    reg        lookup3_bank;
    reg [15:0] lookup3_pc;
    reg [5:0]  lookup3_offset;
    reg [35:0] lookup3_region;
    reg [5:0]  lookup4_offset;
    reg [35:0] lookup4_region;
    reg [5:0]  lookup5_offset;
    reg [35:0] lookup5_region;

    wire [5:0] lookup3_hash = lookup3_region[5:0]   ^ lookup3_region[11:6]
                            ^ lookup3_region[17:12] ^ lookup3_region[23:18]
                            ^ lookup3_region[29:24] ^ lookup3_region[35:30];

    always @(posedge centre_clk) begin
        if (reset) begin
            lookup3_valid <= 1'b0;
            lookup4_valid <= 1'b0;
            lookup5_valid <= 1'b0;
        end else begin
            lookup3_valid <= lookup_pop;
            lookup4_valid <= lookup3_valid;
            lookup5_valid <= lookup4_valid;
        end
    end

    // Stage data, qualified by the stage valids
    always @(posedge centre_clk) begin
        if (lookup_pop) begin
            lookup3_bank   <= lookup_bank;
            lookup3_pc     <= lookup_head_pc;
            lookup3_offset <= lookup_head_offset;
            lookup3_region <= lookup_head_region;
        end
        if (lookup3_valid) begin
            lookup4_offset <= lookup3_offset;
            lookup4_region <= lookup3_region;
        end
        if (lookup4_valid) begin
            lookup5_offset <= lookup4_offset;
            lookup5_region <= lookup4_region;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    wire [383:0] count_channel0;
    wire [383:0] count_channel1;
    wire [511:0] count_channel2;
    wire [1:0]   full_hit;
    wire [127:0] full_footprint;

    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            wire lookup_here = lookup_head_valid & (lookup_bank == b);

            pfe_pt_bank u_bank (
                .clk             (clk),
                .reset           (reset),
                .test_enable     (test_enable),
                .clock_request   (sweep_active | lookup_here | slot_busy[b]),
                .mem_read        (mem_read[b]),
                .mem_write       (mem_write[b]),
                .mem_clear       (mem_clear[b]),
                .mem_row         (mem_row[8*b +: 8]),
                .lookup_load     (lookup3_valid & (lookup3_bank == b)),
                .lookup_pc       (lookup3_pc),
                .lookup_offset   (lookup3_offset),
                .lookup_hash     (lookup3_hash),
                .train_fetch     (train_fetch[b]),
                .fetch_pc        (fetch_pc[16*b +: 16]),
                .fetch_offset    (fetch_offset[6*b +: 6]),
                .fetch_hash      (fetch_hash[6*b +: 6]),
                .train_compare   (train_compare[2*b +: 2]),
                .compare_pc      (compare_pc[16*b +: 16]),
                .compare_offset  (compare_offset[6*b +: 6]),
                .compare_hash    (compare_hash[6*b +: 6]),
                .write_slot      (write_slot[b]),
                .write_footprint (write_footprint[64*b +: 64]),
                .count_channel0  (count_channel0[192*b +: 192]),
                .count_channel1  (count_channel1[192*b +: 192]),
                .count_channel2  (count_channel2[256*b +: 256]),
                .full_hit        (full_hit[b]),
                .full_footprint  (full_footprint[64*b +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Vote
    // ------------------------------------------------------------------------
    pfe_pt_vote u_vote (
        .clk                  (centre_clk),
        .reset                (reset),
        .lookup_valid         (lookup5_valid),
        .lookup_offset        (lookup5_offset),
        .lookup_region        (lookup5_region),
        .threshold            (threshold),
        .bank0_count_channel0 (count_channel0[191:0]),
        .bank0_count_channel1 (count_channel1[191:0]),
        .bank0_count_channel2 (count_channel2[255:0]),
        .bank0_full_hit       (full_hit[0]),
        .bank0_full_footprint (full_footprint[63:0]),
        .bank1_count_channel0 (count_channel0[383:192]),
        .bank1_count_channel1 (count_channel1[383:192]),
        .bank1_count_channel2 (count_channel2[511:256]),
        .bank1_full_hit       (full_hit[1]),
        .bank1_full_footprint (full_footprint[127:64]),
        .predict_valid        (predict_valid),
        .predict_region       (predict_region),
        .predict_footprint    (predict_footprint),
        .event_lookup         (event_lookup)
    );

    assign event_prediction = predict_valid;

endmodule
