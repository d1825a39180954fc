// ============================================================================
// pfe.v
// Footprint prefetch engine of one cache slice
// ============================================================================

module pfe #(
  parameter ENTRIES = 96
) (
  input  wire        clk_llc,
  input  wire        clk_cfg,
  input  wire        rst_llc_n,
  input  wire        rst_cfg_n,

  // Observation ports
  input  wire        acc0_valid,
  input  wire [41:0] acc0_line,
  input  wire [15:0] acc0_pc,
  input  wire        acc1_valid,
  input  wire [41:0] acc1_line,
  input  wire [15:0] acc1_pc,
  input  wire        evict_valid,
  input  wire [41:0] evict_line,

  // Prefetch port
  output wire        pf_valid,
  input  wire        pf_ready,
  output wire [41:0] pf_line0,
  output wire [41:0] pf_line1,
  output wire        pf_line1_valid,

  // Configuration ports
  input  wire        cfg_in_valid,
  output wire        cfg_in_ready,
  input  wire [31:0] cfg_in_data,
  output wire        cfg_out_valid,
  input  wire        cfg_out_ready,
  output wire [31:0] cfg_out_data,

  // Scan
  input  wire        scan_en,
  // Scan inputs are joined to the chains after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0] scan_out
);

  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  wire llc_reset_clk;
  wire cfg_reset_clk;
  wire reset_llc;
  wire reset_cfg;

  // Reset synchronizers run in every functional state
  pfe_clock_gate u_llc_reset_gate (
    .clk         (clk_llc),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (llc_reset_clk)
  );

  pfe_reset_sync u_llc_reset_sync (
    .clk           (llc_reset_clk),
    .reset_n_async (rst_llc_n),
    .reset         (reset_llc)
  );

  pfe_clock_gate u_cfg_reset_gate (
    .clk         (clk_cfg),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (cfg_reset_clk)
  );

  pfe_reset_sync u_cfg_reset_sync (
    .clk           (cfg_reset_clk),
    .reset_n_async (rst_cfg_n),
    .reset         (reset_cfg)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Settings
  wire        enable;
  wire [4:0]  threshold;
  wire [6:0]  burst_cap;

  // Captured observations
  wire        obs_acc0_valid;
  wire [41:0] obs_acc0_line;
  wire [15:0] obs_acc0_pc;
  wire        obs_acc1_valid;
  wire [41:0] obs_acc1_line;
  wire [15:0] obs_acc1_pc;
  wire        obs_evict_valid;
  wire [41:0] obs_evict_line;

  // Lookup requests
  wire [1:0]  lookup_push_valid;
  wire [15:0] lookup_push_pc0;
  wire [5:0]  lookup_push_offset0;
  wire [35:0] lookup_push_region0;
  wire [15:0] lookup_push_pc1;
  wire [5:0]  lookup_push_offset1;
  wire [35:0] lookup_push_region1;

  wire        lookup_pop;
  wire        lookup_head_valid;
  wire [15:0] lookup_head_pc;
  wire [5:0]  lookup_head_offset;
  wire [35:0] lookup_head_region;
  wire        lookup_queue_room;

  // Ended generations
  wire [1:0]  train_push_valid;
  wire [15:0] train_push_pc0;
  wire [5:0]  train_push_offset0;
  wire [5:0]  train_push_hash0;
  wire [63:0] train_push_footprint0;
  wire [15:0] train_push_pc1;
  wire [5:0]  train_push_offset1;
  wire [5:0]  train_push_hash1;
  wire [63:0] train_push_footprint1;

  // Predictions
  wire        predict_valid;
  wire [35:0] predict_region;
  wire [63:0] predict_footprint;

  // Events
  wire [1:0]  event_access;
  wire [1:0]  event_update_drop;
  wire [1:0]  event_trigger;
  wire [2:0]  event_generation;
  wire        event_eviction;
  wire [1:0]  event_replace_drop;
  wire [1:0]  event_lookup_drop;
  wire        event_lookup;
  wire        event_prediction;
  wire [1:0]  event_training;
  wire [1:0]  event_train_drop;
  wire        event_burst_drop;
  wire [1:0]  event_lines;
  wire        sweep_busy;

  // Configuration handshake
  wire        cfg_request;
  wire        request_write;
  wire [7:0]  request_address;
  wire [6:0]  request_data;
  wire        llc_acknowledge;
  wire        llc_in_reset;
  wire [31:0] response_data;
  wire        response_error;

  // ==========================================================================
  // Observation input
  // ==========================================================================

  pfe_obs_input u_obs_input (
    .clk             (clk_llc),
    .reset           (reset_llc),
    .test_enable     (scan_en),
    .enable          (enable),
    .acc0_valid      (acc0_valid),
    .acc0_line       (acc0_line),
    .acc0_pc         (acc0_pc),
    .acc1_valid      (acc1_valid),
    .acc1_line       (acc1_line),
    .acc1_pc         (acc1_pc),
    .evict_valid     (evict_valid),
    .evict_line      (evict_line),
    .obs_acc0_valid  (obs_acc0_valid),
    .obs_acc0_line   (obs_acc0_line),
    .obs_acc0_pc     (obs_acc0_pc),
    .obs_acc1_valid  (obs_acc1_valid),
    .obs_acc1_line   (obs_acc1_line),
    .obs_acc1_pc     (obs_acc1_pc),
    .obs_evict_valid (obs_evict_valid),
    .obs_evict_line  (obs_evict_line)
  );

  // ==========================================================================
  // Accumulation table
  // ==========================================================================

  pfe_acc_table #(
    .ENTRIES (ENTRIES)
  ) u_acc_table (
    .clk                   (clk_llc),
    .reset                 (reset_llc),
    .test_enable           (scan_en),
    .obs_acc0_valid        (obs_acc0_valid),
    .obs_acc0_line         (obs_acc0_line),
    .obs_acc0_pc           (obs_acc0_pc),
    .obs_acc1_valid        (obs_acc1_valid),
    .obs_acc1_line         (obs_acc1_line),
    .obs_acc1_pc           (obs_acc1_pc),
    .obs_evict_valid       (obs_evict_valid),
    .obs_evict_line        (obs_evict_line),
    .lookup_push_valid     (lookup_push_valid),
    .lookup_push_pc0       (lookup_push_pc0),
    .lookup_push_offset0   (lookup_push_offset0),
    .lookup_push_region0   (lookup_push_region0),
    .lookup_push_pc1       (lookup_push_pc1),
    .lookup_push_offset1   (lookup_push_offset1),
    .lookup_push_region1   (lookup_push_region1),
    .train_push_valid      (train_push_valid),
    .train_push_pc0        (train_push_pc0),
    .train_push_offset0    (train_push_offset0),
    .train_push_hash0      (train_push_hash0),
    .train_push_footprint0 (train_push_footprint0),
    .train_push_pc1        (train_push_pc1),
    .train_push_offset1    (train_push_offset1),
    .train_push_hash1      (train_push_hash1),
    .train_push_footprint1 (train_push_footprint1),
    .event_access          (event_access),
    .event_update_drop     (event_update_drop),
    .event_trigger         (event_trigger),
    .event_generation      (event_generation),
    .event_eviction        (event_eviction),
    .event_replace_drop    (event_replace_drop)
  );

  // ==========================================================================
  // Lookup queue
  // ==========================================================================

  pfe_lookup_queue u_lookup_queue (
    .clk                 (clk_llc),
    .reset               (reset_llc),
    .test_enable         (scan_en),
    .lookup_push_valid   (lookup_push_valid),
    .lookup_push_pc0     (lookup_push_pc0),
    .lookup_push_offset0 (lookup_push_offset0),
    .lookup_push_region0 (lookup_push_region0),
    .lookup_push_pc1     (lookup_push_pc1),
    .lookup_push_offset1 (lookup_push_offset1),
    .lookup_push_region1 (lookup_push_region1),
    .lookup_pop          (lookup_pop),
    .lookup_head_valid   (lookup_head_valid),
    .lookup_head_pc      (lookup_head_pc),
    .lookup_head_offset  (lookup_head_offset),
    .lookup_head_region  (lookup_head_region),
    .lookup_queue_room   (lookup_queue_room),
    .event_lookup_drop   (event_lookup_drop)
  );

  // ==========================================================================
  // Pattern table
  // ==========================================================================

  pfe_pattern_table u_pattern_table (
    .clk                   (clk_llc),
    .reset                 (reset_llc),
    .test_enable           (scan_en),
    .lookup_head_valid     (lookup_head_valid),
    .lookup_head_pc        (lookup_head_pc),
    .lookup_head_offset    (lookup_head_offset),
    .lookup_head_region    (lookup_head_region),
    .lookup_queue_room     (lookup_queue_room),
    .lookup_pop            (lookup_pop),
    .train_push_valid      (train_push_valid),
    .train_push_pc0        (train_push_pc0),
    .train_push_offset0    (train_push_offset0),
    .train_push_hash0      (train_push_hash0),
    .train_push_footprint0 (train_push_footprint0),
    .train_push_pc1        (train_push_pc1),
    .train_push_offset1    (train_push_offset1),
    .train_push_hash1      (train_push_hash1),
    .train_push_footprint1 (train_push_footprint1),
    .threshold             (threshold),
    .predict_valid         (predict_valid),
    .predict_region        (predict_region),
    .predict_footprint     (predict_footprint),
    .event_lookup          (event_lookup),
    .event_prediction      (event_prediction),
    .event_training        (event_training),
    .event_train_drop      (event_train_drop),
    .sweep_busy            (sweep_busy)
  );

  // ==========================================================================
  // Burst queue
  // ==========================================================================

  pfe_burst_queue u_burst_queue (
    .clk               (clk_llc),
    .reset             (reset_llc),
    .test_enable       (scan_en),
    .predict_valid     (predict_valid),
    .predict_region    (predict_region),
    .predict_footprint (predict_footprint),
    .burst_cap         (burst_cap),
    .pf_valid          (pf_valid),
    .pf_ready          (pf_ready),
    .pf_line0          (pf_line0),
    .pf_line1          (pf_line1),
    .pf_line1_valid    (pf_line1_valid),
    .event_burst_drop  (event_burst_drop),
    .event_lines       (event_lines)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  pfe_reg_block u_reg_block (
    .clk                (clk_llc),
    .reset              (reset_llc),
    .test_enable        (scan_en),
    .cfg_request        (cfg_request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .llc_acknowledge    (llc_acknowledge),
    .llc_in_reset       (llc_in_reset),
    .response_data      (response_data),
    .response_error     (response_error),
    .event_access       (event_access),
    .event_update_drop  (event_update_drop),
    .event_trigger      (event_trigger),
    .event_lookup_drop  (event_lookup_drop),
    .event_lookup       (event_lookup),
    .event_prediction   (event_prediction),
    .event_burst_drop   (event_burst_drop),
    .event_lines        (event_lines),
    .event_generation   (event_generation),
    .event_training     (event_training),
    .event_replace_drop (event_replace_drop),
    .event_train_drop   (event_train_drop),
    .event_eviction     (event_eviction),
    .sweep_busy         (sweep_busy),
    .enable             (enable),
    .threshold          (threshold),
    .burst_cap          (burst_cap)
  );

  // ==========================================================================
  // Configuration endpoint
  // ==========================================================================

  pfe_cfg_endpoint u_cfg_endpoint (
    .clk             (clk_cfg),
    .reset           (reset_cfg),
    .test_enable     (scan_en),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_request     (cfg_request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .llc_acknowledge (llc_acknowledge),
    .llc_in_reset    (llc_in_reset),
    .response_data   (response_data),
    .response_error  (response_error)
  );

endmodule
