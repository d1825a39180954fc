// ============================================================================
// pfe_acc_memory.v
// Accumulation footprint and trigger macros with write queues
// ============================================================================

module pfe_acc_memory #(
  parameter ENTRIES = 192
) (
  input  wire        clk,
  input  wire        reset,

  // Footprint updates, one from each access port
  input  wire [1:0]  update_valid,
  input  wire [1:0]  update0_macro,
  input  wire [5:0]  update0_row,
  input  wire [5:0]  update0_offset,
  input  wire        update0_full,
  input  wire [1:0]  update1_macro,
  input  wire [5:0]  update1_row,
  input  wire [5:0]  update1_offset,
  input  wire        update1_full,

  // Trigger writes of new generations, one from each slot
  input  wire [1:0]  trigger_write_valid,
  input  wire [1:0]  trigger_write0_macro,
  input  wire [5:0]  trigger_write0_row,
  input  wire [27:0] trigger_write0_data,
  input  wire [1:0]  trigger_write1_macro,
  input  wire [5:0]  trigger_write1_row,
  input  wire [27:0] trigger_write1_data,

  // Retire reads, read 0 older
  input  wire [1:0]  read_request,
  input  wire [1:0]  read0_macro,
  input  wire [5:0]  read0_row,
  input  wire [1:0]  read1_macro,
  input  wire [5:0]  read1_row,
  output wire [1:0]  read_grant,

  // Ended generations to training
  output reg  [1:0]  train_push_valid,
  output reg  [15:0] train_push_pc0,
  output reg  [5:0]  train_push_offset0,
  output reg  [5:0]  train_push_hash0,
  output reg  [63:0] train_push_footprint0,
  output reg  [15:0] train_push_pc1,
  output reg  [5:0]  train_push_offset1,
  output reg  [5:0]  train_push_hash1,
  output reg  [63:0] train_push_footprint1,

  output wire [1:0]  update_accepted,
  output wire [1:0]  update_dropped,
  output wire [11:0] queue_occupancy,
  output wire        busy
);

  // Three memories up to 192 entries keep one write port for each of the two
  // accesses and the allocation of a cycle.
  localparam MACROS = (ENTRIES > 192) ? 4 : 3;

  // Per-macro signals, padded to four macros for indexing by a macro number
  wire [3:0]  trigger_busy;
  wire [3:0]  probe_head;
  wire [3:0]  probe_full;
  wire [63:0] probe_data     [0:3];
  wire [63:0] footprint_data [0:3];
  wire [27:0] trigger_data   [0:3];
  wire [2:0]  occupancy      [0:3];
  wire [1:0]  queue_accepted [0:3];
  wire [1:0]  queue_dropped  [0:3];

  // ==========================================================================
  // Retire read grant
  // ==========================================================================
  // A trigger write owns its macro's port this cycle, and a row leaving the
  // write queue this cycle is read next cycle instead. The second read goes
  // only behind the first, so generations leave in the order they ended.
  wire block0 = trigger_busy[read0_macro] | probe_head[read0_macro];
  wire block1 = trigger_busy[read1_macro] | probe_head[read1_macro];

  assign read_grant[0] = read_request[0] & ~block0;
  assign read_grant[1] = read_request[1] & ~block1
                       & (read_grant[0] | ~read_request[0])
                       & ~(read_request[0] & (read0_macro == read1_macro));

  // ==========================================================================
  // Macros and queues
  // ==========================================================================
  genvar m;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      if (m < MACROS) begin : g_present
        wire here0 = update_valid[0] & (update0_macro == m);
        wire here1 = update_valid[1] & (update1_macro == m);

        wire        queue_write_enable;
        wire [5:0]  queue_write_row;
        wire [63:0] queue_write_data;
        wire [63:0] queue_write_mask;

        wire [5:0] probe_row = (read_request[0] & (read0_macro == m)) ? read0_row : read1_row;

        pfe_acc_write_queue u_queue (
          .clk            (clk),
          .reset          (reset),
          .update0_valid  (here0),
          .update0_row    (update0_row),
          .update0_offset (update0_offset),
          .update0_full   (update0_full),
          .update1_valid  (here1),
          .update1_row    (update1_row),
          .update1_offset (update1_offset),
          .update1_full   (update1_full),
          .write_enable   (queue_write_enable),
          .write_row      (queue_write_row),
          .write_data     (queue_write_data),
          .write_mask     (queue_write_mask),
          .probe_row      (probe_row),
          .probe_head     (probe_head[m]),
          .probe_full     (probe_full[m]),
          .probe_data     (probe_data[m]),
          .accepted       (queue_accepted[m]),
          .dropped        (queue_dropped[m]),
          .occupancy      (occupancy[m])
        );

        wire read0_here = read_grant[0] & (read0_macro == m);
        wire read1_here = read_grant[1] & (read1_macro == m);
        wire read_here  = read0_here | read1_here;
        wire [5:0] read_row = read0_here ? read0_row : read1_row;

        pfe_mem_acc_footprint u_footprint (
          .clk          (clk),
          .reset        (reset),
          .write_enable (queue_write_enable),
          .write_row    (queue_write_row),
          .write_data   (queue_write_data),
          .write_mask   (queue_write_mask),
          .read_enable  (read_here),
          .read_row     (read_row),
          .read_data    (footprint_data[m])
        );

        wire write0_here = trigger_write_valid[0] & (trigger_write0_macro == m);
        wire write1_here = trigger_write_valid[1] & (trigger_write1_macro == m);

        assign trigger_busy[m] = write0_here | write1_here;

        pfe_mem_acc_trigger u_trigger (
          .clk          (clk),
          .reset        (reset),
          .write_enable (trigger_busy[m]),
          .write_row    (write0_here ? trigger_write0_row : trigger_write1_row),
          .write_data   (write0_here ? trigger_write0_data : trigger_write1_data),
          .read_enable  (read_here),
          .read_row     (read_row),
          .read_data    (trigger_data[m])
        );
      end else begin : g_absent
        assign trigger_busy[m]   = 1'b0;
        assign probe_head[m]     = 1'b0;
        assign probe_full[m]     = 1'b0;
        assign probe_data[m]     = 64'd0;
        assign footprint_data[m] = 64'd0;
        assign trigger_data[m]   = 28'd0;
        assign occupancy[m]      = 3'd0;
        assign queue_accepted[m] = 2'd0;
        assign queue_dropped[m]  = 2'd0;
      end
    end
  endgenerate

  // Each update belongs to one macro, so the sums stay within two.
  assign update_accepted = queue_accepted[0] + queue_accepted[1] + queue_accepted[2] + queue_accepted[3];
  assign update_dropped  = queue_dropped[0] + queue_dropped[1] + queue_dropped[2] + queue_dropped[3];

  // ==========================================================================
  // Read stage
  // ==========================================================================
  // Queued writes to the row are taken with the read. The macro returns the
  // row after the edge, and the queued bits are laid over it.
  reg  [1:0]  stage_valid;
  reg  [1:0]  stage0_macro;
  reg  [1:0]  stage1_macro;
  reg         stage0_full;
  reg         stage1_full;
  reg  [63:0] stage0_data;
  reg  [63:0] stage1_data;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 2'd0;
    end else begin
      stage_valid <= read_grant;
    end
  end

  // Qualified by the stage valids, so these carry no reset.
  always @(posedge clk) begin
    stage0_macro <= read0_macro;
    stage1_macro <= read1_macro;
    stage0_full  <= probe_full[read0_macro];
    stage1_full  <= probe_full[read1_macro];
    stage0_data  <= probe_data[read0_macro];
    stage1_data  <= probe_data[read1_macro];
  end

  wire [63:0] footprint0 = (stage0_full ? 64'd0 : footprint_data[stage0_macro]) | stage0_data;
  wire [63:0] footprint1 = (stage1_full ? 64'd0 : footprint_data[stage1_macro]) | stage1_data;
  wire [27:0] trigger0   = trigger_data[stage0_macro];
  wire [27:0] trigger1   = trigger_data[stage1_macro];

  // A generation that saw only its trigger line teaches nothing.
  wire lone0 = footprint0 == (64'd1 << trigger0[11:6]);
  wire lone1 = footprint1 == (64'd1 << trigger1[11:6]);

  wire push0 = stage_valid[0] & ~lone0;
  wire push1 = stage_valid[1] & ~lone1;

  // ==========================================================================
  // Training output
  // ==========================================================================
  always @(posedge clk) begin
    if (reset) begin
      train_push_valid <= 2'd0;
    end else begin
      train_push_valid <= {push0 & push1, push0 | push1};
    end
  end

  // Qualified by the push valids, so these carry no reset.
  always @(posedge clk) begin
    if (push0) begin
      train_push_pc0        <= trigger0[27:12];
      train_push_offset0    <= trigger0[11:6];
      train_push_hash0      <= trigger0[5:0];
      train_push_footprint0 <= footprint0;
    end else begin
      train_push_pc0        <= trigger1[27:12];
      train_push_offset0    <= trigger1[11:6];
      train_push_hash0      <= trigger1[5:0];
      train_push_footprint0 <= footprint1;
    end
    train_push_pc1        <= trigger1[27:12];
    train_push_offset1    <= trigger1[11:6];
    train_push_hash1      <= trigger1[5:0];
    train_push_footprint1 <= footprint1;
  end

  assign queue_occupancy = {occupancy[3], occupancy[2], occupancy[1], occupancy[0]};

  assign busy = (|queue_occupancy) | (|stage_valid) | (|train_push_valid);

endmodule
