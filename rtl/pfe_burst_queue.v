// ============================================================================
// pfe_burst_queue.v
// Burst queue and two-line issue engine
// ============================================================================

module pfe_burst_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  input  wire        predict_valid,
  input  wire [35:0] predict_region,
  input  wire [63:0] predict_footprint,
  input  wire [6:0]  burst_cap,

  output reg         pf_valid,
  input  wire        pf_ready,
  output reg  [41:0] pf_line0,
  output reg  [41:0] pf_line1,
  output reg         pf_line1_valid,

  output wire        event_burst_drop,
  output wire [1:0]  event_lines
);

  localparam DEPTH = 16;

  // ==========================================================================
  // State
  // ==========================================================================

  reg  [4:0]  occupancy;
  reg  [3:0]  head;
  reg  [3:0]  tail;
  reg  [35:0] region_store    [0:DEPTH-1];
  reg  [63:0] footprint_store [0:DEPTH-1];

  reg         issue_valid;
  reg         issue_first;
  reg         issue_capped;
  reg  [6:0]  issue_budget;
  reg  [63:0] issue_mask;
  reg         pf_last;

  reg         skid_valid;
  reg  [35:0] skid_region;
  reg  [5:0]  skid_offset0;
  reg  [5:0]  skid_offset1;
  reg         skid_line1_valid;
  reg         skid_last;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  wire gated_clk;
  wire gate_enable = reset | predict_valid | issue_valid | pf_valid;

  pfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Admission
  // ==========================================================================

  // A footprint counts against the queue until its last line is transferred,
  // so a footprint whose last pair waits in the output register still counts.
  wire queue_full = (occupancy == DEPTH);
  wire accept     = predict_valid & ~queue_full;
  wire transfer   = pf_valid & pf_ready;
  wire retire     = transfer & pf_last;

  assign event_burst_drop = predict_valid & queue_full;

  // Issue takes at least one line from every footprint
  always @(posedge clk) begin
    if (!reset && predict_valid) begin
      assert (predict_footprint != 64'd0);
    end
  end
  assign event_lines      = transfer ? (pf_line1_valid ? 2'd2 : 2'd1) : 2'd0;

  // ==========================================================================
  // Lowest two set bits of the issue mask
  // ==========================================================================

  // Kogge-Stone prefix over the mask with saturating counts: at_least_one,
  // at_least_two and at_least_three of the bits at or below each position.
  wire [63:0] prefix_one   [0:6];
  wire [63:0] prefix_two   [0:6];
  wire [63:0] prefix_three [0:6];

  assign prefix_one[0]   = issue_mask;
  assign prefix_two[0]   = 64'd0;
  assign prefix_three[0] = 64'd0;

  genvar level;
  genvar bit_index;
  generate
    for (level = 1; level <= 6; level = level + 1) begin : g_prefix
      localparam SPAN = 1 << (level - 1);
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_bit
        if (bit_index < SPAN) begin : g_copy
          assign prefix_one[level][bit_index]   = prefix_one[level-1][bit_index];
          assign prefix_two[level][bit_index]   = prefix_two[level-1][bit_index];
          assign prefix_three[level][bit_index] = prefix_three[level-1][bit_index];
        end else begin : g_join
          assign prefix_one[level][bit_index]   = prefix_one[level-1][bit_index]
                                                | prefix_one[level-1][bit_index-SPAN];
          assign prefix_two[level][bit_index]   = prefix_two[level-1][bit_index]
                                                | prefix_two[level-1][bit_index-SPAN]
                                                | (prefix_one[level-1][bit_index] & prefix_one[level-1][bit_index-SPAN]);
          assign prefix_three[level][bit_index] = prefix_three[level-1][bit_index]
                                                | prefix_three[level-1][bit_index-SPAN]
                                                | (prefix_two[level-1][bit_index] & prefix_one[level-1][bit_index-SPAN])
                                                | (prefix_one[level-1][bit_index] & prefix_two[level-1][bit_index-SPAN]);
        end
      end
    end
  endgenerate

  // Counts below each position
  wire [63:0] below_one = {prefix_one[6][62:0], 1'b0};
  wire [63:0] below_two = {prefix_two[6][62:0], 1'b0};

  wire [63:0] first_onehot  = issue_mask & ~below_one;
  wire [63:0] second_onehot = issue_mask & below_one & ~below_two;
  wire [63:0] mask_left     = issue_mask & below_two;

  wire        lines_two   = prefix_two[6][63];
  wire        lines_three = prefix_three[6][63];

  reg  [5:0]  first_offset;
  reg  [5:0]  second_offset;
  integer     position;

  always @(*) begin
    first_offset  = 6'd0;
    second_offset = 6'd0;
    for (position = 0; position < 64; position = position + 1) begin
      first_offset  = first_offset  | ({6{first_onehot[position]}}  & position[5:0]);
      second_offset = second_offset | ({6{second_onehot[position]}} & position[5:0]);
    end
  end

  // ==========================================================================
  // Burst cap
  // ==========================================================================

  // The cap is read when the engine selects a footprint's first pair. The
  // engine runs up to two pairs ahead of the port, so with pf_ready low the
  // footprint behind the one in issue can take its first pair, and the old
  // cap, before a cap write that the port sees ahead of that pair.
  wire       capped_now   = issue_first ? (burst_cap != 7'd0) : issue_capped;
  wire [6:0] budget_now   = issue_first ? burst_cap : issue_budget;
  wire       budget_one   = capped_now & (budget_now == 7'd1);
  wire       budget_two   = capped_now & (budget_now == 7'd2);

  wire       send_second  = lines_two & ~budget_one;
  wire       send_last    = ~lines_three | budget_one | budget_two;

  // ==========================================================================
  // Issue engine
  // ==========================================================================

  // The engine runs while the skid register is empty, so pf_ready steers only
  // the output register and never the selection logic behind it.
  wire       select       = issue_valid & ~skid_valid;
  wire       finish       = select & send_last;
  wire       output_free  = ~pf_valid | pf_ready;

  // A finishing footprint hands over to the next stored one, or to the
  // prediction written this cycle when it was the only one stored.
  wire [3:0] head_next    = head + 4'd1;
  wire       stored_more  = (head_next != tail);
  wire       load_stored  = finish & stored_more;
  wire       load_bypass  = accept & (~issue_valid | (finish & ~stored_more));

  wire [35:0] select_region = region_store[head];

  always @(posedge gated_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (load_stored | load_bypass) begin
      issue_valid <= 1'b1;
    end else if (finish) begin
      issue_valid <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      issue_first  <= 1'b0;
      issue_capped <= 1'b0;
      issue_budget <= 7'd0;
    end else if (load_stored | load_bypass) begin
      issue_first  <= 1'b1;
    end else if (select) begin
      issue_first  <= 1'b0;
      issue_capped <= capped_now;
      issue_budget <= budget_now - 7'd2;
    end
  end

  // Issue mask is qualified by issue_valid, so it carries no reset
  always @(posedge gated_clk) begin
    if (load_stored) begin
      issue_mask <= footprint_store[head_next];
    end else if (load_bypass) begin
      issue_mask <= predict_footprint;
    end else if (select) begin
      issue_mask <= mask_left;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      if (accept) begin
        tail <= tail + 4'd1;
      end
      if (finish) begin
        head <= head_next;
      end
    end
  end

  // Stored entries are qualified by head and tail, so they carry no reset
  always @(posedge gated_clk) begin
    if (accept) begin
      region_store[tail]    <= predict_region;
      footprint_store[tail] <= predict_footprint;
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      occupancy <= 5'd0;
    end else if (accept & ~retire) begin
      occupancy <= occupancy + 5'd1;
    end else if (retire & ~accept) begin
      occupancy <= occupancy - 5'd1;
    end
  end

  // ==========================================================================
  // Skid register
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~output_free;
    end else begin
      skid_valid <= select & ~output_free;
    end
  end

  // Skid contents are qualified by skid_valid, so they load whenever it is clear
  always @(posedge gated_clk) begin
    if (~skid_valid) begin
      skid_region      <= select_region;
      skid_offset0     <= first_offset;
      skid_offset1     <= second_offset;
      skid_line1_valid <= send_second;
      skid_last        <= send_last;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      pf_valid       <= 1'b0;
      pf_line1_valid <= 1'b0;
      pf_last        <= 1'b0;
    end else if (output_free) begin
      pf_valid       <= skid_valid | select;
      pf_line1_valid <= skid_valid ? skid_line1_valid : (select & send_second);
      pf_last        <= skid_valid ? skid_last : send_last;
    end
  end

  // Line addresses are qualified by pf_valid, so they carry no reset
  always @(posedge gated_clk) begin
    if (output_free) begin
      pf_line0 <= skid_valid ? {skid_region, skid_offset0} : {select_region, first_offset};
      pf_line1 <= skid_valid ? {skid_region, skid_offset1} : {select_region, second_offset};
    end
  end

endmodule
