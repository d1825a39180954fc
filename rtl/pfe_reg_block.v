// ============================================================================
// pfe_reg_block.v
// Control registers and event counters in clk_llc
// ============================================================================

module pfe_reg_block (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  // Configuration handshake
  input  wire        cfg_request,
  input  wire        request_write,
  input  wire [7:0]  request_address,
  input  wire [6:0]  request_data,
  output reg         llc_acknowledge,
  output reg         llc_in_reset,
  output reg  [31:0] response_data,
  output reg         response_error,

  // Events
  input  wire [1:0]  event_access,
  input  wire [1:0]  event_update_drop,
  input  wire [1:0]  event_trigger,
  input  wire [1:0]  event_lookup_drop,
  input  wire        event_lookup,
  input  wire        event_prediction,
  input  wire        event_burst_drop,
  input  wire [1:0]  event_lines,
  input  wire [2:0]  event_generation,
  input  wire [1:0]  event_training,
  input  wire [1:0]  event_replace_drop,
  input  wire [1:0]  event_train_drop,
  input  wire        event_eviction,
  input  wire        sweep_busy,

  // Settings
  output reg         enable,
  output reg  [4:0]  threshold,
  output reg  [6:0]  burst_cap
);

  localparam COUNTERS = 12;

  localparam ADDRESS_CTRL      = 8'h00;
  localparam ADDRESS_THRESHOLD = 8'h01;
  localparam ADDRESS_BURST_CAP = 8'h02;
  localparam ADDRESS_STATUS    = 8'h03;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The synchronizer and the event capture stage run in every functional
  // state, since nothing in this domain predicts their next input.
  wire sync_clk;

  pfe_clock_gate u_sync_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (sync_clk)
  );

  wire        request_sync;
  reg  [2:0]  captured [0:COUNTERS-1];
  reg         captured_any;
  integer     scan;

  always @(*) begin
    captured_any = 1'b0;
    for (scan = 0; scan < COUNTERS; scan = scan + 1) begin
      captured_any = captured_any | (captured[scan] != 3'd0);
    end
  end

  wire gated_clk;
  wire gate_enable = reset | request_sync | llc_acknowledge | llc_in_reset | captured_any;

  pfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  pfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (sync_clk),
    .d   (cfg_request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // After reset the block stays in llc_in_reset until it has seen the
  // request low, so a request from before the reset is never performed.
  wire perform = request_sync & ~llc_acknowledge & ~llc_in_reset;

  always @(posedge gated_clk) begin
    if (reset) begin
      llc_in_reset <= 1'b1;
    end else if (~request_sync) begin
      llc_in_reset <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      llc_acknowledge <= 1'b0;
    end else if (perform) begin
      llc_acknowledge <= 1'b1;
    end else if (~request_sync) begin
      llc_acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  wire [3:0] counter_index = request_address[3:0];
  wire       counter_hit   = (request_address[7:4] == 4'h1) && (counter_index < COUNTERS);
  wire       setting_hit   = (request_address == ADDRESS_CTRL)
                           | (request_address == ADDRESS_THRESHOLD)
                           | (request_address == ADDRESS_BURST_CAP);
  wire       status_hit    = (request_address == ADDRESS_STATUS);

  wire       write_perform = perform & request_write;
  wire       access_error  = request_write ? ~(setting_hit | counter_hit)
                                           : ~(setting_hit | status_hit | counter_hit);

  // ==========================================================================
  // Settings
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      enable    <= 1'b1;
      threshold <= 5'd2;
      burst_cap <= 7'd0;
    end else if (write_perform) begin
      if (request_address == ADDRESS_CTRL) begin
        enable <= request_data[0];
      end
      if (request_address == ADDRESS_THRESHOLD) begin
        threshold <= request_data[4:0];
      end
      if (request_address == ADDRESS_BURST_CAP) begin
        burst_cap <= request_data[6:0];
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  wire [2:0] train_drops = {1'b0, event_replace_drop} + {1'b0, event_train_drop};

  wire [2:0] event_count [0:COUNTERS-1];

  assign event_count[0]  = {1'b0, event_access};
  assign event_count[1]  = {1'b0, event_update_drop};
  assign event_count[2]  = {1'b0, event_trigger};
  assign event_count[3]  = {1'b0, event_lookup_drop};
  assign event_count[4]  = {2'b00, event_lookup};
  assign event_count[5]  = {2'b00, event_prediction};
  assign event_count[6]  = {2'b00, event_burst_drop};
  assign event_count[7]  = {1'b0, event_lines};
  assign event_count[8]  = event_generation;
  assign event_count[9]  = {1'b0, event_training};
  assign event_count[10] = train_drops;
  assign event_count[11] = {2'b00, event_eviction};

  // Events are registered on arrival and added one cycle later. A read adds
  // the registered events back, and a clear drops those of its own cycle, so
  // every counter reads as if it had counted in the cycle of the event.
  reg [31:0] counter [0:COUNTERS-1];

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
      wire clear = write_perform & counter_hit & (counter_index == index);

      always @(posedge sync_clk) begin
        if (reset | clear) begin
          captured[index] <= 3'd0;
        end else begin
          captured[index] <= event_count[index];
        end
      end

      always @(posedge gated_clk) begin
        if (reset | clear) begin
          counter[index] <= 32'd0;
        end else if (captured[index] != 3'd0) begin
          counter[index] <= counter[index] + {29'd0, captured[index]};
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Read data
  // ==========================================================================

  reg [31:0] counter_value;
  reg [31:0] read_value;
  integer    select;

  always @(*) begin
    counter_value = 32'd0;
    for (select = 0; select < COUNTERS; select = select + 1) begin
      if (counter_index == select[3:0]) begin
        counter_value = counter[select] + {29'd0, captured[select]};
      end
    end
  end

  always @(*) begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_CTRL:      read_value = {31'd0, enable};
      ADDRESS_THRESHOLD: read_value = {27'd0, threshold};
      ADDRESS_BURST_CAP: read_value = {25'd0, burst_cap};
      ADDRESS_STATUS:    read_value = {31'd0, sweep_busy};
      default: begin
        if (counter_hit) begin
          read_value = counter_value;
        end
      end
    endcase
  end

  // Response registers cross to clk_cfg. They load only when a request is
  // performed and carry no reset, so they stay stable while the acknowledge
  // is in flight.
  always @(posedge gated_clk) begin
    if (perform) begin
      response_data  <= read_value;
      response_error <= access_error;
    end
  end

endmodule
