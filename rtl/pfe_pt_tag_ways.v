// ============================================================================
// pfe_pt_tag_ways.v
// Tag macro, read register and compare for two ways
// ============================================================================

module pfe_pt_tag_ways (
    input  wire        clk,
    input  wire        reset,

    // macro port
    input  wire        mem_enable,
    input  wire        mem_write,
    input  wire [7:0]  mem_row,
    input  wire        read_load,

    // lookup key
    input  wire [15:0] lookup_pc,
    input  wire [5:0]  lookup_offset,
    input  wire [5:0]  lookup_hash,

    // training keys in the fetch and compare cycles, hold control
    input  wire [15:0] fetch_pc,
    input  wire [5:0]  fetch_offset,
    input  wire [5:0]  fetch_hash,
    input  wire [15:0] compare_pc,
    input  wire [5:0]  compare_offset,
    input  wire [5:0]  compare_hash,
    input  wire [1:0]  hold_load,
    input  wire [1:0]  hold_written,
    input  wire        hold_select,

    // compare results; train_hit is a cycle ahead of the others
    output wire [1:0]  lookup_full_hit,
    output wire [1:0]  lookup_partial_hit,
    output wire [1:0]  train_hit,
    output wire [1:0]  way_valid,
    output wire [5:0]  way_age
);

    // A way is {valid, pc[15:0], offset[5:0], hash[5:0], age[2:0]}, way 0 in bits 31:0.

    wire [63:0] read_data;
    wire [63:0] updated_row;
    reg  [63:0] read_row;
    reg  [63:0] hold_row0;
    reg  [63:0] hold_row1;

    // The hold registers are the only write data. Reset clears them, so the
    // power-up sweep writes zeros without a separate clear path.
    wire [63:0] write_data = hold_select ? hold_row1 : hold_row0;

    pfe_mem_pt_tag u_tag (
        .clk        (clk),
        .enable     (mem_enable),
        .write      (mem_write),
        .address    (mem_row),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // Read register, qualified by the lookup and training pipeline valids
    always @(posedge clk) begin
        if (read_load)
            read_row <= read_data;
    end

    // ------------------------------------------------------------------------
    // Training compare
    // ------------------------------------------------------------------------
    // A training always reads its set, so its key is compared with the macro
    // output a cycle ahead of the way choice, to split that path.
    genvar w;
    generate
        for (w = 0; w < 2; w = w + 1) begin : fetch
            wire        valid = read_data[32*w + 31];
            wire [27:0] tag   = read_data[32*w + 3 +: 28];

            assign train_hit[w] = valid & (tag == {fetch_pc, fetch_offset, fetch_hash});
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lookup compare and age update
    // ------------------------------------------------------------------------
    generate
        for (w = 0; w < 2; w = w + 1) begin : way
            wire [31:0] entry  = read_row[32*w +: 32];
            wire        valid  = entry[31];
            wire [15:0] pc     = entry[30:15];
            wire [5:0]  offset = entry[14:9];
            wire [5:0]  hash   = entry[8:3];
            wire [2:0]  age    = entry[2:0];

            wire lookup_key_match = (pc == lookup_pc) && (offset == lookup_offset);
            wire [2:0] aged       = (age == 3'd7) ? age : age + 3'd1;

            assign lookup_partial_hit[w] = valid & lookup_key_match;
            assign lookup_full_hit[w]    = valid & lookup_key_match & (hash == lookup_hash);
            assign way_valid[w]          = valid;
            assign way_age[3*w +: 3]     = age;

            assign updated_row[32*w +: 32] = hold_written[w] ? {1'b1, compare_pc, compare_offset, compare_hash, 3'd0} :
                                             valid           ? {entry[31:3], aged} :
                                                               entry;
        end
    endgenerate

    // Training hold registers, one set for each training slot
    always @(posedge clk) begin
        if (reset)
            hold_row0 <= 64'd0;
        else if (hold_load[0])
            hold_row0 <= updated_row;
    end

    always @(posedge clk) begin
        if (reset)
            hold_row1 <= 64'd0;
        else if (hold_load[1])
            hold_row1 <= updated_row;
    end

endmodule
