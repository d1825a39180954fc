// ============================================================================
// pfe_pt_vote.v
// Vote sum, threshold and longest-match select
// ============================================================================

module pfe_pt_vote (
    input  wire         clk,
    input  wire         reset,

    // lookup in its vote cycle
    input  wire         lookup_valid,
    input  wire [5:0]   lookup_offset,
    input  wire [35:0]  lookup_region,
    input  wire [4:0]   threshold,

    // channel results of both banks, zero in the bank not looked up
    input  wire [191:0] bank0_count_channel0,
    input  wire [191:0] bank0_count_channel1,
    input  wire [255:0] bank0_count_channel2,
    input  wire         bank0_full_hit,
    input  wire [63:0]  bank0_full_footprint,
    input  wire [191:0] bank1_count_channel0,
    input  wire [191:0] bank1_count_channel1,
    input  wire [255:0] bank1_count_channel2,
    input  wire         bank1_full_hit,
    input  wire [63:0]  bank1_full_footprint,

    output reg          predict_valid,
    output reg  [35:0]  predict_region,
    output reg  [63:0]  predict_footprint,
    output reg          event_lookup
);

    // Bank merge
    wire [191:0] count_channel0 = bank0_count_channel0 | bank1_count_channel0;
    wire [191:0] count_channel1 = bank0_count_channel1 | bank1_count_channel1;
    wire [255:0] count_channel2 = bank0_count_channel2 | bank1_count_channel2;
    wire         full_hit       = bank0_full_hit | bank1_full_hit;
    wire [63:0]  full_footprint = bank0_full_footprint | bank1_full_footprint;

    // A threshold of 0 turns the vote off: 17 votes are more than the
    // sixteen ways can give.
    wire [4:0] votes_needed = (threshold == 5'd0) ? 5'd17 : threshold;

    // Vote per line
    wire [63:0] voted;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : line
            wire [4:0] votes = {2'b00, count_channel0[3*i +: 3]}
                             + {2'b00, count_channel1[3*i +: 3]}
                             + {1'b0, count_channel2[4*i +: 4]};

            assign voted[i] = votes >= votes_needed;
        end
    endgenerate

    // Longest match, then the trigger line cleared
    wire [63:0] matched   = full_hit ? full_footprint : voted;
    wire [63:0] predicted = matched & ~(64'd1 << lookup_offset);

    always @(posedge clk) begin
        if (reset) begin
            predict_valid <= 1'b0;
            event_lookup  <= 1'b0;
        end else begin
            predict_valid <= lookup_valid & (|predicted);
            event_lookup  <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            predict_region    <= 36'd0;
            predict_footprint <= 64'd0;
        end else if (lookup_valid) begin
            predict_region    <= lookup_region;
            predict_footprint <= predicted;
        end
    end

endmodule
