// ============================================================================
// pfe_pt_footprint_ways.v
// Footprint macro, read register and per-line counts for two ways
// ============================================================================

module pfe_pt_footprint_ways (
    input  wire         clk,

    // macro port
    input  wire         mem_enable,
    input  wire         mem_write,
    input  wire [7:0]   mem_row,
    input  wire [127:0] write_data,
    input  wire         read_load,

    // way selects from the tag compare
    input  wire [1:0]   partial_hit,
    input  wire [1:0]   full_select,
    input  wire [1:0]   partner_select,

    // per-line count of voting ways, 0 to 2
    output wire [63:0]  count_low,
    output wire [63:0]  count_high,

    output wire [63:0]  full_footprint,
    output wire [63:0]  partner_footprint
);

    wire [127:0] read_data;
    reg  [127:0] read_row;

    pfe_mem_pt_footprint u_footprint (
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

    // Way masking and line counts
    wire [63:0] way0 = read_row[63:0];
    wire [63:0] way1 = read_row[127:64];

    wire [63:0] vote0 = way0 & {64{partial_hit[0]}};
    wire [63:0] vote1 = way1 & {64{partial_hit[1]}};

    assign count_low  = vote0 ^ vote1;
    assign count_high = vote0 & vote1;

    // Selected ways
    assign full_footprint    = (way0 & {64{full_select[0]}}) | (way1 & {64{full_select[1]}});
    assign partner_footprint = (way0 & {64{partner_select[0]}}) | (way1 & {64{partner_select[1]}});

endmodule
