// ============================================================================
// pfe_cfg_endpoint.v
// Configuration packet endpoint in clk_cfg
// ============================================================================

module pfe_cfg_endpoint (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  // Configuration ports
  input  wire        cfg_in_valid,
  output wire        cfg_in_ready,
  // Reserved header bits and the upper bits of a data word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] cfg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        cfg_out_valid,
  input  wire        cfg_out_ready,
  output wire [31:0] cfg_out_data,

  // Configuration handshake
  output reg         cfg_request,
  output reg         request_write,
  output reg  [7:0]  request_address,
  output reg  [6:0]  request_data,
  input  wire        llc_acknowledge,
  input  wire        llc_in_reset,
  input  wire [31:0] response_data,
  input  wire        response_error
);

  localparam STATE_IDLE   = 3'd0;
  localparam STATE_DATA   = 3'd1;
  localparam STATE_WAIT   = 3'd2;
  localparam STATE_HEADER = 3'd3;
  localparam STATE_VALUE  = 3'd4;

  // Cycles after reset before the acknowledge is trusted to be idle. They
  // cover an acknowledge to a request that the reset cut off and that is
  // still on its way through the synchronizer.
  localparam SETTLE_CYCLES = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  settle;
  reg  [7:0]  request_tag;
  reg         pending_error;
  reg         answer_error;
  reg  [31:0] answer_value;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The synchronizers run in every functional state, since nothing in this
  // domain predicts their next input.
  wire sync_clk;

  pfe_clock_gate u_sync_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (sync_clk)
  );

  wire acknowledge_sync;
  wire in_reset_sync;

  pfe_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (sync_clk),
    .d   ({llc_acknowledge, llc_in_reset}),
    .q   ({acknowledge_sync, in_reset_sync})
  );

  wire gated_clk;
  wire gate_enable = reset | cfg_in_valid | (state != STATE_IDLE) | (settle != 3'd0);

  pfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Port handshakes
  // ==========================================================================

  wire idle_ready = (state == STATE_IDLE) & (settle == 3'd0) & ~acknowledge_sync;

  // Both ports close in the first cycle of reset, before the state clears
  assign cfg_in_ready  = ~reset & (idle_ready | (state == STATE_DATA));
  assign cfg_out_valid = ~reset & ((state == STATE_HEADER) | (state == STATE_VALUE));

  wire take_header = cfg_in_valid & cfg_in_ready & (state == STATE_IDLE);
  wire take_data   = cfg_in_valid & cfg_in_ready & (state == STATE_DATA);
  wire header_sent = cfg_out_ready & cfg_out_valid & (state == STATE_HEADER);
  wire value_sent  = cfg_out_ready & cfg_out_valid & (state == STATE_VALUE);

  wire launch_read  = take_header & ~cfg_in_data[31] & ~in_reset_sync;
  wire launch_write = take_data & ~pending_error & ~in_reset_sync;
  wire refuse_read  = take_header & ~cfg_in_data[31] & in_reset_sync;
  wire refuse_write = take_data & (pending_error | in_reset_sync);

  wire answered = (state == STATE_WAIT) & acknowledge_sync;
  wire aborted  = (state == STATE_WAIT) & ~acknowledge_sync & in_reset_sync;

  // ==========================================================================
  // Settling after reset
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // ==========================================================================
  // Request state
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_header) begin
            if (cfg_in_data[31]) begin
              state <= STATE_DATA;
            end else if (in_reset_sync) begin
              state <= STATE_HEADER;
            end else begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_DATA: begin
          if (refuse_write) begin
            state <= STATE_HEADER;
          end else if (launch_write) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (answered | aborted) begin
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (header_sent) begin
            state <= request_write ? STATE_IDLE : STATE_VALUE;
          end
        end
        default: begin
          if (value_sent) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      cfg_request <= 1'b0;
    end else if (launch_read | launch_write) begin
      cfg_request <= 1'b1;
    end else if (answered | aborted) begin
      cfg_request <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      pending_error <= 1'b0;
    end else if (take_header) begin
      pending_error <= in_reset_sync;
    end
  end

  // ==========================================================================
  // Request data
  // ==========================================================================

  // Request registers cross to clk_llc. They load only when a request starts,
  // which is never while an earlier request can still be performed, and carry
  // no reset, so a reset of this domain cannot change them under a request.
  always @(posedge gated_clk) begin
    if (take_header) begin
      request_write   <= cfg_in_data[31];
      request_tag     <= cfg_in_data[15:8];
      request_address <= cfg_in_data[7:0];
    end
  end

  always @(posedge gated_clk) begin
    if (take_data) begin
      request_data <= cfg_in_data[6:0];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always @(posedge gated_clk) begin
    if (reset) begin
      answer_error <= 1'b0;
    end else if (refuse_read | refuse_write | aborted) begin
      answer_error <= 1'b1;
    end else if (answered) begin
      answer_error <= response_error;
    end
  end

  // Response data is taken from the register block once the synchronized
  // acknowledge shows it stable.
  always @(posedge gated_clk) begin
    if (answered) begin
      answer_value <= response_data;
    end
  end

  wire [31:0] response_header = {request_write, answer_error, 14'd0, request_tag, request_address};

  assign cfg_out_data = (state == STATE_VALUE) ? (answer_error ? 32'd0 : answer_value) : response_header;

endmodule
