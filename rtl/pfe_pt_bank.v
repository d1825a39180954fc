// ============================================================================
// pfe_pt_bank.v
// One pattern-table bank with its channel logic
// ============================================================================

module pfe_pt_bank (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         clock_request,

    // port operation of this cycle
    input  wire         mem_read,
    input  wire         mem_write,
    input  wire         mem_clear,
    input  wire [7:0]   mem_row,

    // lookup key, one cycle after the lookup's bank cycle
    input  wire         lookup_load,
    input  wire [15:0]  lookup_pc,
    input  wire [5:0]   lookup_offset,
    input  wire [5:0]   lookup_hash,

    // training keys, hold set loads and write data
    input  wire         train_fetch,
    input  wire [15:0]  fetch_pc,
    input  wire [5:0]   fetch_offset,
    input  wire [5:0]   fetch_hash,
    input  wire [1:0]   train_compare,
    input  wire [15:0]  compare_pc,
    input  wire [5:0]   compare_offset,
    input  wire [5:0]   compare_hash,
    input  wire         write_slot,
    input  wire [63:0]  write_footprint,

    // lookup results, registered in the channels, zero but in the cycle
    // after this bank's lookup compare
    output reg  [191:0] count_channel0,
    output reg  [191:0] count_channel1,
    output reg  [255:0] count_channel2,
    output reg          full_hit,
    output reg  [63:0]  full_footprint
);

    // ------------------------------------------------------------------------
    // Bank clock gate
    // ------------------------------------------------------------------------
    wire bank_clk;
    wire bank_clock_enable;
    reg  read_done;
    reg  results_held;
    reg  lookup_compare;

    assign bank_clock_enable = reset | clock_request | read_done | results_held
                             | lookup_load | lookup_compare | train_fetch | (|train_compare);

    pfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bank_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Lookup key beside the tag channels
    // ------------------------------------------------------------------------
    reg [15:0] key_pc;
    reg [5:0]  key_offset;
    reg [5:0]  key_hash;

    always @(posedge bank_clk) begin
        if (reset)
            lookup_compare <= 1'b0;
        else
            lookup_compare <= lookup_load;
    end

    // Key, qualified by lookup_compare
    always @(posedge bank_clk) begin
        if (lookup_load) begin
            key_pc     <= lookup_pc;
            key_offset <= lookup_offset;
            key_hash   <= lookup_hash;
        end
    end

    // Macro data reaches the read registers one cycle after the read
    always @(posedge bank_clk) begin
        if (reset)
            read_done <= 1'b0;
        else
            read_done <= mem_read;
    end

    // ------------------------------------------------------------------------
    // Tag channels
    // ------------------------------------------------------------------------
    wire [15:0] lookup_full_hit;
    wire [15:0] lookup_partial_hit;
    wire [15:0] fetch_hit;
    reg  [15:0] train_hit;
    wire [15:0] way_valid;
    wire [47:0] way_age;
    wire [15:0] written;

    wire tag_enable = mem_read | mem_write | mem_clear;
    wire tag_write  = mem_write | mem_clear;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : tag
            pfe_pt_tag_ways u_ways (
                .clk                (bank_clk),
                .reset              (reset),
                .mem_enable         (tag_enable),
                .mem_write          (tag_write),
                .mem_row            (mem_row),
                .read_load          (read_done),
                .lookup_pc          (key_pc),
                .lookup_offset      (key_offset),
                .lookup_hash        (key_hash),
                .fetch_pc           (fetch_pc),
                .fetch_offset       (fetch_offset),
                .fetch_hash         (fetch_hash),
                .compare_pc         (compare_pc),
                .compare_offset     (compare_offset),
                .compare_hash       (compare_hash),
                .hold_load          (train_compare),
                .hold_written       (written[2*k +: 2]),
                .hold_select        (write_slot),
                .lookup_full_hit    (lookup_full_hit[2*k +: 2]),
                .lookup_partial_hit (lookup_partial_hit[2*k +: 2]),
                .train_hit          (fetch_hit[2*k +: 2]),
                .way_valid          (way_valid[2*k +: 2]),
                .way_age            (way_age[6*k +: 6])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Training way: full-tag hit, else lowest invalid, else lowest oldest
    // ------------------------------------------------------------------------
    // Hits, qualified by train_compare
    always @(posedge bank_clk) begin
        if (train_fetch)
            train_hit <= fetch_hit;
    end

    wire [15:0] way_invalid   = ~way_valid;
    wire [15:0] hit_first     = train_hit & (~train_hit + 16'd1);
    wire [15:0] invalid_first = way_invalid & (~way_invalid + 16'd1);

    reg  [7:0]  age_present;
    reg  [2:0]  oldest_age;
    reg  [15:0] oldest;
    integer     w;
    integer     a;

    always @(*) begin
        age_present = 8'd0;
        for (w = 0; w < 16; w = w + 1)
            age_present[way_age[3*w +: 3]] = 1'b1;
    end

    always @(*) begin
        oldest_age = 3'd0;
        for (a = 0; a < 8; a = a + 1)
            if (age_present[a])
                oldest_age = a[2:0];
    end

    always @(*) begin
        for (w = 0; w < 16; w = w + 1)
            oldest[w] = (way_age[3*w +: 3] == oldest_age);
    end

    wire [15:0] oldest_first = oldest & (~oldest + 16'd1);

    assign written = (|train_hit)   ? hit_first :
                     (|way_invalid) ? invalid_first :
                                      oldest_first;

    reg [3:0] written_way;

    always @(*) begin
        written_way = 4'd0;
        for (w = 0; w < 16; w = w + 1)
            if (written[w])
                written_way = w[3:0];
    end

    // ------------------------------------------------------------------------
    // Footprint channels
    // ------------------------------------------------------------------------
    wire [15:0]  full_first = lookup_full_hit & (~lookup_full_hit + 16'd1);
    wire [511:0] count_low;
    wire [511:0] count_high;
    wire [511:0] way_full_footprint;
    wire [511:0] way_partner_footprint;
    wire [127:0] footprint_write_data;
    reg  [63:0]  hold_partner0;
    reg  [63:0]  hold_partner1;
    reg  [3:0]   hold_way0;
    reg  [3:0]   hold_way1;

    // The macros have no write mask, so the trained way is written together
    // with the partner way held from the training's read.
    wire [63:0] write_partner = write_slot ? hold_partner1 : hold_partner0;
    wire [3:0]  write_way     = write_slot ? hold_way1 : hold_way0;

    assign footprint_write_data = write_way[0] ? {write_footprint, write_partner} : {write_partner, write_footprint};

    generate
        for (k = 0; k < 8; k = k + 1) begin : footprint
            wire macro_written = mem_write & (write_way[3:1] == k);

            pfe_pt_footprint_ways u_ways (
                .clk               (bank_clk),
                .mem_enable        (mem_read | macro_written),
                .mem_write         (macro_written),
                .mem_row           (mem_row),
                .write_data        (footprint_write_data),
                .read_load         (read_done),
                .partial_hit       (lookup_partial_hit[2*k +: 2]),
                .full_select       (full_first[2*k +: 2]),
                .partner_select    ({written[2*k], written[2*k+1]}),
                .count_low         (count_low[64*k +: 64]),
                .count_high        (count_high[64*k +: 64]),
                .full_footprint    (way_full_footprint[64*k +: 64]),
                .partner_footprint (way_partner_footprint[64*k +: 64])
            );
        end
    endgenerate

    // Partner way hold
    reg [63:0] partner;

    always @(*) begin
        partner = 64'd0;
        for (w = 0; w < 8; w = w + 1)
            partner = partner | way_partner_footprint[64*w +: 64];
    end

    // Hold sets, one for each training slot and qualified by its state
    always @(posedge bank_clk) begin
        if (train_compare[0]) begin
            hold_partner0 <= partner;
            hold_way0     <= written_way;
        end
        if (train_compare[1]) begin
            hold_partner1 <= partner;
            hold_way1     <= written_way;
        end
    end

    // ------------------------------------------------------------------------
    // Partial counts, one sum per channel
    // ------------------------------------------------------------------------
    // Channel 0 holds footprint macros 0 and 1, channel 1 macros 2 and 3,
    // channel 2 macros 4 to 7.
    wire [191:0] channel0_sum;
    wire [191:0] channel1_sum;
    wire [255:0] channel2_sum;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : line
            wire [2:0] macro0 = {1'b0, count_high[64*0 + i], count_low[64*0 + i]};
            wire [2:0] macro1 = {1'b0, count_high[64*1 + i], count_low[64*1 + i]};
            wire [2:0] macro2 = {1'b0, count_high[64*2 + i], count_low[64*2 + i]};
            wire [2:0] macro3 = {1'b0, count_high[64*3 + i], count_low[64*3 + i]};
            wire [2:0] macro4 = {1'b0, count_high[64*4 + i], count_low[64*4 + i]};
            wire [2:0] macro5 = {1'b0, count_high[64*5 + i], count_low[64*5 + i]};
            wire [2:0] macro6 = {1'b0, count_high[64*6 + i], count_low[64*6 + i]};
            wire [2:0] macro7 = {1'b0, count_high[64*7 + i], count_low[64*7 + i]};
            wire [2:0] upper0 = macro4 + macro5;
            wire [2:0] upper1 = macro6 + macro7;

            assign channel0_sum[3*i +: 3] = macro0 + macro1;
            assign channel1_sum[3*i +: 3] = macro2 + macro3;
            assign channel2_sum[4*i +: 4] = {1'b0, upper0} + {1'b0, upper1};
        end
    endgenerate

    reg [63:0] selected_footprint;

    always @(*) begin
        selected_footprint = 64'd0;
        for (w = 0; w < 8; w = w + 1)
            selected_footprint = selected_footprint | way_full_footprint[64*w +: 64];
    end

    // Lookup result registers. They are cleared in the cycle after their
    // use, so the vote takes the OR of both banks without a bank select.
    always @(posedge bank_clk) begin
        if (reset)
            results_held <= 1'b0;
        else
            results_held <= lookup_compare;
    end

    always @(posedge bank_clk) begin
        if (lookup_compare) begin
            count_channel0 <= channel0_sum;
            count_channel1 <= channel1_sum;
            count_channel2 <= channel2_sum;
            full_hit       <= |lookup_full_hit;
            full_footprint <= selected_footprint;
        end else if (reset | results_held) begin
            count_channel0 <= 192'd0;
            count_channel1 <= 192'd0;
            count_channel2 <= 256'd0;
            full_hit       <= 1'b0;
            full_footprint <= 64'd0;
        end
    end

endmodule
