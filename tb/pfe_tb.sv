// ============================================================================
// pfe_tb.sv
// Self-checking top-level testbench of the prefetch engine
// ============================================================================

`timescale 1ns/1ps

module pfe_tb;

  import pfe_ref_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_llc       = 1'b0;
  logic        clk_cfg       = 1'b0;
  logic        rst_llc_n     = 1'b0;
  logic        rst_cfg_n     = 1'b0;
  logic        acc0_valid    = 1'b0;
  logic [41:0] acc0_line     = 42'd0;
  logic [15:0] acc0_pc       = 16'd0;
  logic        acc1_valid    = 1'b0;
  logic [41:0] acc1_line     = 42'd0;
  logic [15:0] acc1_pc       = 16'd0;
  logic        evict_valid   = 1'b0;
  logic [41:0] evict_line    = 42'd0;
  wire         pf_valid;
  logic        pf_ready      = 1'b1;
  wire  [41:0] pf_line0;
  wire  [41:0] pf_line1;
  wire         pf_line1_valid;
  logic        cfg_in_valid  = 1'b0;
  wire         cfg_in_ready;
  logic [31:0] cfg_in_data   = 32'd0;
  wire         cfg_out_valid;
  logic        cfg_out_ready = 1'b1;
  wire  [31:0] cfg_out_data;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = 16'd0;
  wire  [15:0] scan_out;

  pfe dut (
    .clk_llc        (clk_llc),
    .clk_cfg        (clk_cfg),
    .rst_llc_n      (rst_llc_n),
    .rst_cfg_n      (rst_cfg_n),
    .acc0_valid     (acc0_valid),
    .acc0_line      (acc0_line),
    .acc0_pc        (acc0_pc),
    .acc1_valid     (acc1_valid),
    .acc1_line      (acc1_line),
    .acc1_pc        (acc1_pc),
    .evict_valid    (evict_valid),
    .evict_line     (evict_line),
    .pf_valid       (pf_valid),
    .pf_ready       (pf_ready),
    .pf_line0       (pf_line0),
    .pf_line1       (pf_line1),
    .pf_line1_valid (pf_line1_valid),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [7:0] REG_CTRL      = 8'h00;
  localparam bit [7:0] REG_THRESHOLD = 8'h01;
  localparam bit [7:0] REG_BURST_CAP = 8'h02;
  localparam bit [7:0] REG_STATUS    = 8'h03;
  localparam bit [7:0] REG_COUNTERS  = 8'h10;

  localparam int COUNTERS       = 12;
  localparam int C_ACCESSES     = 0;
  localparam int C_UPDATE_DROPS = 1;
  localparam int C_TRIGGERS     = 2;
  localparam int C_LOOKUP_DROPS = 3;
  localparam int C_LOOKUPS      = 4;
  localparam int C_PREDICTIONS  = 5;
  localparam int C_BURST_DROPS  = 6;
  localparam int C_LINES        = 7;
  localparam int C_GENERATIONS  = 8;
  localparam int C_TRAININGS    = 9;
  localparam int C_TRAIN_DROPS  = 10;
  localparam int C_EVICTIONS    = 11;

  string counter_name [COUNTERS] = '{"ACCESSES", "UPDATE_DROPS", "TRIGGERS", "LOOKUP_DROPS",
                                     "LOOKUPS", "PREDICTIONS", "BURST_DROPS", "LINES",
                                     "GENERATIONS", "TRAININGS", "TRAIN_DROPS", "EVICTIONS"};

  // The pattern table clears rows 0 to 255 in the 256 cycles after the
  // synchronized reset ends. Counted in clk_llc edges from the release of
  // rst_llc_n at a falling edge, the last row is written at edge 258.
  localparam int CLEARING_END_EDGE = 2 + 256;

  function automatic bit register_known(bit [7:0] address);
    return address <= REG_STATUS || (address >= REG_COUNTERS && address < REG_COUNTERS + COUNTERS);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  string     test_name   = "workload";
  int        errors      = 0;
  real       llc_period  = 0.8928;
  real       cfg_period  = 2.502;
  real       cfg_start   = 0.0;
  real       watchdog_ns = 100000.0;
  int        seed        = 0;
  bit [63:0] rng_state   = 64'h2545F4914F6CDD1D;

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    bit [31:0] limit_bits;
    limit_bits = limit;
    return int'(random32() % limit_bits);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [%s] %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void figure_int(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void figure_real(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Prefetch-port driver
  // ==========================================================================

  // Tests stage one cycle of port activity after a rising edge; the values
  // are applied at the falling edge and sampled at the next rising edge.
  bit        stage_acc0_valid  = 1'b0;
  bit [41:0] stage_acc0_line   = 42'd0;
  bit [15:0] stage_acc0_pc     = 16'd0;
  bit        stage_acc1_valid  = 1'b0;
  bit [41:0] stage_acc1_line   = 42'd0;
  bit [15:0] stage_acc1_pc     = 16'd0;
  bit        stage_evict_valid = 1'b0;
  bit [41:0] stage_evict_line  = 42'd0;
  int        pf_ready_percent  = 100;

  always @(negedge clk_llc) begin
    acc0_valid = stage_acc0_valid;
    if (stage_acc0_valid) begin
      acc0_line = stage_acc0_line;
      acc0_pc   = stage_acc0_pc;
    end
    acc1_valid = stage_acc1_valid;
    if (stage_acc1_valid) begin
      acc1_line = stage_acc1_line;
      acc1_pc   = stage_acc1_pc;
    end
    evict_valid = stage_evict_valid;
    if (stage_evict_valid) begin
      evict_line = stage_evict_line;
    end
    stage_acc0_valid  = 1'b0;
    stage_acc1_valid  = 1'b0;
    stage_evict_valid = 1'b0;

    if (pf_ready_percent >= 100) begin
      pf_ready = 1'b1;
    end else if (pf_ready_percent <= 0) begin
      pf_ready = 1'b0;
    end else begin
      pf_ready = random_below(100) < pf_ready_percent;
    end
  end

  function automatic void stage_access(int port, bit [41:0] line, bit [15:0] pc);
    if (port == 0) begin
      stage_acc0_valid = 1'b1;
      stage_acc0_line  = line;
      stage_acc0_pc    = pc;
    end else begin
      stage_acc1_valid = 1'b1;
      stage_acc1_line  = line;
      stage_acc1_pc    = pc;
    end
  endfunction

  function automatic void stage_evict(bit [41:0] line);
    stage_evict_valid = 1'b1;
    stage_evict_line  = line;
  endfunction

  // ==========================================================================
  // Configuration driver and monitor
  // ==========================================================================

  typedef struct {
    int        id;
    bit        write;
    bit [7:0]  address;
    bit [7:0]  tag;
    bit [31:0] data;
    longint    header_cycle;
    bit        error_required;
  } cfg_request_t;

  cfg_request_t cfg_pending     [$];
  cfg_request_t cfg_outstanding [$];
  bit           cfg_header_taken       = 1'b0;
  bit           cfg_busy               = 1'b0;
  bit           cfg_response_data_next = 1'b0;
  bit           cfg_response_error     = 1'b0;
  bit           cfg_out_held           = 1'b0;
  bit [31:0]    cfg_out_held_data      = 32'd0;
  int           cfg_out_ready_percent  = 100;
  int           cfg_gap_percent        = 0;
  int           cfg_data_delay         = 0;
  int           cfg_data_wait          = 0;
  bit           cfg_word_taken         = 1'b0;
  int           cfg_next_id            = 1;
  bit           judge_cfg              = 1'b0;
  longint       cfg_cycle              = 0;
  int           cfg_low_edges          = 0;
  int           cfg_high_edges         = 0;
  int           llc_low_cfg_edges      = 0;
  int           llc_high_cfg_edges     = 0;
  longint       last_llc_low_cfg_cycle = -1000;
  int           cfg_lost_count         = 0;

  bit           cfg_done  [int];
  bit           cfg_lost  [int];
  bit           cfg_error [int];
  bit [31:0]    cfg_data  [int];

  function automatic bit [31:0] header_word(cfg_request_t request);
    return {request.write, 1'b0, 14'd0, request.tag, request.address};
  endfunction

  always @(negedge clk_cfg) begin
    if (cfg_pending.size() == 0) begin
      cfg_in_valid = 1'b0;
    end else if (cfg_header_taken && cfg_data_wait < cfg_data_delay) begin
      cfg_in_valid = 1'b0;
      cfg_data_wait++;
    end else if ((!cfg_in_valid || cfg_word_taken) && cfg_gap_percent > 0 && random_below(100) < cfg_gap_percent) begin
      cfg_in_valid = 1'b0;
    end else begin
      cfg_in_valid = 1'b1;
      cfg_in_data  = cfg_header_taken ? cfg_pending[0].data : header_word(cfg_pending[0]);
    end

    if (cfg_out_ready_percent >= 100) begin
      cfg_out_ready = 1'b1;
    end else begin
      cfg_out_ready = random_below(100) < cfg_out_ready_percent;
    end
  end

  function automatic void cfg_finish(cfg_request_t request, bit error, bit [31:0] data, bit lost);
    cfg_done[request.id]  = 1'b1;
    cfg_lost[request.id]  = lost;
    cfg_error[request.id] = error;
    cfg_data[request.id]  = data;
  endfunction

  // Everything in progress when the endpoint's reset acts is lost
  function automatic void cfg_lose_in_progress();
    while (cfg_outstanding.size() > 0) begin
      cfg_finish(cfg_outstanding.pop_front(), 1'b0, 32'd0, 1'b1);
      cfg_lost_count++;
    end
    if (cfg_header_taken) begin
      cfg_finish(cfg_pending.pop_front(), 1'b0, 32'd0, 1'b1);
      cfg_lost_count++;
    end
    cfg_header_taken       = 1'b0;
    cfg_busy               = 1'b0;
    cfg_response_data_next = 1'b0;
    cfg_out_held           = 1'b0;
  endfunction

  function automatic void cfg_take_word();
    if (cfg_pending.size() == 0) begin
      fail("configuration word taken while none was offered");
      return;
    end
    if (cfg_busy) begin
      fail("cfg_in_ready high before the response header of the previous request was accepted");
    end
    if (!cfg_header_taken) begin
      cfg_pending[0].header_cycle   = cfg_cycle;
      cfg_pending[0].error_required = llc_low_cfg_edges >= 4;
      if (cfg_pending[0].write) begin
        cfg_header_taken = 1'b1;
        cfg_data_wait    = 0;
        return;
      end
    end
    cfg_header_taken = 1'b0;
    cfg_outstanding.push_back(cfg_pending.pop_front());
    cfg_busy = 1'b1;
  endfunction

  function automatic void cfg_response_word(bit [31:0] word);
    cfg_request_t request;
    bit           known;
    if (!cfg_response_data_next) begin
      if (cfg_outstanding.size() == 0) begin
        fail($sformatf("response header %h with no request outstanding", word));
        return;
      end
      request = cfg_outstanding[0];
      if (word[31] != request.write || word[29:16] != 14'd0 ||
          word[15:8] != request.tag || word[7:0] != request.address) begin
        fail($sformatf("response header %h does not match request %s tag %h address %h",
                       word, request.write ? "write" : "read", request.tag, request.address));
      end
      known = register_known(request.address) && !(request.write && request.address == REG_STATUS);
      if (!known && !word[30]) begin
        fail($sformatf("no error bit for %s of address %h", request.write ? "write" : "read", request.address));
      end
      if (request.error_required && !word[30]) begin
        fail($sformatf("no error bit for request tag %h received while the clk_llc domain was in reset", request.tag));
      end
      if (known && word[30] && last_llc_low_cfg_cycle < request.header_cycle - 6) begin
        fail($sformatf("error bit for request tag %h address %h with the clk_llc domain out of reset",
                       request.tag, request.address));
      end
      cfg_busy = 1'b0;
      if (request.write) begin
        cfg_finish(cfg_outstanding.pop_front(), word[30], 32'd0, 1'b0);
      end else begin
        cfg_response_data_next = 1'b1;
        cfg_response_error     = word[30];
      end
    end else begin
      request = cfg_outstanding.pop_front();
      if (cfg_response_error && word != 32'd0) begin
        fail($sformatf("read data %h with the error bit set", word));
      end
      cfg_finish(request, cfg_response_error, word, 1'b0);
      cfg_response_data_next = 1'b0;
    end
  endfunction

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    cfg_word_taken = cfg_in_valid && cfg_in_ready === 1'b1;
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    if (!rst_llc_n) begin
      llc_low_cfg_edges++;
      llc_high_cfg_edges     = 0;
      last_llc_low_cfg_cycle = cfg_cycle;
    end else begin
      llc_high_cfg_edges++;
      llc_low_cfg_edges = 0;
    end
    if (cfg_low_edges >= 5) begin
      judge_cfg = 1'b1;
    end

    if (judge_cfg) begin
      if ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid)) begin
        fail("cfg_in_ready or cfg_out_valid unknown after reset");
      end else if (cfg_out_valid && $isunknown(cfg_out_data)) begin
        fail("cfg_out_data unknown while cfg_out_valid is high");
      end
      if (cfg_low_edges >= 5) begin
        if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
          fail("cfg_in_ready or cfg_out_valid high while rst_cfg_n is asserted");
        end
        cfg_lose_in_progress();
      end else begin
        if (cfg_out_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== cfg_out_held_data)) begin
          fail("response word changed before it was taken");
        end
        if (cfg_in_valid && cfg_in_ready === 1'b1) begin
          cfg_take_word();
        end
        if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
          cfg_response_word(cfg_out_data);
        end
        cfg_out_held      = cfg_out_valid === 1'b1 && !cfg_out_ready;
        cfg_out_held_data = cfg_out_data;
      end
    end
  end

  // Queues one request and returns its identifier
  function automatic int cfg_issue(bit write, bit [7:0] address, bit [31:0] data);
    cfg_request_t request;
    request.id             = cfg_next_id;
    request.write          = write;
    request.address        = address;
    request.tag            = 8'(cfg_next_id * 37);
    request.data           = data;
    request.header_cycle   = 0;
    request.error_required = 1'b0;
    cfg_next_id++;
    cfg_pending.push_back(request);
    return request.id;
  endfunction

  function automatic bit cfg_good(int id);
    return cfg_done.exists(id) && !cfg_lost[id] && !cfg_error[id];
  endfunction

  // Values known to the bench after each write has been answered
  int shadow_threshold = 2;
  int shadow_cap       = 0;
  int enable_state     = 1;
  int other_cap        = -1;

  function automatic void reset_shadows();
    shadow_threshold = 2;
    shadow_cap       = 0;
    enable_state     = 1;
    other_cap        = -1;
  endfunction

  // ==========================================================================
  // Prefetch-port monitor state
  // ==========================================================================

  longint llc_cycle       = 0;
  int     llc_low_edges   = 0;
  int     certain_edge    = 4;
  bit     clearing_watch  = 1'b0;
  int     llc_high_edges  = 0;
  bit     judge_llc       = 1'b0;
  bit     pf_held         = 1'b0;
  bit [41:0] pf_held_line0       = 42'd0;
  bit [41:0] pf_held_line1       = 42'd0;
  bit        pf_held_line1_valid = 1'b0;

  // Tallies since the last reset or counter clear
  longint tally_certain   = 0;
  longint tally_uncertain = 0;
  longint tally_lines     = 0;
  longint tally_transfers = 0;
  longint pf_valid_cycles = 0;

  // Latency and drain probes
  bit     latency_armed   = 1'b0;
  longint latency_edge    = -1;
  bit     log_transfers   = 1'b0;
  longint transfer_edges [$];

  // Per-region issue times, for the burst-queue occupancy estimate
  longint    trigger_edge     [bit [35:0]];
  longint    last_transfer_at [bit [35:0]];
  bit [63:0] issued_lines     [bit [35:0]];

  // ==========================================================================
  // Loose tracker
  // ==========================================================================

  // Every region keeps the trigger tags {pc, offset} it may have opened with;
  // each tag keeps the union of lines accessed after it, which bounds any
  // footprint that a lookup under that tag can predict.
  bit [63:0] region_lines     [bit [35:0]];
  bit [87:0] region_tags      [bit [35:0]];
  int        region_tag_count [bit [35:0]];
  bit        region_pending   [bit [35:0]];
  bit [63:0] tag_union        [bit [21:0]];

  // Where the table ends generations before their notices, a later access
  // can reopen a region under its own tag, so the tag of every access is
  // kept.
  bit        keep_every_tag   = 1'b0;

  // Entries of the design, set by the second top where it sizes the design.
  // The bench reads no parameter of the design, since the layout netlist has
  // none.
  int        table_entries    = 96;

  function automatic void tracker_clear();
    region_lines.delete();
    region_tags.delete();
    region_tag_count.delete();
    region_pending.delete();
    tag_union.delete();
    trigger_edge.delete();
    last_transfer_at.delete();
    issued_lines.delete();
  endfunction

  function automatic void track_access(bit [41:0] line, bit [15:0] pc, bit uncertain);
    bit [35:0] region;
    bit [21:0] tag;
    int        count;
    region = line[41:6];
    tag    = {pc, line[5:0]};
    if (!region_tag_count.exists(region)) begin
      region_tag_count[region] = 0;
      region_tags[region]      = 88'd0;
      region_lines[region]     = 64'd0;
      region_pending[region]   = 1'b1;
    end
    if (region_pending[region]) begin
      count = region_tag_count[region];
      if (count < 4) begin
        bit [87:0] tags;
        tags = region_tags[region];
        case (count)
          0:       tags[21:0]  = tag;
          1:       tags[43:22] = tag;
          2:       tags[65:44] = tag;
          default: tags[87:66] = tag;
        endcase
        region_tags[region] = tags;
      end
      region_tag_count[region] = count + 1;
      region_pending[region]   = uncertain;
      if (!tag_union.exists(tag)) begin
        tag_union[tag] = 64'd0;
      end
    end
    region_lines[region][line[5:0]] = 1'b1;
    count = region_tag_count[region];
    for (int index = 0; index < 4 && index < count; index++) begin
      tag_union[region_tags[region][index*22 +: 22]] |= 64'd1 << line[5:0];
    end
  endfunction

  function automatic void track_evict(bit [41:0] line);
    if (region_tag_count.exists(line[41:6])) begin
      region_pending[line[41:6]] = 1'b1;
    end
  endfunction

  function automatic void loose_check_line(bit [41:0] line);
    bit [35:0] region;
    bit [63:0] allowed;
    int        count;
    region = line[41:6];
    if (!region_tag_count.exists(region)) begin
      fail($sformatf("line %h issued for region %h that was never opened", line, region));
      return;
    end
    count = region_tag_count[region];
    if (count > 4) begin
      return;
    end
    if (count == 1 && region_tags[region][5:0] == line[5:0]) begin
      fail($sformatf("line %h issued is the trigger line of its region", line));
    end
    allowed = 64'd0;
    for (int index = 0; index < count; index++) begin
      allowed |= tag_union[region_tags[region][index*22 +: 22]];
    end
    if (!allowed[line[5:0]]) begin
      fail($sformatf("line %h issued that no generation under the region's trigger accessed", line));
    end
  endfunction

  // ==========================================================================
  // Exact issue checker
  // ==========================================================================

  class expect_entry;
    lookup_t   request;
    int        base;
    int        threshold;
    int        cap;
    int        other_cap;
    int        optional_line;
    bit        may_be_absent;
    bit        allow_partial;
    bit        resolved;
    bit [63:0] candidate [$];
    int        candidate_applied [$];
    bit [63:0] seen;
  endclass

  pfe_ref_model model;
  longint       dut_base   [COUNTERS];
  longint       model_base [COUNTERS];
  bit           model_on            = 1'b0;
  bit           exact_on            = 1'b0;
  bit           may_be_absent       = 1'b0;
  int           optional_line       = -1;
  int           optional_absent     = 0;
  int           optional_without    = 0;
  bit           allow_partial       = 1'b0;
  int           partial_found       = 0;
  int           committed_trainings = 0;
  longint       model_lookups       = 0;
  longint       exact_nonempty      = 0;
  longint       exact_entries       = 0;
  expect_entry  expected [$];
  expect_entry  current;
  int           set_floor [int];

  function automatic void add_candidate(expect_entry entry, bit [63:0] footprint, int applied);
    entry.candidate.push_back(footprint);
    entry.candidate_applied.push_back(applied);
  endfunction

  // Candidates are the predictions from the set as left by each prefix of the
  // trainings that may have been written before the lookup read it.
  function automatic void resolve(expect_entry entry);
    bit [8:0]  set;
    bit [63:0] footprint;
    int        applied;
    if (entry.resolved) begin
      return;
    end
    entry.resolved = 1'b1;
    set = set_index(entry.request.pc, entry.request.offset);
    applied = entry.base;
    while (1) begin
      footprint = model.predict(entry.request, entry.threshold, applied);
      add_candidate(entry, apply_cap(footprint, entry.cap), applied);
      if (entry.optional_line >= 0 && footprint[entry.optional_line]) begin
        footprint[entry.optional_line] = 1'b0;
        add_candidate(entry, apply_cap(footprint, entry.cap), applied);
      end
      if (entry.other_cap >= 0) begin
        add_candidate(entry, apply_cap(footprint, entry.other_cap), applied);
      end
      begin
        int next_applied;
        next_applied = -1;
        for (int index = 0; index < model.set_log[set].size(); index++) begin
          if (next_applied < 0 && model.set_log[set][index].sequence_number >= applied) begin
            next_applied = model.set_log[set][index].sequence_number + 1;
          end
        end
        if (next_applied < 0) begin
          break;
        end
        applied = next_applied;
      end
    end
    if (entry.may_be_absent) begin
      add_candidate(entry, 64'd0, -1);
    end
  endfunction

  function automatic int lowest_line(bit [63:0] mask);
    for (int line = 0; line < 64; line++) begin
      if (mask[line]) begin
        return line;
      end
    end
    return -1;
  endfunction

  function automatic bit continues(bit [63:0] candidate, bit [63:0] seen,
                                   bit [5:0] offset0, bit second_valid, bit [5:0] offset1);
    bit [63:0] rest;
    int        first;
    int        second;
    rest  = candidate & ~seen;
    first = lowest_line(rest);
    if (first < 0 || first != offset0) begin
      return 1'b0;
    end
    rest[first] = 1'b0;
    second = lowest_line(rest);
    if (second_valid) begin
      return second >= 0 && second == offset1;
    end
    return second < 0;
  endfunction

  // A generation that ended early and reopened may have trained only part
  // of its lines; such an entry accepts any ascending subset of a candidate.
  function automatic bit within_candidate(bit [63:0] candidate, bit [63:0] seen,
                                bit [5:0] offset0, bit second_valid, bit [5:0] offset1);
    if (!candidate[offset0] || (second_valid && (!candidate[offset1] || offset1 <= offset0))) begin
      return 1'b0;
    end
    return (seen >> offset0) == 64'd0;
  endfunction

  function automatic bit filter_entry(expect_entry entry, bit [5:0] offset0, bit second_valid, bit [5:0] offset1);
    bit [63:0] kept [$];
    int        kept_applied [$];
    for (int index = 0; index < entry.candidate.size(); index++) begin
      if (continues(entry.candidate[index], entry.seen, offset0, second_valid, offset1) ||
          (entry.allow_partial && within_candidate(entry.candidate[index], entry.seen, offset0, second_valid, offset1))) begin
        kept.push_back(entry.candidate[index]);
        kept_applied.push_back(entry.candidate_applied[index]);
      end
    end
    if (kept.size() == 0) begin
      return 1'b0;
    end
    entry.candidate         = kept;
    entry.candidate_applied = kept_applied;
    entry.seen[offset0]     = 1'b1;
    if (second_valid) begin
      entry.seen[offset1] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic string candidates_text(expect_entry entry);
    string text;
    text = "";
    for (int index = 0; index < entry.candidate.size(); index++) begin
      text = {text, $sformatf(" %h", entry.candidate[index])};
    end
    return text;
  endfunction

  // Checks that the lines seen form one candidate, and that lookups of one
  // set never see an older state than an earlier lookup of that set saw.
  function automatic void finish_entry(expect_entry entry);
    int       low;
    int       high;
    int       set;
    bit       found;
    found = 1'b0;
    low   = 1 << 30;
    high  = -1;
    for (int index = 0; index < entry.candidate.size(); index++) begin
      if (entry.candidate[index] == entry.seen) begin
        found = 1'b1;
        if (entry.candidate_applied[index] >= 0) begin
          if (entry.candidate_applied[index] < low) low = entry.candidate_applied[index];
          if (entry.candidate_applied[index] > high) high = entry.candidate_applied[index];
        end
      end
    end
    if (!found && entry.allow_partial && entry.seen != 64'd0) begin
      for (int index = 0; index < entry.candidate.size(); index++) begin
        if ((entry.seen & ~entry.candidate[index]) == 64'd0) begin
          found = 1'b1;
        end
      end
      if (found) begin
        partial_found++;
      end
    end
    if (!found) begin
      fail($sformatf("region %h: lines issued %h, expected one of%s",
                     entry.request.region, entry.seen, candidates_text(entry)));
    end else if (!entry.may_be_absent && high >= 0) begin
      set = set_index(entry.request.pc, entry.request.offset);
      if (set_floor.exists(set) && high < set_floor[set]) begin
        fail($sformatf("region %h: lookup saw set %0d older than an earlier lookup did", entry.request.region, set));
      end
      if (!set_floor.exists(set) || low > set_floor[set]) begin
        set_floor[set] = low;
      end
    end
    if (entry.seen != 64'd0) begin
      exact_nonempty++;
    end
    if (entry.optional_line >= 0) begin
      if (entry.seen == 64'd0) begin
        optional_absent++;
      end else if (!entry.seen[entry.optional_line]) begin
        optional_without++;
      end
    end
    exact_entries++;
  endfunction

  function automatic void exact_transfer(bit [41:0] line0, bit second_valid, bit [41:0] line1);
    bit [35:0]   region;
    expect_entry entry;
    region = line0[41:6];
    if (current != null) begin
      if (current.request.region == region && filter_entry(current, line0[5:0], second_valid, line1[5:0])) begin
        return;
      end
      finish_entry(current);
      current = null;
    end
    while (expected.size() > 0) begin
      entry = expected.pop_front();
      resolve(entry);
      if (entry.request.region == region) begin
        if (!filter_entry(entry, line0[5:0], second_valid, line1[5:0])) begin
          fail($sformatf("region %h: first lines %h/%0d/%h, expected one of%s",
                         region, line0[5:0], second_valid, line1[5:0], candidates_text(entry)));
          entry.seen = 64'd1 << line0[5:0];
        end
        current = entry;
        return;
      end
      entry.seen = 64'd0;
      finish_entry(entry);
    end
    fail($sformatf("line %h issued with no prediction expected for its region", line0));
  endfunction

  // Closes the expectation list once the port has been quiet
  function automatic void exact_finish();
    expect_entry entry;
    if (current != null) begin
      finish_entry(current);
      current = null;
    end
    while (expected.size() > 0) begin
      entry = expected.pop_front();
      resolve(entry);
      entry.seen = 64'd0;
      finish_entry(entry);
    end
  endfunction

  function automatic void exact_clear();
    expected.delete();
    current = null;
    set_floor.delete();
  endfunction

  // ==========================================================================
  // clk_llc monitor
  // ==========================================================================

  function automatic void on_llc_reset_acted();
    tracker_clear();
    model.reset();
    exact_clear();
    committed_trainings = 0;
    model_lookups       = 0;
    exact_nonempty      = 0;
    exact_entries       = 0;
    tally_certain       = 0;
    tally_uncertain     = 0;
    tally_lines         = 0;
    tally_transfers     = 0;
    pf_held             = 1'b0;
    clearing_watch      = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      dut_base[index]   = 0;
      model_base[index] = 0;
    end
    reset_shadows();
  endfunction

  function automatic void on_transfer();
    tally_transfers++;
    tally_lines += pf_line1_valid ? 2 : 1;
    if (pf_line1_valid) begin
      if (pf_line1[41:6] != pf_line0[41:6] || pf_line1[5:0] <= pf_line0[5:0]) begin
        fail($sformatf("pf_line1 %h does not follow pf_line0 %h in the same region", pf_line1, pf_line0));
      end
    end
    loose_check_line(pf_line0);
    if (pf_line1_valid) begin
      loose_check_line(pf_line1);
    end
    if (exact_on) begin
      exact_transfer(pf_line0, pf_line1_valid, pf_line1);
    end
    last_transfer_at[pf_line0[41:6]] = llc_cycle;
    if (!issued_lines.exists(pf_line0[41:6])) begin
      issued_lines[pf_line0[41:6]] = 64'd0;
    end
    issued_lines[pf_line0[41:6]][pf_line0[5:0]] = 1'b1;
    if (pf_line1_valid) begin
      issued_lines[pf_line0[41:6]][pf_line1[5:0]] = 1'b1;
    end
    if (log_transfers) begin
      transfer_edges.push_back(llc_cycle);
    end
  endfunction

  function automatic void check_prefetch_port();
    if ($isunknown(pf_valid) || $isunknown(pf_line1_valid)) begin
      fail("pf_valid or pf_line1_valid unknown after reset");
      return;
    end
    if (pf_valid && llc_low_edges >= 6) begin
      fail("pf_valid high while rst_llc_n is asserted");
    end
    if (pf_valid && clearing_watch) begin
      fail($sformatf("pf_valid high %0d cycles after the release, while the pattern table clears", llc_high_edges));
    end
    if (pf_valid && ($isunknown(pf_line0) || (pf_line1_valid && $isunknown(pf_line1)))) begin
      fail("prefetch line unknown while pf_valid is high");
    end
    if (pf_held && llc_low_edges == 0) begin
      if (!pf_valid || pf_line0 !== pf_held_line0 || pf_line1_valid !== pf_held_line1_valid ||
          (pf_held_line1_valid && pf_line1 !== pf_held_line1)) begin
        fail("prefetch request changed or withdrawn before it was taken");
      end
    end
    if (pf_valid) begin
      pf_valid_cycles++;
      if (latency_armed && latency_edge < 0) begin
        latency_edge = llc_cycle;
      end
    end
    if (pf_valid && pf_ready && llc_low_edges < 4) begin
      on_transfer();
    end
    pf_held             = pf_valid && !pf_ready;
    pf_held_line0       = pf_line0;
    pf_held_line1       = pf_line1;
    pf_held_line1_valid = pf_line1_valid;
  endfunction

  // Accesses are certain once the synchronized reset has ended, uncertain
  // in the cycles around a reset edge or an enable change, and ignored
  // while the block is disabled.
  function automatic void observe_inputs();
    bit uncertain;
    bit ignored;
    int count;
    ignored   = (enable_state == 0) || (llc_low_edges >= 6);
    uncertain = (llc_high_edges < certain_edge) || (enable_state == 2);
    count     = int'(acc0_valid) + int'(acc1_valid);
    if (ignored) begin
      return;
    end
    if (uncertain) begin
      tally_uncertain += count;
    end else begin
      tally_certain += count;
    end
    if (acc0_valid) begin
      track_access(acc0_line, acc0_pc, uncertain || keep_every_tag);
    end
    if (acc1_valid) begin
      track_access(acc1_line, acc1_pc, uncertain || keep_every_tag);
    end
    if (evict_valid) begin
      track_evict(evict_line);
    end
    if (model_on && !uncertain) begin
      model.step(acc0_valid, acc0_line, acc0_pc, acc1_valid, acc1_line, acc1_pc, evict_valid, evict_line);
      while (model.lookups.size() > 0) begin
        lookup_t     request;
        expect_entry entry;
        request = model.lookups.pop_front();
        model_lookups++;
        trigger_edge[request.region] = llc_cycle;
        if (exact_on) begin
          entry               = new();
          entry.request       = request;
          entry.base          = committed_trainings;
          entry.threshold     = shadow_threshold;
          entry.cap           = shadow_cap;
          entry.other_cap     = other_cap;
          entry.optional_line = optional_line;
          entry.allow_partial = allow_partial;
          entry.may_be_absent = may_be_absent;
          entry.resolved      = 1'b0;
          entry.seen          = 64'd0;
          expected.push_back(entry);
        end
      end
    end else begin
      if (acc0_valid && !trigger_edge.exists(acc0_line[41:6])) trigger_edge[acc0_line[41:6]] = llc_cycle;
      if (acc1_valid && !trigger_edge.exists(acc1_line[41:6])) trigger_edge[acc1_line[41:6]] = llc_cycle;
    end
  endfunction

  always @(posedge clk_llc) begin
    llc_cycle++;
    if (!rst_llc_n) begin
      llc_low_edges++;
      llc_high_edges = 0;
    end else begin
      llc_high_edges++;
      llc_low_edges = 0;
    end
    if (llc_low_edges >= 6) begin
      judge_llc = 1'b1;
    end
    if (llc_low_edges == 6) begin
      on_llc_reset_acted();
    end
    if (judge_llc) begin
      check_prefetch_port();
    end
    if (rst_llc_n && llc_high_edges == CLEARING_END_EDGE) begin
      model.end_clearing();
      clearing_watch = 1'b0;
    end
    observe_inputs();
  end

  function automatic real test_watchdog_ns(string name);
    case (name)
      "workload":       return 40000.0;
      "idle":           return 20000.0;
      "latency":        return 30000.0;
      "drain":          return 30000.0;
      "config":         return 40000.0;
      "meetings":       return 40000.0;
      "pattern":        return 60000.0;
      "allocation":     return 60000.0;
      "reset_llc":      return 40000.0;
      "reset_cfg":      return 30000.0;
      "reset_crossing": return 80000.0;
      "power_up":       return 20000.0;
      "threshold_zero": return 20000.0;
      "region_burst":   return 20000.0;
      "replaced":       return 30000.0;
      "sustain":        return 180000.0;
      "full_table":     return 180000.0;
      default:          return 1000.0;
    endcase
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // Test sequences are methods, so that each is compiled once however often
  // it is called. Verilator drops an assignment inside a method when a loop
  // that calls a method reads the variable and a later assignment follows,
  // so no variable is assigned again after such a loop; later phases take
  // variables of their own.
  class pfe_tests;

    // Returns after the next rising edge at which staged values were sampled
    task next_cycle();
      @(negedge clk_llc);
      @(posedge clk_llc);
      #0.05;
    endtask

    task idle(int cycles);
      repeat (cycles) next_cycle();
    endtask

    task cfg_wait(int id, int timeout_cycles = 800);
      int waited;
      waited = 0;
      while (!cfg_done.exists(id) && waited < timeout_cycles) begin
        @(posedge clk_cfg);
        #0.05;
        waited++;
      end
      if (!cfg_done.exists(id)) begin
        fail($sformatf("no response to configuration request %0d", id));
      end
    endtask

    // ==========================================================================
    // Register access
    // ==========================================================================


    task read_register(bit [7:0] address, output bit [31:0] value);
      int id;
      id = cfg_issue(1'b0, address, 32'd0);
      cfg_wait(id);
      value = 32'd0;
      if (!cfg_done.exists(id)) begin
        return;
      end
      if (!cfg_good(id)) begin
        fail($sformatf("read of register %h answered with error or lost", address));
      end
      value = cfg_data[id];
    endtask

    task write_register(bit [7:0] address, bit [31:0] value);
      int id;
      if (address == REG_CTRL) begin
        enable_state = 2;
      end
      if (address == REG_BURST_CAP) begin
        other_cap = shadow_cap;
      end
      id = cfg_issue(1'b1, address, value);
      cfg_wait(id);
      if (!cfg_good(id)) begin
        fail($sformatf("write of register %h answered with error or lost", address));
      end
      case (address)
        REG_CTRL:      enable_state     = value[0];
        REG_THRESHOLD: shadow_threshold = value[4:0];
        REG_BURST_CAP: shadow_cap       = value[6:0];
        default: ;
      endcase
      other_cap = -1;
    endtask

    task expect_register(bit [7:0] address, bit [31:0] expected, string where);
      bit [31:0] value;
      read_register(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
      end
    endtask

    // All counters, requested together so that the endpoint works back to back
    task read_counters(output longint values [COUNTERS]);
      int ids [COUNTERS];
      for (int index = 0; index < COUNTERS; index++) begin
        ids[index] = cfg_issue(1'b0, REG_COUNTERS + 8'(index), 32'd0);
      end
      for (int index = 0; index < COUNTERS; index++) begin
        cfg_wait(ids[index]);
        values[index] = 0;
        if (!cfg_good(ids[index])) begin
          fail($sformatf("counter %s read failed", counter_name[index]));
        end else begin
          values[index] = cfg_data[ids[index]];
        end
      end
    endtask

    task read_counter(int index, output longint value);
      bit [31:0] word;
      read_register(REG_COUNTERS + 8'(index), word);
      value = word;
    endtask

    task print_counters(longint values [COUNTERS]);
      string text;
      text = "";
      for (int index = 0; index < COUNTERS; index++) begin
        text = {text, $sformatf(" %s=%0d", counter_name[index], values[index])};
      end
      note({"counters", text});
    endtask

    // ==========================================================================
    // Stimulus helpers
    // ==========================================================================

    bit [29:0] region_counter = 30'h0001_2345;

    // Region numbers are unique within a run: the upper 30 bits never repeat.
    function bit [35:0] fresh_region();
      region_counter = region_counter + 30'd1;
      return {region_counter ^ 30'h2A5_C3F0, 6'(random_below(64))};
    endfunction

    function bit [35:0] region_with_hash(bit [5:0] hash);
      bit [35:0] region;
      region      = fresh_region();
      region[5:0] = region[5:0] ^ region_hash(region) ^ hash;
      return region;
    endfunction

    function bit [15:0] pc_for_set(bit [8:0] set, bit [5:0] offset, bit [6:0] upper);
      bit [15:0] pc;
      pc[15:9] = upper;
      pc[8:0]  = set ^ {2'b00, upper} ^ {offset, 3'b000};
      return pc;
    endfunction

    function bit [41:0] line_of(bit [35:0] region, int offset);
      return {region, 6'(offset)};
    endfunction

    function bit [63:0] random_lines(int count, int keep);
      bit [63:0] lines;
      lines       = 64'd0;
      lines[keep] = 1'b1;
      while (count_lines(lines) < count) begin
        lines[random_below(64)] = 1'b1;
      end
      return lines;
    endfunction

    function int random_line_of(bit [63:0] lines);
      int pick;
      pick = random_below(count_lines(lines));
      for (int line = 0; line < 64; line++) begin
        if (lines[line]) begin
          if (pick == 0) begin
            return line;
          end
          pick--;
        end
      end
      return 0;
    endfunction

    // Opens a region, accesses its lines two a cycle and evicts it in the
    // cycle after the last access.
    task run_generation(bit [35:0] region, bit [15:0] pc, int trigger, bit [63:0] lines);
      bit [63:0] rest;
      int        line;
      stage_access(0, line_of(region, trigger), pc);
      next_cycle();
      rest = lines & ~(64'd1 << trigger);
      while (rest != 64'd0) begin
        line = lowest_line(rest);
        rest[line] = 1'b0;
        stage_access(0, line_of(region, line), 16'(random32()));
        if (rest != 64'd0) begin
          line = lowest_line(rest);
          rest[line] = 1'b0;
          stage_access(1, line_of(region, line), 16'(random32()));
        end
        next_cycle();
      end
      stage_evict(line_of(region, random_below(64)));
      next_cycle();
    endtask

    typedef struct {
      bit [35:0] region;
      bit [15:0] pc;
      bit [5:0]  offset;
      int        optional_line;
    } tag_t;

    function tag_t make_tag(bit [35:0] region, bit [15:0] pc, int offset);
      tag_t tag;
      tag.region        = region;
      tag.pc            = pc;
      tag.offset        = 6'(offset);
      tag.optional_line = -1;
      return tag;
    endfunction

    // Lines the model predicts now for a fresh region under a tag
    function int predicted_lines(tag_t tag);
      lookup_t request;
      request.region = tag.region;
      request.pc     = tag.pc;
      request.offset = tag.offset;
      request.hash   = region_hash(tag.region);
      return count_lines(apply_cap(model.predict(request, shadow_threshold, model.training_count), shadow_cap));
    endfunction

    // Probes send one access each, to a fresh region with the tag's hash, and
    // evict it two cycles later, so that the probe generation is never trained.
    task run_probes(tag_t tags [$]);
      bit [35:0] opened [$];
      int        spacing;
      tag_t      probe;
      foreach (tags[index]) begin
        probe        = tags[index];
        probe.region = region_with_hash(region_hash(tags[index].region));
        spacing      = (predicted_lines(probe) + 1) / 2;
        optional_line = probe.optional_line;
        stage_access(0, line_of(probe.region, probe.offset), probe.pc);
        opened.push_back(probe.region);
        if (opened.size() > 2) begin
          stage_evict(line_of(opened.pop_front(), 0));
        end
        next_cycle();
        repeat (spacing > 1 ? spacing - 1 : 0) begin
          if (opened.size() > 2) begin
            stage_evict(line_of(opened.pop_front(), 0));
          end
          next_cycle();
        end
      end
      optional_line = -1;
      while (opened.size() > 0) begin
        stage_evict(line_of(opened.pop_front(), 0));
        next_cycle();
      end
    endtask

    task probe_one(tag_t tag);
      tag_t tags [$];
      tags.push_back(tag);
      run_probes(tags);
    endtask

    // ==========================================================================
    // Quiet points and counter checks
    // ==========================================================================

    // Waits for the end of the pattern table clearing after a release
    task wait_clearing();
      while (rst_llc_n && llc_high_edges <= CLEARING_END_EDGE) begin
        next_cycle();
      end
    endtask

    // A port that is quiet while the pattern table clears shows nothing, so
    // the count starts after the clearing.
    task wait_quiet(int quiet_cycles = 48);
      int quiet;
      int waited;
      wait_clearing();
      quiet  = 0;
      waited = 0;
      while (quiet < quiet_cycles && waited < 30000) begin
        next_cycle();
        waited++;
        quiet = (pf_valid === 1'b1) ? 0 : quiet + 1;
      end
      if (quiet < quiet_cycles) begin
        fail("prefetch port never went quiet");
      end
    endtask

    function void model_counts(output longint values [COUNTERS]);
      values[C_ACCESSES]     = model.accesses;
      values[C_UPDATE_DROPS] = 0;
      values[C_TRIGGERS]     = model.triggers;
      values[C_LOOKUP_DROPS] = model.lookup_drops;
      values[C_LOOKUPS]      = model_lookups;
      values[C_PREDICTIONS]  = exact_nonempty;
      values[C_BURST_DROPS]  = 0;
      values[C_LINES]        = tally_lines;
      values[C_GENERATIONS]  = model.generations;
      values[C_TRAININGS]    = model.trainings;
      values[C_TRAIN_DROPS]  = model.train_drops;
      values[C_EVICTIONS]    = model.evictions;
    endfunction

    task rebase();
      longint values [COUNTERS];
      read_counters(values);
      dut_base = values;
      model_counts(values);
      model_base = values;
      committed_trainings = model.training_count;
    endtask

    // Waits until the engine has written every training the model expects
    task wait_trainings();
      longint value;
      longint wanted;
      int     polls;
      wanted = model.trainings - model_base[C_TRAININGS] + dut_base[C_TRAININGS];
      polls  = 0;
      read_counter(C_TRAININGS, value);
      while (value < wanted && polls < 40) begin
        idle(32);
        read_counter(C_TRAININGS, value);
        polls++;
      end
      if (value != wanted) begin
        fail($sformatf("TRAININGS is %0d, the model expects %0d", value, wanted));
      end
    endtask

    // Exact quiet point: every prediction issued, every training written,
    // and every counter as the model counts it. A counter in `free` is only
    // printed.
    task sync_point(string where, bit [COUNTERS-1:0] free = '0);
      longint values   [COUNTERS];
      longint expected [COUNTERS];
      wait_quiet();
      exact_finish();
      wait_trainings();
      read_counters(values);
      model_counts(expected);
      for (int index = 0; index < COUNTERS; index++) begin
        if (!free[index] && values[index] - dut_base[index] != expected[index] - model_base[index]) begin
          fail($sformatf("%s: %s advanced by %0d, expected %0d", where, counter_name[index],
                         values[index] - dut_base[index], expected[index] - model_base[index]));
        end
      end
      dut_base   = values;
      model_base = expected;
      committed_trainings = model.training_count;
    endtask

    // Writes every counter, which clears it, with the port idle
    task clear_counters();
      int ids [COUNTERS];
      for (int index = 0; index < COUNTERS; index++) begin
        ids[index] = cfg_issue(1'b1, REG_COUNTERS + 8'(index), random32());
      end
      for (int index = 0; index < COUNTERS; index++) begin
        cfg_wait(ids[index]);
        if (!cfg_good(ids[index])) begin
          fail($sformatf("clear of %s failed", counter_name[index]));
        end
      end
      tally_certain   = 0;
      tally_uncertain = 0;
      tally_lines     = 0;
      tally_transfers = 0;
    endtask

    // ==========================================================================
    // Reset sequences
    // ==========================================================================

    // Both resets are held from time 0 and released after their lengths
    task power_up(int llc_cycles, int cfg_cycles);
      fork
        begin
          repeat (llc_cycles) @(negedge clk_llc);
          rst_llc_n = 1'b1;
        end
        begin
          repeat (cfg_cycles) @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
      join
      idle(24);
    endtask

    task reset_llc(int cycles);
      @(negedge clk_llc);
      rst_llc_n = 1'b0;
      repeat (cycles) @(negedge clk_llc);
      rst_llc_n = 1'b1;
    endtask

    task reset_cfg(int cycles);
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      repeat (cycles) @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
    endtask

    // Traffic starts once the pattern table has been cleared
    task start_run();
      bit [31:0] status_clearing;
      bit [31:0] status_cleared;
      power_up(320, 8);
      read_register(REG_STATUS, status_clearing);
      if (status_clearing !== 32'd1) begin
        fail($sformatf("STATUS reads %h %0d cycles after a reset of the minimum length, expected 1 while the pattern table clears",
                       status_clearing, llc_high_edges));
      end
      wait_clearing();
      read_register(REG_STATUS, status_cleared);
      if (status_cleared !== 32'd0) begin
        fail($sformatf("STATUS reads %h %0d cycles after the release, the pattern table still clearing",
                       status_cleared, llc_high_edges));
      end
    endtask

    // Exact mode from here on, with counter bases taken now
    task start_exact();
      model_on = 1'b1;
      exact_on = 1'b1;
      rebase();
    endtask

    // ==========================================================================
    // Traffic
    // ==========================================================================

    typedef struct {
      bit [15:0] pc;
      bit [5:0]  offset;
      bit [63:0] lines;
    } pattern_t;

    pattern_t patterns [$];

    function void make_patterns(int count, int lines_each, int lines_other = 0);
      pattern_t pattern;
      patterns.delete();
      for (int index = 0; index < count; index++) begin
        pattern.pc     = 16'(random32());
        pattern.offset = 6'(random_below(64));
        pattern.lines  = random_lines((lines_other > 0 && index % 2 == 1) ? lines_other : lines_each, pattern.offset);
        patterns.push_back(pattern);
      end
    endfunction

    longint traffic_regions   = 0;
    longint traffic_evictions = 0;
    bit     traffic_stop      = 1'b0;

    // One new region a cycle on a random port, one access on the other port to
    // a region opened within `window` cycles, and evictions of regions that
    // left the window. Regions are never accessed after leaving the window.
    task run_traffic(int cycles, int evict_percent, int window, bit one_set = 1'b0);
      bit [35:0] recent_region  [$];
      int        recent_pattern [$];
      longint    recent_opened  [$];
      bit [35:0] evict_queue    [$];
      bit [35:0] region;
      int        pattern;
      int        port;
      int        pick;
      for (int cycle = 0; cycle < cycles && !traffic_stop; cycle++) begin
        pattern = one_set ? 0 : random_below(patterns.size());
        region  = fresh_region();
        port    = random_below(2);
        stage_access(port, line_of(region, patterns[pattern].offset), patterns[pattern].pc);
        traffic_regions++;
        if (recent_region.size() > 0) begin
          pick = random_below(recent_region.size());
          stage_access(1 - port, line_of(recent_region[pick], random_line_of(patterns[recent_pattern[pick]].lines)),
                       16'(random32()));
        end else begin
          stage_access(1 - port, line_of(region, random_line_of(patterns[pattern].lines)), 16'(random32()));
        end
        while (recent_region.size() > 0 && cycle - recent_opened[0] >= window) begin
          if (random_below(100) < evict_percent) begin
            evict_queue.push_back(recent_region[0]);
          end
          void'(recent_region.pop_front());
          void'(recent_pattern.pop_front());
          void'(recent_opened.pop_front());
        end
        if (evict_queue.size() > 0) begin
          stage_evict(line_of(evict_queue.pop_front(), random_below(64)));
          traffic_evictions++;
        end
        recent_region.push_back(region);
        recent_pattern.push_back(pattern);
        recent_opened.push_back(cycle);
        next_cycle();
      end
      while (evict_queue.size() > 0) begin
        stage_evict(line_of(evict_queue.pop_front(), random_below(64)));
        traffic_evictions++;
        next_cycle();
      end
    endtask

    // A generation may end before its eviction notice, by retirement or
    // replacement at a memory's pointer; a later access then reopens it.
    // Every region opened counts, and no notice counts twice.
    function void check_early_endings(string where, longint values [COUNTERS], longint opened, longint notices);
      if (values[C_TRIGGERS] < opened) begin
        fail($sformatf("%s: TRIGGERS = %0d, regions opened %0d", where, values[C_TRIGGERS], opened));
      end
      if (values[C_EVICTIONS] > notices) begin
        fail($sformatf("%s: EVICTIONS = %0d, notices sent %0d", where, values[C_EVICTIONS], notices));
      end
      note($sformatf("%s: %0d generations ended before their eviction notice, %0d regions reopened", where,
                     notices - values[C_EVICTIONS], values[C_TRIGGERS] - opened));
    endfunction

    // Loose quiet point: counter identities that hold under any contention
    task check_invariants(string where, output longint values [COUNTERS]);
      wait_quiet(64);
      idle(200);
      read_counters(values);
      print_counters(values);
      if (values[C_ACCESSES] + values[C_UPDATE_DROPS] < tally_certain ||
          values[C_ACCESSES] + values[C_UPDATE_DROPS] > tally_certain + tally_uncertain) begin
        fail($sformatf("%s: ACCESSES + UPDATE_DROPS = %0d, accesses sent %0d (+%0d uncertain)", where,
                       values[C_ACCESSES] + values[C_UPDATE_DROPS], tally_certain, tally_uncertain));
      end
      if (values[C_LOOKUPS] + values[C_LOOKUP_DROPS] != values[C_TRIGGERS]) begin
        fail($sformatf("%s: LOOKUPS + LOOKUP_DROPS = %0d, TRIGGERS = %0d", where,
                       values[C_LOOKUPS] + values[C_LOOKUP_DROPS], values[C_TRIGGERS]));
      end
      if (values[C_LINES] != tally_lines) begin
        fail($sformatf("%s: LINES = %0d, lines transferred %0d", where, values[C_LINES], tally_lines));
      end
      if (values[C_PREDICTIONS] > values[C_LOOKUPS] || values[C_BURST_DROPS] > values[C_PREDICTIONS]) begin
        fail($sformatf("%s: PREDICTIONS or BURST_DROPS exceeds its source", where));
      end
      if (values[C_TRAININGS] + values[C_TRAIN_DROPS] > values[C_GENERATIONS] ||
          values[C_EVICTIONS] > values[C_GENERATIONS]) begin
        fail($sformatf("%s: generation counters inconsistent", where));
      end
      if (values[C_TRIGGERS] > values[C_ACCESSES] + values[C_UPDATE_DROPS]) begin
        fail($sformatf("%s: more TRIGGERS than accesses", where));
      end
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    // --------------------------------------------------------------------------
    // Sustained workload
    // --------------------------------------------------------------------------

    task test_workload();
      localparam int WINDOW = 4000;
      longint values [COUNTERS];
      longint regions_before;
      longint evictions_before;
      longint window_start;
      int     occupancy [];
      int     full_cycles;
      int     level;
      longint enter;
      longint leave;

      start_run();
      make_patterns(48, 2, 3);

      // Warm-up fills the accumulation table and trains the pattern table
      run_traffic(1500, 50, 16);
      check_invariants("warm-up", values);
      clear_counters();
      idle(8);

      regions_before   = traffic_regions;
      evictions_before = traffic_evictions;
      pf_valid_cycles  = 0;
      window_start     = llc_cycle + 1;
      trigger_edge.delete();
      last_transfer_at.delete();
      figure_real("workload_start_ns", $realtime);
      run_traffic(WINDOW, 50, 16);
      figure_real("workload_end_ns", $realtime);
      check_invariants("workload", values);

      check_early_endings("workload", values, traffic_regions - regions_before, traffic_evictions - evictions_before);

      figure_real("accesses_per_cycle", real'(values[C_ACCESSES]) / WINDOW);
      figure_real("lookups_per_cycle", real'(values[C_LOOKUPS]) / WINDOW);

      // Burst-queue occupancy, estimated from each trigger plus the six cycles
      // to the queue write and the last transfer of its footprint
      occupancy = new[WINDOW + 2000];
      foreach (last_transfer_at[region]) begin
        if (trigger_edge.exists(region)) begin
          enter = trigger_edge[region] + 6 - window_start;
          leave = last_transfer_at[region] - window_start;
          if (enter < 0) enter = 0;
          for (longint cycle = enter; cycle <= leave && cycle < WINDOW + 2000; cycle++) begin
            occupancy[cycle]++;
          end
        end
      end
      full_cycles = 0;
      for (int cycle = 0; cycle < WINDOW; cycle++) begin
        if (occupancy[cycle] >= 16) begin
          full_cycles++;
        end
      end

      note($sformatf("window %0d cycles: accesses %0d, update drops %0d, lookups %0d, lookup drops %0d",
                     WINDOW, values[C_ACCESSES], values[C_UPDATE_DROPS], values[C_LOOKUPS], values[C_LOOKUP_DROPS]));
      note($sformatf("generations ended %0d, trained %0d, share trained %0.3f, training drops %0d",
                     values[C_GENERATIONS], values[C_TRAININGS],
                     values[C_GENERATIONS] == 0 ? 0.0 : real'(values[C_TRAININGS]) / values[C_GENERATIONS],
                     values[C_TRAIN_DROPS]));
      note($sformatf("trainings per cycle %0.3f", real'(values[C_TRAININGS]) / WINDOW));
      note($sformatf("lines issued per cycle %0.3f, predictions %0d, burst drops %0d",
                     real'(values[C_LINES]) / WINDOW, values[C_PREDICTIONS], values[C_BURST_DROPS]));
      note($sformatf("cycles with pf_valid high %0d, cycles with the burst queue estimated full %0d",
                     pf_valid_cycles, full_cycles));
      print_endings("workload", traffic_regions - regions_before, values);
    endtask

    // --------------------------------------------------------------------------
    // Sustained rate without dropped updates
    // --------------------------------------------------------------------------

    localparam int SIGNATURES = 32;

    // Signatures with distinct sets at offset 3, even ones in bank 0
    function void spread_signatures(output bit [15:0] signature [SIGNATURES]);
      bit [8:0] set;
      bit       distinct;
      for (int index = 0; index < SIGNATURES; index++) begin
        distinct = 1'b0;
        while (!distinct) begin
          set              = {8'(random32()), 1'(index % 2)};
          signature[index] = pc_for_set(set, 6'd3, 7'(random32()));
          distinct         = 1'b1;
          for (int other = 0; other < index; other++) begin
            if (set_index(signature[other], 6'd3) == set) begin
              distinct = 1'b0;
            end
          end
        end
      end
    endfunction

    // acc0 opens a new region in every cycle, at one of four trigger offsets
    // and under one of 32 PC signatures with 16 sets in each bank. acc1 hits
    // a random line of one of the 15 regions opened before, under that
    // region's signature, and each region is evicted 16 cycles after it
    // opened, so that acc1 never reaches an ended generation. At two accesses
    // and one lookup a cycle no hit update may be dropped (Interface, section
    // 3.4), and every access counts in ACCESSES.
    task test_sustain();
      localparam int CYCLES     = 150000;
      localparam int REACH      = 15;
      localparam int HISTORY    = 32;
      int        trigger_offsets [4] = '{3, 19, 35, 51};
      bit [15:0] signature [SIGNATURES];
      bit [35:0] history_region [HISTORY];
      bit [15:0] history_pc     [HISTORY];
      bit [35:0] region;
      bit [15:0] pc;
      int        back;
      int        older;
      longint    sent;
      longint    values [COUNTERS];

      start_run();
      write_register(REG_THRESHOLD, 32'd0);
      spread_signatures(signature);

      // Two accesses a cycle
      sent = 0;
      figure_real("sustain_start_ns", $realtime);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        region = fresh_region();
        pc     = signature[random_below(SIGNATURES)];
        stage_access(0, line_of(region, trigger_offsets[random_below(4)]), pc);
        sent++;
        if (cycle > 0) begin
          back  = 1 + random_below(cycle < REACH ? cycle : REACH);
          older = (cycle - back) % HISTORY;
          stage_access(1, line_of(history_region[older], random_below(64)), history_pc[older]);
          sent++;
        end
        if (cycle > REACH) begin
          stage_evict(line_of(history_region[(cycle - REACH - 1) % HISTORY], random_below(64)));
        end
        history_region[cycle % HISTORY] = region;
        history_pc[cycle % HISTORY]     = pc;
        next_cycle();
      end
      figure_real("sustain_end_ns", $realtime);

      // The last 16 regions, one a cycle
      for (int opened = CYCLES - REACH - 1; opened < CYCLES; opened++) begin
        stage_evict(line_of(history_region[opened % HISTORY], random_below(64)));
        next_cycle();
      end

      check_invariants("sustain", values);
      check_early_endings("sustain", values, CYCLES, CYCLES);
      if (sent != tally_certain) begin
        fail($sformatf("sustain: %0d accesses staged, %0d seen at the ports", sent, tally_certain));
      end
      if (values[C_UPDATE_DROPS] != 0) begin
        fail($sformatf("sustain: UPDATE_DROPS = %0d at two accesses a cycle, expected 0", values[C_UPDATE_DROPS]));
      end
      if (values[C_ACCESSES] != sent) begin
        fail($sformatf("sustain: ACCESSES = %0d, accesses sent %0d", values[C_ACCESSES], sent));
      end
      if (values[C_LOOKUP_DROPS] != 0) begin
        fail($sformatf("sustain: LOOKUP_DROPS = %0d at one lookup a cycle, expected 0", values[C_LOOKUP_DROPS]));
      end
      if (values[C_LOOKUPS] != values[C_TRIGGERS]) begin
        fail($sformatf("sustain: LOOKUPS = %0d, TRIGGERS = %0d", values[C_LOOKUPS], values[C_TRIGGERS]));
      end

      $display("SUSTAIN seed=%0d cycles=%0d sent=%0d accesses=%0d accesses_per_cycle=%0.5f lookups=%0d triggers=%0d update_drops=%0d lookup_drops=%0d",
               seed, CYCLES, sent, values[C_ACCESSES], real'(values[C_ACCESSES]) / CYCLES, values[C_LOOKUPS],
               values[C_TRIGGERS], values[C_UPDATE_DROPS], values[C_LOOKUP_DROPS]);
      print_endings("sustain", CYCLES, values);
    endtask

    // --------------------------------------------------------------------------
    // Sustained rate with the table full
    // --------------------------------------------------------------------------

    localparam int FULL_TABLE_CYCLES  = 50000;
    localparam int FULL_TABLE_REACH   = 15;
    localparam int FULL_TABLE_HISTORY = 256;

    bit [15:0] full_table_signature [SIGNATURES];
    bit [35:0] full_table_region    [FULL_TABLE_HISTORY];
    bit [15:0] full_table_pc        [FULL_TABLE_HISTORY];
    longint    full_table_opened    = 0;
    longint    full_table_noticed   = 0;

    // The workload of run sustain, but regions are evicted late or never, so
    // the table stays full and new regions take entries that retirement or
    // replacement frees. Each round runs 50,000 cycles with the counters
    // cleared before it: no notices, then each region noticed ENTRIES - 9
    // cycles after it opened, then ENTRIES cycles after. The rounds continue
    // one sequence of regions with the port idle between them, so acc1 and
    // the notices early in a round reach regions of the round before, and
    // every round starts with the table full. A round's last regions stay
    // live into the next round, and the last round's stay live at the end.
    // A round therefore ends generations of the round before and leaves some
    // of its own open, but never more than ENTRIES either way.
    task test_full_table();
      int entries;

      start_run();
      entries = table_entries;
      if (entries >= FULL_TABLE_HISTORY) begin
        fail($sformatf("full_table: %0d entries, the run keeps %0d regions", entries, FULL_TABLE_HISTORY));
        return;
      end
      write_register(REG_THRESHOLD, 32'd0);
      spread_signatures(full_table_signature);
      keep_every_tag = 1'b1;

      full_table_round("no_evictions", 0, entries);
      full_table_round($sformatf("evictions_after_%0d", entries - 9), entries - 9, entries);
      full_table_round($sformatf("evictions_after_%0d", entries), entries, entries);
    endtask

    // One round, with notices `distance` cycles after a region opened, or
    // none at 0
    task full_table_round(string round, int distance, int entries);
      int        trigger_offsets [4] = '{3, 19, 35, 51};
      string     where;
      bit [35:0] region;
      bit [15:0] pc;
      longint    first;
      longint    index;
      longint    target;
      int        back;
      int        older;
      longint    sent;
      longint    notices;
      longint    first_notices;
      longint    values [COUNTERS];

      where = {"full_table ", round};
      clear_counters();
      first         = full_table_opened;
      sent          = 0;
      notices       = 0;
      first_notices = 0;
      figure_real({"full_table_", round, "_start_ns"}, $realtime);
      for (int cycle = 0; cycle < FULL_TABLE_CYCLES; cycle++) begin
        index  = first + cycle;
        region = fresh_region();
        pc     = full_table_signature[random_below(SIGNATURES)];
        stage_access(0, line_of(region, trigger_offsets[random_below(4)]), pc);
        sent++;
        if (index > 0) begin
          back  = 1 + random_below(index < FULL_TABLE_REACH ? int'(index) : FULL_TABLE_REACH);
          older = int'((index - back) % FULL_TABLE_HISTORY);
          stage_access(1, line_of(full_table_region[older], random_below(64)), full_table_pc[older]);
          sent++;
        end

        // A region noticed in an earlier round can no longer be in the
        // table, so only first notices are counted
        if (distance > 0 && index >= distance) begin
          target = index - distance;
          stage_evict(line_of(full_table_region[target % FULL_TABLE_HISTORY], random_below(64)));
          notices++;
          if (target >= full_table_noticed) begin
            first_notices++;
            full_table_noticed = target + 1;
          end
        end
        full_table_region[index % FULL_TABLE_HISTORY] = region;
        full_table_pc[index % FULL_TABLE_HISTORY]     = pc;
        next_cycle();
      end
      full_table_opened = first + FULL_TABLE_CYCLES;
      figure_real({"full_table_", round, "_end_ns"}, $realtime);

      check_invariants(where, values);
      check_early_endings(where, values, FULL_TABLE_CYCLES, first_notices);
      if (sent != tally_certain) begin
        fail($sformatf("%s: %0d accesses staged, %0d seen at the ports", where, sent, tally_certain));
      end
      if (values[C_UPDATE_DROPS] != 0) begin
        fail($sformatf("%s: UPDATE_DROPS = %0d at two accesses a cycle, expected 0", where, values[C_UPDATE_DROPS]));
      end
      if (values[C_ACCESSES] != sent) begin
        fail($sformatf("%s: ACCESSES = %0d, accesses sent %0d", where, values[C_ACCESSES], sent));
      end

      // A region whose generation ended while acc1 still reaches it opens
      // again, so triggers run above the sustained rate of one lookup a
      // cycle, and only the lookups above it may be dropped
      if (values[C_LOOKUP_DROPS] > values[C_TRIGGERS] - FULL_TABLE_CYCLES) begin
        fail($sformatf("%s: LOOKUP_DROPS = %0d, triggers above one a cycle %0d", where, values[C_LOOKUP_DROPS],
                       values[C_TRIGGERS] - FULL_TABLE_CYCLES));
      end

      // At most ENTRIES generations live at either end of the round
      if (values[C_GENERATIONS] > values[C_TRIGGERS] + entries ||
          values[C_GENERATIONS] + entries < values[C_TRIGGERS]) begin
        fail($sformatf("%s: GENERATIONS = %0d, TRIGGERS = %0d, more than %0d entries apart", where,
                       values[C_GENERATIONS], values[C_TRIGGERS], entries));
      end

      $display("FULL_TABLE seed=%0d round=%s cycles=%0d sent=%0d accesses=%0d update_drops=%0d triggers=%0d %s",
               seed, round, FULL_TABLE_CYCLES, sent, values[C_ACCESSES], values[C_UPDATE_DROPS], values[C_TRIGGERS],
               $sformatf("reopened=%0d lookups=%0d lookup_drops=%0d generations=%0d notices=%0d first_notices=%0d evictions=%0d",
                         values[C_TRIGGERS] - FULL_TABLE_CYCLES, values[C_LOOKUPS], values[C_LOOKUP_DROPS],
                         values[C_GENERATIONS], notices, first_notices, values[C_EVICTIONS]));
      print_endings({"full_table_", round}, FULL_TABLE_CYCLES, values);
    endtask

    // --------------------------------------------------------------------------
    // Idle
    // --------------------------------------------------------------------------

    task test_idle();
      bit [35:0] region;
      bit [15:0] pc;
      start_run();
      idle(16);
      pf_valid_cycles = 0;
      figure_real("idle_start_ns", $realtime);
      idle(3000);
      figure_real("idle_end_ns", $realtime);
      if (pf_valid_cycles != 0) begin
        fail("pf_valid rose with no traffic");
      end

      // A write to the idle block, then an access after 20 idle cycles
      write_register(REG_THRESHOLD, 32'd1);
      expect_register(REG_THRESHOLD, 32'd1, "write to an idle block");
      start_exact();
      idle(20);
      region = fresh_region();
      pc     = 16'(random32());
      run_generation(region, pc, 17, random_lines(6, 17));
      idle(20);
      sync_point("after idle");
      idle(20);
      probe_one(make_tag(region, pc, 17));
      sync_point("probe after idle");
    endtask

    // --------------------------------------------------------------------------
    // Trigger latency, lookup and vote
    // --------------------------------------------------------------------------

    // Cycles from the edge that samples the trigger to the first edge that
    // samples pf_valid high, with the pattern table idle and the queue empty
    task measure_latency(tag_t tag, int port, output int latency);
      bit [35:0] region;
      longint    trigger;
      int        waited;
      wait_quiet();
      region        = region_with_hash(region_hash(tag.region));
      latency_edge  = -1;
      latency_armed = 1'b1;
      stage_access(port, line_of(region, tag.offset), tag.pc);
      next_cycle();
      trigger = llc_cycle;
      waited  = 0;
      while (latency_edge < 0 && waited < 64) begin
        next_cycle();
        waited++;
      end
      latency_armed = 1'b0;
      latency       = latency_edge < 0 ? 999 : int'(latency_edge - trigger);
      stage_evict(line_of(region, 0));
      next_cycle();
      note($sformatf("trigger to pf_valid: %0d cycles (port acc%0d)", latency, port));
    endtask

    // Way w of a full set holds line l in round r when bit w % 4 of its
    // group's nibble is set. The group's count of the line steps through 0
    // to 4 over the five rounds, so that every bit of every partial vote
    // count is seen both set and clear.
    function bit full_set_bit(int round, int line, int way);
      int group;
      int count;
      int turn;
      bit [7:0] nibble;
      group  = way / 4;
      count  = (round + group * (line % 5)) % 5;
      turn   = (line + round) % 4;
      nibble = 8'((1 << count) - 1);
      nibble = (nibble << turn) | (nibble >> (4 - turn));
      return nibble[way % 4];
    endfunction

    // Sixteen tags of one PC and offset fill one set in each bank; lookups
    // under a seventeenth region hash vote at every threshold
    task full_set_votes();
      localparam int OFFSET = 21;
      bit [15:0] pc_bank [2];
      bit [63:0] lines;
      tag_t      tags [$];
      int        set;

      for (int bank = 0; bank < 2; bank++) begin
        set           = 2 * random_below(256) + bank;
        pc_bank[bank] = pc_for_set(9'(set), 6'(OFFSET), 7'(random_below(128)));
      end
      for (int round = 0; round < 5; round++) begin
        for (int way = 0; way < 16; way++) begin
          for (int bank = 0; bank < 2; bank++) begin
            lines = 64'd1 << OFFSET;
            for (int line = 0; line < 64; line++) begin
              if (full_set_bit(round, line, way)) begin
                lines[line] = 1'b1;
              end
            end
            run_generation(region_with_hash(6'(way)), pc_bank[bank], OFFSET, lines);
          end
        end
        sync_point($sformatf("full sets, round %0d", round));
        for (int threshold = 1; threshold <= 17; threshold++) begin
          write_register(REG_THRESHOLD, threshold);
          tags.delete();
          for (int bank = 0; bank < 2; bank++) begin
            tags.push_back(make_tag(region_with_hash(6'd63), pc_bank[bank], OFFSET));
          end
          run_probes(tags);
        end
        sync_point($sformatf("votes of full sets, round %0d", round));
      end
      write_register(REG_THRESHOLD, 32'd2);
    endtask

    task test_latency();
      tag_t      tags [$];
      bit [35:0] region_a;
      bit [15:0] pc_a;
      bit [35:0] voter [3];
      bit [15:0] pc_b;
      bit [15:0] pc_c;
      bit [63:0] lines_a;
      int        latency;
      int        worst;

      start_run();
      start_exact();

      // One trained generation: a full-tag hit predicts it, a single voter does not
      region_a = fresh_region();
      pc_a     = 16'(random32());
      lines_a  = (64'd1 << 5) | (64'd1 << 6) | (64'd1 << 9) | (64'd1 << 20) | (64'd1 << 40);
      run_generation(region_a, pc_a, 5, lines_a);
      sync_point("first training");
      measure_latency(make_tag(region_a, pc_a, 5), 0, latency);
      worst = latency;
      measure_latency(make_tag(region_a, pc_a, 5), 1, latency);
      if (latency > worst) worst = latency;
      probe_one(make_tag(region_with_hash(region_hash(region_a) ^ 6'h3f), pc_a, 5));
      sync_point("full-tag hit");

      // Votes over three generations under one PC and offset
      pc_b = 16'(random32());
      voter[0] = region_with_hash(6'd1);
      voter[1] = region_with_hash(6'd2);
      voter[2] = region_with_hash(6'd3);
      run_generation(voter[0], pc_b, 12, (64'd1 << 12) | (64'd1 << 13) | (64'd1 << 14) | (64'd1 << 30));
      run_generation(voter[1], pc_b, 12, (64'd1 << 12) | (64'd1 << 13) | (64'd1 << 31) | (64'd1 << 40));
      run_generation(voter[2], pc_b, 12, (64'd1 << 12) | (64'd1 << 13) | (64'd1 << 14) | (64'd1 << 50));
      sync_point("voters");
      measure_latency(make_tag(region_with_hash(6'd60), pc_b, 12), 0, latency);
      if (latency > worst) worst = latency;
      sync_point("vote latency");

      foreach (voter[index]) begin
        tags.push_back(make_tag(region_with_hash(6'd60), pc_b, 12));
      end
      for (int threshold = 0; threshold <= 5; threshold++) begin
        write_register(REG_THRESHOLD, threshold);
        run_probes(tags);
        sync_point($sformatf("votes at threshold %0d", threshold));
      end
      write_register(REG_THRESHOLD, 32'd31);
      run_probes(tags);
      write_register(REG_THRESHOLD, 32'd4);
      tags.delete();
      tags.push_back(make_tag(voter[1], pc_b, 12));
      tags.push_back(make_tag(voter[2], pc_b, 12));
      run_probes(tags);
      sync_point("full-tag hit over votes");
      write_register(REG_THRESHOLD, 32'd2);

      // Only the trigger line reaches the threshold: nothing is predicted
      pc_c = 16'(random32());
      run_generation(fresh_region(), pc_c, 7, (64'd1 << 7) | (64'd1 << 8));
      run_generation(fresh_region(), pc_c, 7, (64'd1 << 7) | (64'd1 << 9));
      sync_point("trigger-only vote");
      tags.delete();
      tags.push_back(make_tag(fresh_region(), pc_c, 7));
      tags.push_back(make_tag(fresh_region(), pc_c ^ 16'h0200 ^ 16'h0001, 7));
      tags.push_back(make_tag(fresh_region(), pc_b, 13));
      tags.push_back(make_tag(fresh_region(), pc_b ^ 16'h0200 ^ 16'h0001, 12));
      run_probes(tags);
      sync_point("empty predictions and aliases");

      full_set_votes();
      threshold_zero_votes();

      figure_int("trigger_latency_cycles", worst);
      if (worst > 8) begin
        fail($sformatf("trigger to first pf_valid took %0d cycles, the specification gives 8", worst));
      end
    endtask

    // --------------------------------------------------------------------------
    // Threshold 0: only a full-tag hit predicts
    // --------------------------------------------------------------------------

    // One lookup under a tag, straight away or once the port is quiet. The
    // lines seen at the port within 48 cycles must be exactly `wanted`, the
    // first pf_valid no later than 8 cycles after the trigger, and with
    // nothing wanted pf_valid must stay low.
    task direct_probe(tag_t tag, bit [63:0] wanted, string where, bit at_once = 1'b0);
      bit [35:0] region;
      bit [63:0] seen;
      longint    trigger;
      if (!at_once) begin
        wait_quiet();
      end
      region        = region_with_hash(region_hash(tag.region));
      latency_edge  = -1;
      latency_armed = 1'b1;
      stage_access(0, line_of(region, tag.offset), tag.pc);
      next_cycle();
      trigger = llc_cycle;
      idle(48);
      latency_armed = 1'b0;
      seen = issued_lines.exists(region) ? issued_lines[region] : 64'd0;
      if (seen != wanted) begin
        fail($sformatf("%s: lines %h issued at threshold %0d, expected %h", where, seen, shadow_threshold, wanted));
      end
      if (wanted != 64'd0 && (latency_edge < 0 || latency_edge - trigger > 8)) begin
        fail($sformatf("%s: first pf_valid %0d cycles after the trigger, expected at most 8", where,
                       latency_edge < 0 ? -1 : latency_edge - trigger));
      end
      if (wanted == 64'd0 && latency_edge >= 0) begin
        fail($sformatf("%s: pf_valid high %0d cycles after a trigger that predicts nothing", where, latency_edge - trigger));
      end
      stage_evict(line_of(region, 0));
      next_cycle();
    endtask

    // Sixteen ways of one PC and offset, each with the common lines and one
    // line of its own. At threshold 16 the common lines are predicted, at 0
    // nothing but a full-tag hit's footprint.
    task threshold_zero_votes();
      localparam int OFFSET = 8;
      bit [15:0] pc;
      bit [63:0] common;
      bit [63:0] lines;
      bit [35:0] voter [16];
      tag_t      vote_tag;
      tag_t      full_tag;

      pc     = 16'(random32());
      common = (64'd1 << OFFSET) | (64'd1 << 30) | (64'd1 << 31) | (64'd1 << 45);
      for (int way = 0; way < 16; way++) begin
        voter[way] = region_with_hash(6'(way));
        lines      = common | (64'd1 << (10 + way));
        run_generation(voter[way], pc, OFFSET, lines);
      end
      sync_point("threshold 0: sixteen voters");
      vote_tag = make_tag(region_with_hash(6'd63), pc, OFFSET);
      full_tag = make_tag(voter[5], pc, OFFSET);

      // Write of 0 reads back 0
      write_register(REG_THRESHOLD, 32'd0);
      expect_register(REG_THRESHOLD, 32'd0, "threshold 0 written");

      // Full-tag hit over sixteen PC-and-offset hits, then the vote alone
      direct_probe(full_tag, (common | (64'd1 << 15)) & ~(64'd1 << OFFSET), "threshold 0, full-tag hit");
      direct_probe(vote_tag, 64'd0, "threshold 0, sixteen votes a line");
      sync_point("threshold 0");

      // All sixteen ways vote for the common lines
      write_register(REG_THRESHOLD, 32'd16);
      direct_probe(vote_tag, common & ~(64'd1 << OFFSET), "threshold 16, sixteen votes a line");
      sync_point("threshold 16");

      // Each write applies to the lookup that follows its response
      wait_quiet();
      write_register(REG_THRESHOLD, 32'd0);
      direct_probe(vote_tag, 64'd0, "lookup right after a write of 0", 1'b1);
      write_register(REG_THRESHOLD, 32'd1);
      direct_probe(vote_tag, 64'h0000_0000_03FF_FC00 | (common & ~(64'd1 << OFFSET)), "lookup right after a write of 1", 1'b1);
      write_register(REG_THRESHOLD, 32'd0);
      direct_probe(vote_tag, 64'd0, "lookup right after a write of 0 that follows 1", 1'b1);
      direct_probe(full_tag, (common | (64'd1 << 15)) & ~(64'd1 << OFFSET), "full-tag hit right after", 1'b1);
      expect_register(REG_THRESHOLD, 32'd0, "threshold 0 after lookups");
      sync_point("threshold writes between lookups");
      write_register(REG_THRESHOLD, 32'd2);
    endtask

    task test_threshold_zero();
      start_run();
      start_exact();
      threshold_zero_votes();
    endtask

    // --------------------------------------------------------------------------
    // Drain, burst cap and the full burst queue
    // --------------------------------------------------------------------------

    task test_drain();
      bit [35:0] region_a;
      bit [15:0] pc_a;
      bit [35:0] region_b;
      bit [15:0] pc_b;
      bit [35:0] probes [$];
      int        drain;
      int        caps [7] = '{5, 1, 2, 63, 64, 127, 0};
      longint    counts_before [COUNTERS];
      longint    during [COUNTERS];
      longint    value;
      tag_t      tags [$];
      bit [35:0] dense_probes [$];
      longint    dense_before [COUNTERS];
      longint    dense_during [COUNTERS];
      longint    dense_after  [COUNTERS];
      longint    dense_found_before;
      longint    dense_issued;
      longint    dense_dropped;

      start_run();
      start_exact();

      // All 64 lines, trigger at offset 0: 63 lines to predict
      region_a = fresh_region();
      pc_a     = 16'(random32());
      run_generation(region_a, pc_a, 0, ~64'd0);
      sync_point("full footprint trained");

      transfer_edges.delete();
      log_transfers = 1'b1;
      probe_one(make_tag(region_a, pc_a, 0));
      wait_quiet();
      log_transfers = 1'b0;
      drain = transfer_edges.size() == 0 ? 999 : int'(transfer_edges[$] - transfer_edges[0] + 1);
      if (transfer_edges.size() != 32) begin
        fail($sformatf("63 lines took %0d transfers, expected 32", transfer_edges.size()));
      end
      figure_int("drain_cycles", drain);
      if (drain > 32) begin
        fail($sformatf("full footprint drained in %0d cycles, the specification gives 32", drain));
      end
      sync_point("drain");

      // Burst cap
      foreach (caps[index]) begin
        write_register(REG_BURST_CAP, caps[index]);
        probe_one(make_tag(region_a, pc_a, 0));
        sync_point($sformatf("burst cap %0d", caps[index]));
      end

      // Back-pressure holds the request
      pf_ready_percent = 35;
      tags.delete();
      tags.push_back(make_tag(region_a, pc_a, 0));
      tags.push_back(make_tag(region_a, pc_a, 0));
      run_probes(tags);
      wait_quiet();
      pf_ready_percent = 100;
      sync_point("back-pressure");

      // Twenty predictions against a stalled port: sixteen are queued, four
      // dropped, and the lookup pipeline goes on
      region_b = fresh_region();
      pc_b     = 16'(random32());
      run_generation(region_b, pc_b, 0, 64'hF);
      sync_point("short footprint trained");
      read_counters(counts_before);
      pf_ready_percent = 0;
      idle(2);
      for (int index = 0; index < 20; index++) begin
        probes.push_back(region_with_hash(region_hash(region_b)));
        stage_access(0, line_of(probes[$], 0), pc_b);
        next_cycle();
      end
      idle(40);
      repeat (4) void'(expected.pop_back());
      read_counters(during);
      if (during[C_LOOKUPS] - counts_before[C_LOOKUPS] != 20) begin
        fail($sformatf("LOOKUPS advanced by %0d with the port stalled, expected 20", during[C_LOOKUPS] - counts_before[C_LOOKUPS]));
      end
      if (during[C_PREDICTIONS] - counts_before[C_PREDICTIONS] != 20) begin
        fail($sformatf("PREDICTIONS advanced by %0d, expected 20", during[C_PREDICTIONS] - counts_before[C_PREDICTIONS]));
      end
      if (during[C_BURST_DROPS] - counts_before[C_BURST_DROPS] != 4) begin
        fail($sformatf("BURST_DROPS advanced by %0d, expected 4", during[C_BURST_DROPS] - counts_before[C_BURST_DROPS]));
      end
      if (pf_valid !== 1'b1) begin
        fail("pf_valid low while predictions wait behind a stalled port");
      end

      // Training still runs behind the stalled port
      run_generation(fresh_region(), 16'(random32()), 3, (64'd1 << 3) | (64'd1 << 4));
      idle(60);
      read_counter(C_TRAININGS, value);
      if (value - during[C_TRAININGS] != 1) begin
        fail("training did not complete while the prefetch port was stalled");
      end
      pf_ready_percent = 100;
      wait_quiet();
      foreach (probes[index]) begin
        stage_evict(line_of(probes[index], 0));
        next_cycle();
      end
      model_base[C_PREDICTIONS] -= 4;
      model_base[C_BURST_DROPS] -= 4;
      sync_point("full burst queue");

      // Forty predictions of 63 lines, one a cycle, with the port ready.
      // Each drains in 32 cycles, so the burst queue fills within about 17
      // of them. Each prediction is issued in full or dropped and counted,
      // and the lookups keep completing at one a cycle.
      read_counters(dense_before);
      dense_found_before = exact_nonempty;
      may_be_absent      = 1'b1;
      for (int index = 0; index < 40; index++) begin
        dense_probes.push_back(region_with_hash(region_hash(region_a)));
        stage_access(0, line_of(dense_probes[$], 0), pc_a);
        next_cycle();
      end
      may_be_absent = 1'b0;
      idle(16);
      read_counters(dense_during);
      if (dense_during[C_LOOKUPS] - dense_before[C_LOOKUPS] != 40 ||
          dense_during[C_LOOKUP_DROPS] != dense_before[C_LOOKUP_DROPS]) begin
        fail($sformatf("dense footprints: LOOKUPS advanced by %0d and LOOKUP_DROPS by %0d, expected 40 and 0",
                       dense_during[C_LOOKUPS] - dense_before[C_LOOKUPS],
                       dense_during[C_LOOKUP_DROPS] - dense_before[C_LOOKUP_DROPS]));
      end
      if (dense_during[C_PREDICTIONS] - dense_before[C_PREDICTIONS] != 40) begin
        fail($sformatf("dense footprints: PREDICTIONS advanced by %0d, expected 40",
                       dense_during[C_PREDICTIONS] - dense_before[C_PREDICTIONS]));
      end
      if (pf_valid !== 1'b1) begin
        fail("dense footprints: pf_valid low while the burst queue holds footprints");
      end
      wait_quiet();
      exact_finish();
      read_counters(dense_after);
      dense_issued  = exact_nonempty - dense_found_before;
      dense_dropped = dense_after[C_BURST_DROPS] - dense_before[C_BURST_DROPS];
      note($sformatf("dense footprints: %0d of 40 issued, %0d burst drops", dense_issued, dense_dropped));
      if (dense_issued + dense_dropped != 40 || dense_dropped == 0) begin
        fail($sformatf("dense footprints: %0d issued and %0d counted in BURST_DROPS, expected 40 in all with some dropped",
                       dense_issued, dense_dropped));
      end
      foreach (dense_probes[index]) begin
        stage_evict(line_of(dense_probes[index], 0));
        next_cycle();
      end
      model_base[C_PREDICTIONS] -= dense_dropped;
      model_base[C_BURST_DROPS] -= dense_dropped;
      sync_point("dense footprints against a full burst queue");
    endtask

    // --------------------------------------------------------------------------
    // Configuration packets and registers
    // --------------------------------------------------------------------------

    task expect_error(bit write, bit [7:0] address, bit [31:0] data);
      int id;
      id = cfg_issue(write, address, data);
      cfg_wait(id);
      if (cfg_done.exists(id) && (cfg_lost[id] || !cfg_error[id])) begin
        fail($sformatf("%s of address %h not answered with the error bit", write ? "write" : "read", address));
      end
    endtask

    task config_during_traffic();
      longint first [COUNTERS];
      longint second [COUNTERS];
      longint value_a;
      longint value_b;
      idle(300);
      write_register(REG_THRESHOLD, 32'd1);
      write_register(REG_BURST_CAP, 32'd3);
      idle(200);
      write_register(REG_CTRL, 32'd0);
      read_counter(C_TRIGGERS, value_a);
      read_counter(C_ACCESSES, value_b);
      idle(200);
      read_counters(second);
      if (second[C_TRIGGERS] != value_a || second[C_ACCESSES] != value_b) begin
        fail("TRIGGERS or ACCESSES changed while enable was 0");
      end
      write_register(REG_CTRL, 32'd1);
      idle(200);
      read_counters(first);
      if (first[C_TRIGGERS] <= second[C_TRIGGERS]) begin
        fail("TRIGGERS did not advance after enable returned to 1");
      end
      write_register(REG_THRESHOLD, 32'd4);
      write_register(REG_BURST_CAP, 32'd0);
      idle(200);
      traffic_stop = 1'b1;
    endtask

    task test_config();
      bit [31:0] value;
      bit [7:0]  unknown [10] = '{8'h04, 8'h05, 8'h0f, 8'h1c, 8'h1f, 8'h20, 8'h7f, 8'h80, 8'hc3, 8'hff};
      longint    values [COUNTERS];
      int        ids [$];
      int        expected_threshold;
      bit [35:0] region;
      bit [15:0] pc;
      bit [35:0] voter [3];
      bit [15:0] pc_voters;

      start_run();

      // Reset values
      expect_register(REG_CTRL, 32'd1, "reset value");
      expect_register(REG_THRESHOLD, 32'd2, "reset value");
      expect_register(REG_BURST_CAP, 32'd0, "reset value");
      read_counters(values);
      foreach (values[index]) begin
        if (values[index] != 0) begin
          fail($sformatf("%s is %0d after reset", counter_name[index], values[index]));
        end
      end

      // Field widths
      write_register(REG_CTRL, 32'hFFFF_FFFE);
      expect_register(REG_CTRL, 32'd0, "CTRL bit 0 only");
      write_register(REG_CTRL, 32'hFFFF_FFFF);
      expect_register(REG_CTRL, 32'd1, "CTRL bit 0 only");
      write_register(REG_THRESHOLD, 32'hFFFF_FFFF);
      expect_register(REG_THRESHOLD, 32'h1F, "THRESHOLD bits 4:0");
      write_register(REG_THRESHOLD, 32'hFFFF_FFE0);
      expect_register(REG_THRESHOLD, 32'h00, "THRESHOLD bits 4:0");
      write_register(REG_THRESHOLD, 32'h15);
      expect_register(REG_THRESHOLD, 32'h15, "THRESHOLD");
      write_register(REG_BURST_CAP, 32'hFFFF_FFFF);
      expect_register(REG_BURST_CAP, 32'h7F, "BURST_CAP bits 6:0");
      write_register(REG_BURST_CAP, 32'hFFFF_FF80);
      expect_register(REG_BURST_CAP, 32'h00, "BURST_CAP bits 6:0");
      write_register(REG_THRESHOLD, 32'd2);

      // Read-only and unknown registers
      read_register(REG_STATUS, value);
      expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF);
      expect_register(REG_STATUS, value, "STATUS after a refused write");
      foreach (unknown[index]) begin
        expect_error(1'b0, unknown[index], 32'd0);
        expect_error(1'b1, unknown[index], 32'hFFFF_FFFF);
      end
      expect_register(REG_CTRL, 32'd1, "after refused writes");
      expect_register(REG_THRESHOLD, 32'd2, "after refused writes");
      expect_register(REG_BURST_CAP, 32'd0, "after refused writes");

      // Requests back to back with the response port stalled at random:
      // answered one at a time, in order, each read seeing the writes before it
      cfg_out_ready_percent = 30;
      cfg_gap_percent       = 20;
      expected_threshold    = 2;
      for (int index = 0; index < 24; index++) begin
        case (index % 4)
          0: ids.push_back(cfg_issue(1'b1, REG_THRESHOLD, index));
          1: ids.push_back(cfg_issue(1'b0, REG_THRESHOLD, 32'd0));
          2: ids.push_back(cfg_issue(1'b0, 8'h44, 32'd0));
          default: ids.push_back(cfg_issue(1'b0, REG_CTRL, 32'd0));
        endcase
      end
      foreach (ids[index]) begin
        cfg_wait(ids[index]);
        if (index % 4 == 0) begin
          expected_threshold = index % 32;
        end
        if (index % 4 == 1 && (!cfg_good(ids[index]) || cfg_data[ids[index]] != expected_threshold)) begin
          fail($sformatf("back-to-back read of THRESHOLD gave %h, expected %h", cfg_data[ids[index]], expected_threshold));
        end
        if (index % 4 == 3 && (!cfg_good(ids[index]) || cfg_data[ids[index]] != 1)) begin
          fail("back-to-back read of CTRL wrong");
        end
      end
      cfg_out_ready_percent = 100;
      cfg_gap_percent       = 0;
      write_register(REG_THRESHOLD, 32'd2);

      // Counters clear on a write of any value
      start_exact();
      region = fresh_region();
      pc     = 16'(random32());
      run_generation(region, pc, 1, random_lines(5, 1));
      probe_one(make_tag(region, pc, 1));
      sync_point("counters before clear");
      clear_counters();
      read_counters(values);
      foreach (values[index]) begin
        if (values[index] != 0) begin
          fail($sformatf("%s is %0d after a clearing write", counter_name[index], values[index]));
        end
      end
      rebase();

      // Enable, threshold and burst cap changed during traffic
      model_on = 1'b0;
      exact_on = 1'b0;
      make_patterns(16, 4);
      traffic_stop = 1'b0;
      fork
        run_traffic(100000, 50, 16);
        config_during_traffic();
      join
      traffic_stop = 1'b0;
      check_invariants("configuration during traffic", values);

      // The new threshold applies: three voters, threshold 4 then 3
      idle(32);
      start_exact();
      pc_voters = 16'(random32());
      foreach (voter[index]) begin
        voter[index] = region_with_hash(6'(index + 1));
        run_generation(voter[index], pc_voters, 40, (64'd1 << 40) | (64'd1 << 41) | (64'd1 << (42 + index)));
      end
      sync_point("voters");
      probe_one(make_tag(region_with_hash(6'd50), pc_voters, 40));
      write_register(REG_THRESHOLD, 32'd3);
      probe_one(make_tag(region_with_hash(6'd50), pc_voters, 40));
      write_register(REG_THRESHOLD, 32'd1);
      write_register(REG_BURST_CAP, 32'd2);
      probe_one(make_tag(region_with_hash(6'd50), pc_voters, 40));
      write_register(REG_BURST_CAP, 32'd0);
      write_register(REG_THRESHOLD, 32'd2);
      sync_point("threshold after traffic");

      // Burst cap written while a footprint is in issue: that footprint may
      // follow either value, the next one follows the new cap
      config_cap_in_issue();
    endtask

    task config_cap_in_issue();
      bit [35:0] region;
      bit [15:0] pc;
      bit [35:0] first;
      bit [35:0] second;
      int        waited;
      region = fresh_region();
      pc     = 16'(random32());
      run_generation(region, pc, 0, ~64'd0);
      sync_point("full footprint for the cap change");
      pf_ready_percent = 25;
      first  = region_with_hash(region_hash(region));
      second = region_with_hash(region_hash(region));
      stage_access(0, line_of(first, 0), pc);
      next_cycle();
      stage_access(0, line_of(second, 0), pc);
      next_cycle();
      waited = 0;
      while (current == null && waited < 200) begin
        next_cycle();
        waited++;
      end
      if (current == null || current.request.region != first) begin
        fail("first footprint never started issuing");
      end else begin
        current.candidate.push_back(apply_cap(current.candidate[0], 4));
        current.candidate_applied.push_back(current.candidate_applied[0]);
        write_register(REG_BURST_CAP, 32'd4);
        if (current == null || current.request.region != first) begin
          fail("first footprint finished before the cap write was answered; the test lost its timing");
        end else if (expected.size() > 0) begin
          expected[0].cap = 4;
        end
      end
      pf_ready_percent = 100;
      wait_quiet();
      stage_evict(line_of(first, 0));
      next_cycle();
      stage_evict(line_of(second, 0));
      next_cycle();
      write_register(REG_BURST_CAP, 32'd0);
      sync_point("cap written during issue");
    endtask

    // --------------------------------------------------------------------------
    // Meetings on one entry, set, row or queue
    // --------------------------------------------------------------------------

    task test_meetings();
      tag_t      tags [$];
      bit [35:0] region;
      bit [35:0] other;
      bit [35:0] regions [$];
      bit [15:0] pc;
      bit [15:0] pc_other;
      bit [35:0] group [$];
      tag_t      tag_a;
      tag_t      tag_b;
      tag_t      set_tag_a;
      tag_t      set_tag_b;
      tag_t      tag_flight;
      bit [15:0] pc_flight;
      bit [15:0] pc_overflow;
      bit [35:0] region_flight;
      bit [35:0] region_twice;
      longint    counts_before [COUNTERS];
      longint    counts_after [COUNTERS];
      int        set;
      int        upper;

      start_run();
      start_exact();

      // Both ports access one region that is in the table
      region = fresh_region();
      pc     = 16'(random32());
      stage_access(0, line_of(region, 3), pc);
      next_cycle();
      stage_access(0, line_of(region, 10), 16'(random32()));
      stage_access(1, line_of(region, 20), 16'(random32()));
      next_cycle();
      stage_access(0, line_of(region, 30), 16'(random32()));
      stage_access(1, line_of(region, 30), 16'(random32()));
      next_cycle();
      stage_evict(line_of(region, 63));
      next_cycle();
      tags.push_back(make_tag(region, pc, 3));

      // Both ports open one new region: acc0 is the trigger
      region   = fresh_region();
      pc       = 16'(random32());
      pc_other = 16'(random32());
      stage_access(0, line_of(region, 4), pc);
      stage_access(1, line_of(region, 7), pc_other);
      next_cycle();
      idle(1);
      stage_evict(line_of(region, 0));
      next_cycle();
      tags.push_back(make_tag(region, pc, 4));
      tags.push_back(make_tag(region, pc_other, 7));
      region = fresh_region();
      stage_access(0, line_of(region, 9), pc);
      stage_access(1, line_of(region, 9), pc);
      next_cycle();
      stage_evict(line_of(region, 9));
      next_cycle();
      tags.push_back(make_tag(region, pc, 9));

      // Access and eviction in one cycle, region in the table; then an access
      // in the cycle after the eviction opens a new generation
      region   = fresh_region();
      pc       = 16'(random32());
      pc_other = 16'(random32());
      stage_access(0, line_of(region, 1), pc);
      next_cycle();
      stage_access(0, line_of(region, 9), 16'(random32()));
      stage_evict(line_of(region, 50));
      next_cycle();
      stage_access(1, line_of(region, 12), pc_other);
      next_cycle();
      stage_access(0, line_of(region, 13), 16'(random32()));
      next_cycle();
      stage_evict(line_of(region, 13));
      next_cycle();
      tags.push_back(make_tag(region, pc, 1));
      tags.push_back(make_tag(region, pc_other, 12));

      // Access and eviction in one cycle, region not in the table
      region = fresh_region();
      pc     = 16'(random32());
      stage_access(0, line_of(region, 2), pc);
      stage_evict(line_of(region, 2));
      next_cycle();
      stage_access(1, line_of(region, 8), 16'(random32()));
      next_cycle();
      stage_evict(line_of(region, 0));
      next_cycle();
      tags.push_back(make_tag(region, pc, 2));

      // A region reopened a few cycles after its eviction keeps the new
      // generation until its next notice
      region   = fresh_region();
      pc       = 16'(random32());
      pc_other = 16'(random32());
      stage_access(0, line_of(region, 5), pc);
      next_cycle();
      stage_access(1, line_of(region, 6), 16'(random32()));
      next_cycle();
      stage_evict(line_of(region, 7));
      next_cycle();
      idle(2);
      stage_access(0, line_of(region, 40), pc_other);
      next_cycle();
      idle(1);
      stage_access(1, line_of(region, 41), 16'(random32()));
      next_cycle();
      idle(2);
      stage_access(0, line_of(region, 42), 16'(random32()));
      next_cycle();
      stage_evict(line_of(region, 0));
      next_cycle();
      tags.push_back(make_tag(region, pc, 5));
      tags.push_back(make_tag(region, pc_other, 40));

      // Eviction of a region never seen
      stage_evict(line_of(fresh_region(), 5));
      next_cycle();
      idle(4);
      sync_point("meetings on one region");
      run_probes(tags);
      sync_point("probes of those generations");

      // Two new regions in one cycle: two lookups, acc0's first
      tag_a = make_tag(fresh_region(), 16'(random32()), 6);
      tag_b = make_tag(fresh_region(), 16'(random32()), 9);
      run_generation(tag_a.region, tag_a.pc, 6, (64'd1 << 6) | (64'd1 << 7) | (64'd1 << 8));
      run_generation(tag_b.region, tag_b.pc, 9, (64'd1 << 9) | (64'd1 << 10) | (64'd1 << 11) | (64'd1 << 12));
      sync_point("two tags trained");
      for (int round = 0; round < 2; round++) begin
        region = region_with_hash(region_hash(tag_a.region));
        other  = region_with_hash(region_hash(tag_b.region));
        stage_access(round, line_of(region, 6), tag_a.pc);
        stage_access(1 - round, line_of(other, 9), tag_b.pc);
        next_cycle();
        idle(8);
        stage_evict(line_of(region, 0));
        next_cycle();
        stage_evict(line_of(other, 0));
        next_cycle();
      end
      sync_point("two lookups in one cycle");

      // Two predictions for one region_twice
      region_twice = region_with_hash(region_hash(tag_a.region));
      stage_access(0, line_of(region_twice, 6), tag_a.pc);
      next_cycle();
      stage_evict(line_of(region_twice, 6));
      next_cycle();
      stage_access(0, line_of(region_twice, 6), tag_a.pc);
      next_cycle();
      idle(2);
      stage_evict(line_of(region_twice, 6));
      next_cycle();
      sync_point("two predictions for one region_twice");

      // Two trainings of one tag, ended in consecutive cycles: the later wins
      for (int round = 0; round < 2; round++) begin
        pc     = 16'(random32());
        region = region_with_hash(6'd17);
        other  = region_with_hash(6'd17);
        stage_access(0, line_of(region, 20), pc);
        stage_access(1, line_of(other, 20), pc);
        next_cycle();
        stage_access(0, line_of(region, 21), 16'(random32()));
        stage_access(1, line_of(region, 22), 16'(random32()));
        next_cycle();
        stage_access(0, line_of(other, 23), 16'(random32()));
        next_cycle();
        stage_evict(line_of(round == 0 ? region : other, 0));
        next_cycle();
        stage_evict(line_of(round == 0 ? other : region, 0));
        next_cycle();
        sync_point("two trainings of one tag");
        probe_one(make_tag(region, pc, 20));
      end

      // Two different tags of one set, ended in consecutive cycles
      set   = random_below(512);
      set_tag_a = make_tag(fresh_region(), pc_for_set(9'(set), 6'd33, 7'd5), 33);
      set_tag_b = make_tag(fresh_region(), pc_for_set(9'(set), 6'd34, 7'd9), 34);
      stage_access(0, line_of(set_tag_a.region, 33), set_tag_a.pc);
      stage_access(1, line_of(set_tag_b.region, 34), set_tag_b.pc);
      next_cycle();
      stage_access(0, line_of(set_tag_a.region, 1), 16'(random32()));
      stage_access(1, line_of(set_tag_b.region, 2), 16'(random32()));
      next_cycle();
      stage_evict(line_of(set_tag_a.region, 0));
      next_cycle();
      stage_evict(line_of(set_tag_b.region, 0));
      next_cycle();
      sync_point("two tags of one set");
      tags.delete();
      tags.push_back(set_tag_a);
      tags.push_back(set_tag_b);
      run_probes(tags);
      sync_point("two tags of one set probed");

      // Training and lookups of one set in flight together: every lookup sees
      // the set before or after the training, never a mixture, and never an
      // older state than an earlier lookup
      pc_flight    = 16'(random32());
      tag_flight = make_tag(fresh_region(), pc_flight, 33);
      run_generation(tag_flight.region, pc_flight, 33, (64'd1 << 33) | (64'd1 << 34) | (64'd1 << 35));
      sync_point("first training of the tag");
      for (int round = 0; round < 3; round++) begin
        region_flight = region_with_hash(region_hash(tag_flight.region));
        stage_access(0, line_of(region_flight, 33), pc_flight);
        next_cycle();
        stage_access(0, line_of(region_flight, 40 + round), 16'(random32()));
        stage_access(1, line_of(region_flight, 50 - round), 16'(random32()));
        next_cycle();
        regions.delete();
        for (int cycle = 0; cycle < 16; cycle++) begin
          other = region_with_hash(region_hash(tag_flight.region));
          regions.push_back(other);
          stage_access(0, line_of(other, 33), pc_flight);
          if (cycle == 2 + round) begin
            stage_evict(line_of(region_flight, 0));
          end else if (regions.size() > 3) begin
            stage_evict(line_of(regions.pop_front(), 0));
          end
          next_cycle();
        end
        foreach (regions[index]) begin
          stage_evict(line_of(regions[index], 0));
          next_cycle();
        end
        sync_point("lookups during a training of their set");
      end

      // Lookup queue overflow: 48 triggers on one set in 24 cycles
      pc_overflow = 16'(random32());
      regions.delete();
      for (int cycle = 0; cycle < 24; cycle++) begin
        regions.push_back(fresh_region());
        stage_access(0, line_of(regions[$], 11), pc_overflow);
        regions.push_back(fresh_region());
        stage_access(1, line_of(regions[$], 11), pc_overflow);
        next_cycle();
      end
      stage_access(0, line_of(regions[0], 12), pc_overflow);
      stage_access(1, line_of(regions[47], 13), pc_overflow);
      next_cycle();
      wait_quiet();
      read_counters(counts_after);
      note($sformatf("lookup queue overflow: %0d lookups, %0d dropped",
                     counts_after[C_LOOKUPS] - dut_base[C_LOOKUPS], counts_after[C_LOOKUP_DROPS] - dut_base[C_LOOKUP_DROPS]));
      if (counts_after[C_LOOKUPS] + counts_after[C_LOOKUP_DROPS] - dut_base[C_LOOKUPS] - dut_base[C_LOOKUP_DROPS] != 48) begin
        fail("LOOKUPS + LOOKUP_DROPS does not count every trigger of the overflow");
      end
      model_base[C_LOOKUPS]      += counts_after[C_LOOKUP_DROPS] - dut_base[C_LOOKUP_DROPS];
      model_base[C_LOOKUP_DROPS] -= counts_after[C_LOOKUP_DROPS] - dut_base[C_LOOKUP_DROPS];
      foreach (regions[index]) begin
        stage_evict(line_of(regions[index], 0));
        next_cycle();
      end
      sync_point("lookup queue overflow");

      // Training queue overflow: forty generations ended one a cycle, all in
      // bank 0, while lookups hold bank 0
      meetings_training_overflow();

      // Write queues of each memory filled, held and overflowed
      meetings_write_queues();

      // Replacement, from a table cleared by a reset
      reset_llc(320);
      replaced_meetings();
    endtask

    task meetings_training_overflow();
      tag_t      tags [$];
      bit [35:0] loads [$];
      bit [15:0] load_pc;
      longint    values [COUNTERS];
      longint    trained;
      longint    dropped;
      longint    present_before;
      int        set;
      for (int index = 0; index < 40; index++) begin
        set = (index * 26) % 512;
        set[0] = 1'b0;
        tags.push_back(make_tag(fresh_region(), pc_for_set(9'(set), 6'(index), 7'(random_below(128))), index));
      end
      for (int index = 0; index <= 40; index++) begin
        if (index < 40) begin
          stage_access(0, line_of(tags[index].region, tags[index].offset), tags[index].pc);
        end
        if (index > 0) begin
          stage_access(1, line_of(tags[index-1].region, (index + 31) % 64), 16'(random32()));
        end
        next_cycle();
      end
      load_pc = pc_for_set(9'd2, 6'd62, 7'd77);
      for (int index = 0; index < 60; index++) begin
        loads.push_back(fresh_region());
        stage_access(0, line_of(loads[$], 62), load_pc);
        if (index < 40) begin
          stage_evict(line_of(tags[index].region, 0));
        end else begin
          stage_evict(line_of(loads[index - 40], 0));
        end
        next_cycle();
      end
      foreach (loads[index]) begin
        if (index >= 20) begin
          stage_evict(line_of(loads[index], 0));
          next_cycle();
        end
      end
      wait_quiet();
      idle(300);
      read_counters(values);
      trained = values[C_TRAININGS] - dut_base[C_TRAININGS];
      dropped = values[C_TRAIN_DROPS] - dut_base[C_TRAIN_DROPS];
      note($sformatf("training queue overflow: %0d trained, %0d dropped", trained, dropped));
      print_counters(values);
      if (trained + dropped != 40) begin
        fail($sformatf("TRAININGS + TRAIN_DROPS advanced by %0d for 40 generations", trained + dropped));
      end
      exact_finish();
      dut_base   = values;
      model_counts(model_base);
      committed_trainings = model.training_count;

      // Every trained generation is found under its own tag and no other
      present_before = exact_nonempty;
      may_be_absent  = 1'b1;
      run_probes(tags);
      wait_quiet();
      exact_finish();
      may_be_absent = 1'b0;
      if (exact_nonempty - present_before != trained) begin
        fail($sformatf("%0d generations found by their tags, %0d trainings written", exact_nonempty - present_before, trained));
      end
      sync_point("training queue overflow probes");
    endtask

    // Lines sent to each region of the write-queue pool
    bit [63:0] fill_lines [bit [35:0]];

    // One hit on a line new to its region
    task fill_hit(int port, tag_t tag);
      int line;
      line = random_line_of(~fill_lines[tag.region]);
      fill_lines[tag.region][line] = 1'b1;
      stage_access(port, line_of(tag.region, line), 16'(random32()));
    endtask

    // Four cycles of two hits on regions 0 to 7 of one memory fill its write
    // queue to four rows, one short of a drop. Single hits then alternate
    // between the ports, on rows still queued and rows not queued, and can
    // never drop.
    task fill_and_hold(tag_t memory [$], int port);
      int singles [6] = '{8, 9, 7, 10, 9, 11};
      for (int cycle = 0; cycle < 4; cycle++) begin
        fill_hit(0, memory[2 * cycle]);
        fill_hit(1, memory[2 * cycle + 1]);
        next_cycle();
      end
      foreach (singles[index]) begin
        fill_hit((port + index) % 2, memory[singles[index]]);
        next_cycle();
      end
      idle(8);
    endtask

    // Twelve regions of one memory are hit two a cycle in turn, so every hit
    // finds its row out of the write queue. The queue fills in four cycles,
    // and from the fifth on it takes one of the two hits and drops the other.
    task overflow_twelve(tag_t memory [$], int cycles, output longint drops);
      longint drops_before;
      longint drops_after;
      read_counter(C_UPDATE_DROPS, drops_before);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        hit_pair(memory[(2 * cycle) % 12], memory[(2 * cycle + 1) % 12]);
      end
      idle(8);
      read_counter(C_UPDATE_DROPS, drops_after);
      drops = drops_after - drops_before;
    endtask

    // Tags of a list that are not in another
    function void leave_out(tag_t from [$], tag_t taken [$], output tag_t kept [$]);
      bit taken_region [bit [35:0]];
      foreach (taken[index]) begin
        taken_region[taken[index].region] = 1'b1;
      end
      kept.delete();
      foreach (from[index]) begin
        if (!taken_region.exists(from[index].region)) begin
          kept.push_back(from[index]);
        end
      end
    endfunction

    // Every region of a pool of 54 is placed in its memory. Regions that
    // share one are found by overflowing its write queue, then those of a
    // second memory among the rest, and the regions left over make up the
    // third. In each memory the write queue is then filled and held one short
    // of a drop, twice, and overflowed by 24 cycles of two hits on twelve
    // regions, which must drop exactly 20 of the 48. The searches and
    // overflows hit the trigger lines alone, so that a dropped update changes
    // no footprint. The table stays below its mark, so no region is retired.
    // The regions then end by their notices, four cycles apart so that the
    // training queue cannot fill, and a probe under each region's tag must
    // predict exactly the lines that the fills sent to it.
    task meetings_write_queues();
      localparam int POOL   = 54;
      localparam int GROUP  = 12;
      localparam int CYCLES = 24;
      tag_t      pool      [$];
      tag_t      rest      [$];
      tag_t      memory    [3][$];
      tag_t      reversed  [$];
      tag_t      seed_a    [6];
      tag_t      seed_b    [6];
      tag_t      group_a   [$];
      tag_t      group_b   [$];
      string     memory_name [3] = '{"found first", "found second", "left over"};
      bit        found_a;
      bit        found_b;
      bit        placed;
      int        tries_a;
      int        tries_b;
      longint    drops;
      longint    dut_before [COUNTERS];
      longint    model_accesses_before;
      longint    found_before;

      for (int index = 0; index < POOL; index++) begin
        pool.push_back(make_tag(fresh_region(), 16'(random32()), 0));
        fill_lines[pool[index].region] = 64'd1;
        stage_access(0, line_of(pool[index].region, 0), pool[index].pc);
        next_cycle();
      end
      idle(8);
      sync_point("write-queue pool opened");
      dut_before            = dut_base;
      model_accesses_before = model_base[C_ACCESSES];
      pair_on_trigger       = 1'b1;

      // Memories of the pool
      find_shared_memory(pool, 1024, POOL, found_a, seed_a, group_a, tries_a);
      if (found_a) begin
        foreach (seed_a[index]) begin
          memory[0].push_back(seed_a[index]);
        end
        foreach (group_a[index]) begin
          memory[0].push_back(group_a[index]);
        end
        leave_out(pool, memory[0], rest);
        find_shared_memory(rest, 1024, POOL, found_b, seed_b, group_b, tries_b);
      end
      if (found_b) begin
        foreach (seed_b[index]) begin
          memory[1].push_back(seed_b[index]);
        end
        foreach (group_b[index]) begin
          memory[1].push_back(group_b[index]);
        end
        leave_out(rest, memory[1], memory[2]);
      end
      note($sformatf("write queues: %0d regions of one memory after %0d draws, %0d of another after %0d, %0d left over",
                     memory[0].size(), tries_a, memory[1].size(), tries_b, memory[2].size()));
      placed = found_a && found_b && memory[0].size() >= GROUP && memory[1].size() >= GROUP && memory[2].size() >= GROUP;
      if (!placed) begin
        fail($sformatf("write queues: %0d, %0d and %0d regions placed in three memories, %0d needed in each",
                       memory[0].size(), memory[1].size(), memory[2].size(), GROUP));
      end

      // Fill, hold and overflow each memory's write queue
      for (int which = 0; which < 3 && placed; which++) begin
        reversed.delete();
        for (int index = GROUP - 1; index >= 0; index--) begin
          reversed.push_back(memory[which][index]);
        end
        fill_and_hold(memory[which], 0);
        fill_and_hold(reversed, 1);
        overflow_twelve(memory[which], CYCLES, drops);
        note($sformatf("write queues: memory %s, %0d hit updates dropped of %0d", memory_name[which], drops, 2 * CYCLES));
        if (drops != CYCLES - 4) begin
          fail($sformatf("write queues: memory %s, UPDATE_DROPS advanced by %0d, expected %0d", memory_name[which],
                         drops, CYCLES - 4));
        end
      end
      pair_on_trigger = 1'b0;

      // Every access counted once, and no region retired
      sync_point("write queues filled and overflowed", (COUNTERS'(1) << C_ACCESSES) | (COUNTERS'(1) << C_UPDATE_DROPS));
      if (dut_base[C_ACCESSES] - dut_before[C_ACCESSES] + dut_base[C_UPDATE_DROPS] - dut_before[C_UPDATE_DROPS] !=
          model_base[C_ACCESSES] - model_accesses_before) begin
        fail($sformatf("write queues: ACCESSES + UPDATE_DROPS advanced by %0d, accesses sent %0d",
                       dut_base[C_ACCESSES] - dut_before[C_ACCESSES] + dut_base[C_UPDATE_DROPS] - dut_before[C_UPDATE_DROPS],
                       model_base[C_ACCESSES] - model_accesses_before));
      end

      // Notices, then probes under the regions' own tags
      foreach (pool[index]) begin
        stage_evict(line_of(pool[index].region, random_below(64)));
        next_cycle();
        idle(3);
      end
      sync_point("write-queue pool trained");
      found_before = exact_nonempty;
      run_probes(pool);
      sync_point("write-queue pool probed");
      if (exact_nonempty - found_before != (placed ? 3 * GROUP : 0)) begin
        fail($sformatf("write queues: %0d regions predicted, %0d filled", exact_nonempty - found_before, placed ? 3 * GROUP : 0));
      end
    endtask

    // --------------------------------------------------------------------------
    // Pattern table: victims, ages, and lookups between a training's read and write
    // --------------------------------------------------------------------------

    tag_t set_s_tags [$];
    tag_t set_t_tags [$];

    task test_pattern();
      int        set_s;
      int        set_t;
      int        upper;
      int        pick;
      int        gap;
      tag_t      tag;
      tag_t      probes [$];
      bit [35:0] region;
      bit [35:0] opened [$];
      bit [63:0] lines;

      start_run();
      start_exact();
      set_s = 2 * random_below(256);
      set_t = (set_s + 2 + 2 * random_below(250)) % 512;

      // Sixteen ways of set S, one offset, distinct PC signatures
      for (int way = 0; way < 16; way++) begin
        tag = make_tag(fresh_region(), pc_for_set(9'(set_s), 6'd10, 7'(way + 1)), 10);
        run_generation(tag.region, tag.pc, 10, random_lines(5, 10));
        set_s_tags.push_back(tag);
      end
      sync_point("set S filled");
      run_probes(set_s_tags);
      sync_point("set S probed");

      // New tags take the lowest way of the largest age, a retrained tag keeps
      // its way, and lookups leave the ages alone
      upper = 40;
      for (int round = 0; round < 9; round++) begin
        case (round % 3)
          0: begin
            tag = make_tag(fresh_region(), pc_for_set(9'(set_s), 6'd10, 7'(upper)), 10);
            upper++;
            run_generation(tag.region, tag.pc, 10, random_lines(4, 10));
            set_s_tags.push_back(tag);
          end
          1: begin
            pick   = random_below(set_s_tags.size());
            region = region_with_hash(region_hash(set_s_tags[pick].region));
            run_generation(region, set_s_tags[pick].pc, 10, random_lines(6, 10));
          end
          default: begin
            probes.delete();
            repeat (8) probes.push_back(set_s_tags[random_below(set_s_tags.size())]);
            run_probes(probes);
          end
        endcase
        sync_point($sformatf("set S round %0d", round));
        run_probes(set_s_tags);
        sync_point($sformatf("set S round %0d probed", round));
      end

      // Set T of the same bank, two-line ways, so that each of its lookups
      // issues one line
      for (int way = 0; way < 16; way++) begin
        tag = make_tag(fresh_region(), pc_for_set(9'(set_t), 6'd10, 7'(way + 80)), 10);
        run_generation(tag.region, tag.pc, 10, random_lines(2, 10));
        set_t_tags.push_back(tag);
      end
      sync_point("set T filled");

      // A training of S with lookups of T every cycle but one, the gap moving
      // across the training's read and write
      for (gap = 0; gap < 16; gap++) begin
        pick   = random_below(set_s_tags.size());
        region = region_with_hash(region_hash(set_s_tags[pick].region));
        lines  = random_lines(5, 10);
        run_generation_open(region, set_s_tags[pick].pc, 10, lines);
        opened.delete();
        for (int cycle = 0; cycle < 44; cycle++) begin
          if (cycle == 0) begin
            stage_evict(line_of(region, 0));
          end else if (opened.size() > 3) begin
            stage_evict(line_of(opened.pop_front(), 0));
          end
          if (cycle != gap + 1) begin
            tag = set_t_tags[random_below(16)];
            opened.push_back(region_with_hash(region_hash(tag.region)));
            stage_access(0, line_of(opened[$], 10), tag.pc);
          end
          next_cycle();
        end
        foreach (opened[index]) begin
          stage_evict(line_of(opened[index], 0));
          next_cycle();
        end
        wait_quiet();
        wait_trainings();
        committed_trainings = model.training_count;
        run_probes(set_s_tags);
        run_probes(set_t_tags);
        wait_quiet();
        exact_finish();
      end
      sync_point("training of S against lookups of T");

      // New tags of S trained with lookups of T in every cycle, so that each
      // victim also shows the ages that the contended trainings wrote
      for (int round = 0; round < 4; round++) begin
        train_against_lookups(make_tag(fresh_region(), pc_for_set(9'(set_s), 6'd10, 7'(100 + round)), 10));
      end
      sync_point("new tags of S against lookups of T");

      one_set_workload();
    endtask

    // One new tag of set S is trained while set T of the same bank is looked
    // up in every cycle from before the training's read to after its write.
    // Every tag of both sets is then probed.
    task train_against_lookups(tag_t trained);
      tag_t      looked;
      bit [35:0] open_regions [$];
      run_generation_open(trained.region, trained.pc, 10, random_lines(5, 10));
      set_s_tags.push_back(trained);
      for (int cycle = 0; cycle < 44; cycle++) begin
        if (cycle == 0) begin
          stage_evict(line_of(trained.region, 0));
        end else if (open_regions.size() > 3) begin
          stage_evict(line_of(open_regions.pop_front(), 0));
        end
        looked = set_t_tags[random_below(16)];
        open_regions.push_back(region_with_hash(region_hash(looked.region)));
        stage_access(0, line_of(open_regions[$], 10), looked.pc);
        next_cycle();
      end
      foreach (open_regions[index]) begin
        stage_evict(line_of(open_regions[index], 0));
        next_cycle();
      end
      wait_quiet();
      wait_trainings();
      committed_trainings = model.training_count;
      run_probes(set_s_tags);
      run_probes(set_t_tags);
      wait_quiet();
      exact_finish();
    endtask

    // Opens a generation and accesses its lines, leaving it in the table
    task run_generation_open(bit [35:0] region, bit [15:0] pc, int trigger, bit [63:0] lines);
      bit [63:0] rest;
      int        line;
      stage_access(0, line_of(region, trigger), pc);
      next_cycle();
      rest = lines & ~(64'd1 << trigger);
      while (rest != 64'd0) begin
        line = lowest_line(rest);
        rest[line] = 1'b0;
        stage_access(0, line_of(region, line), 16'(random32()));
        if (rest != 64'd0) begin
          line = lowest_line(rest);
          rest[line] = 1'b0;
          stage_access(1, line_of(region, line), 16'(random32()));
        end
        next_cycle();
      end
    endtask

    // One PC opens a new region at offset 0 every cycle: every lookup and
    // every training goes to one set
    task read_training_counts(output longint trainings, output longint drops, output longint at_cycle);
      longint issued;
      issued = llc_cycle;
      read_counter(C_TRAININGS, trainings);
      at_cycle = (issued + llc_cycle) / 2;
      read_counter(C_TRAIN_DROPS, drops);
    endtask

    task read_dated_counter(int index, output longint value, output longint at_cycle);
      longint issued;
      issued = llc_cycle;
      read_counter(index, value);
      at_cycle = (issued + llc_cycle) / 2;
    endtask

    task one_set_workload();
      localparam int CYCLES = 2000;
      pattern_t pattern;
      longint   counts_before [COUNTERS];
      longint   counts_after  [COUNTERS];
      longint   middle_trainings;
      longint   middle_drops;
      longint   late_trainings;
      longint   late_drops;
      longint   middle_cycle;
      longint   late_cycle;
      longint   middle_lookups;
      longint   late_lookups;
      longint   middle_lookup_cycle;
      longint   late_lookup_cycle;
      longint   start_cycle;
      longint   lines_before;
      real      rate;
      real      training_rate;
      real      demand_rate;
      real      window_rate;

      model_on = 1'b0;
      exact_on = 1'b0;
      wait_quiet();
      patterns.delete();
      pattern.pc     = 16'(random32());
      pattern.offset = 6'd0;
      pattern.lines  = (64'd1 << 0) | (64'd1 << 3) | (64'd1 << 7) | (64'd1 << 12);
      patterns.push_back(pattern);
      read_counters(counts_before);
      lines_before = tally_lines;
      start_cycle = llc_cycle;
      // Each training count is read alone and dated halfway between the
      // request and its answer, so that both reads fall inside the traffic.
      fork
        run_traffic(CYCLES, 100, 8, 1'b1);
        begin
          idle(CYCLES / 2);
          read_training_counts(middle_trainings, middle_drops, middle_cycle);
          read_dated_counter(C_LOOKUPS, middle_lookups, middle_lookup_cycle);
          while (llc_cycle < start_cycle + CYCLES - 90) begin
            next_cycle();
          end
          read_training_counts(late_trainings, late_drops, late_cycle);
          read_dated_counter(C_LOOKUPS, late_lookups, late_lookup_cycle);
        end
      join
      check_invariants("one set", counts_after);
      rate = real'(counts_after[C_LOOKUPS] - counts_before[C_LOOKUPS]) / CYCLES;
      note($sformatf("one set: %0.3f lookups a cycle, %0d lookup drops, %0d trainings (%0d by mid-run), %0d training drops, %0d lines",
                     rate, counts_after[C_LOOKUP_DROPS] - counts_before[C_LOOKUP_DROPS], counts_after[C_TRAININGS] - counts_before[C_TRAININGS],
                     middle_trainings - counts_before[C_TRAININGS], counts_after[C_TRAIN_DROPS] - counts_before[C_TRAIN_DROPS],
                     tally_lines - lines_before));
      if (rate < 0.9 || counts_after[C_LOOKUP_DROPS] != counts_before[C_LOOKUP_DROPS]) begin
        fail($sformatf("lookups fell to %0.3f a cycle with every trigger on one set, %0d dropped", rate,
                       counts_after[C_LOOKUP_DROPS] - counts_before[C_LOOKUP_DROPS]));
      end
      // Both reads of LOOKUPS lag their dates alike, so the lag cancels
      window_rate = real'(late_lookups - middle_lookups) / (late_lookup_cycle - middle_lookup_cycle);
      note($sformatf("one set, second half: %0.3f lookups a cycle over %0d cycles", window_rate,
                     late_lookup_cycle - middle_lookup_cycle));
      if (window_rate < 0.97) begin
        fail($sformatf("one set, second half: %0.3f lookups a cycle, the specification gives one a cycle", window_rate));
      end
      training_rate = real'(late_trainings - middle_trainings) / (late_cycle - middle_cycle);
      demand_rate   = real'(late_trainings + late_drops - middle_trainings - middle_drops) / (late_cycle - middle_cycle);
      note($sformatf("one set, second half: %0.3f trainings a cycle of %0.3f offered", training_rate, demand_rate));
      if (demand_rate > 0.3 && training_rate < 0.2) begin
        fail($sformatf("one set trained at %0.3f a cycle, the specification states about 0.25", training_rate));
      end
      if (middle_trainings == counts_before[C_TRAININGS]) begin
        fail("the busy set was not trained while lookups kept arriving");
      end
      if (tally_lines == lines_before) begin
        fail("the busy set never predicted");
      end
    endtask

    // --------------------------------------------------------------------------
    // Allocation, retirement and the accumulation memories
    // --------------------------------------------------------------------------

    localparam int PLAN_CYCLES = 4096;
    bit        plan_used [PLAN_CYCLES][3];
    bit [41:0] plan_line [PLAN_CYCLES][3];
    bit [15:0] plan_pc   [PLAN_CYCLES][3];
    int        plan_length  = 0;
    int        tag_sequence = 0;

    function int plan_access(int cycle, bit [41:0] line, bit [15:0] pc);
      int slot;
      while (cycle < PLAN_CYCLES - 1 && plan_used[cycle][0] && plan_used[cycle][1]) begin
        cycle++;
      end
      slot = plan_used[cycle][0] ? 1 : 0;
      plan_used[cycle][slot] = 1'b1;
      plan_line[cycle][slot] = line;
      plan_pc[cycle][slot]   = pc;
      if (cycle + 1 > plan_length) begin
        plan_length = cycle + 1;
      end
      return cycle;
    endfunction

    function int plan_evict(int cycle, bit [41:0] line);
      while (cycle < PLAN_CYCLES - 1 && plan_used[cycle][2]) begin
        cycle++;
      end
      plan_used[cycle][2] = 1'b1;
      plan_line[cycle][2] = line;
      if (cycle + 1 > plan_length) begin
        plan_length = cycle + 1;
      end
      return cycle;
    endfunction

    task plan_play();
      for (int cycle = 0; cycle < plan_length; cycle++) begin
        if (plan_used[cycle][0]) stage_access(0, plan_line[cycle][0], plan_pc[cycle][0]);
        if (plan_used[cycle][1]) stage_access(1, plan_line[cycle][1], plan_pc[cycle][1]);
        if (plan_used[cycle][2]) stage_evict(plan_line[cycle][2]);
        plan_used[cycle][0] = 1'b0;
        plan_used[cycle][1] = 1'b0;
        plan_used[cycle][2] = 1'b0;
        next_cycle();
      end
      plan_length = 0;
    endtask

    // Trigger at `cycle`, further lines within `spread` cycles after it;
    // returns the cycle of the last access
    function int plan_generation(int cycle, tag_t tag, bit [63:0] lines, int spread);
      bit [63:0] rest;
      int        first;
      int        last;
      int        line;
      int        at;
      first = plan_access(cycle, line_of(tag.region, tag.offset), tag.pc);
      last  = first;
      rest  = lines & ~(64'd1 << tag.offset);
      while (rest != 64'd0) begin
        line = lowest_line(rest);
        rest[line] = 1'b0;
        at = plan_access(first + 1 + random_below(spread), line_of(tag.region, line), 16'(random32()));
        if (at > last) last = at;
      end
      return last;
    endfunction

    // Tags that never share a PC and offset, spread over all sets
    function tag_t unique_tag();
      int set;
      int offset;
      set    = (tag_sequence * 149 + 7) % 512;
      offset = random_below(64);
      tag_sequence++;
      return make_tag(fresh_region(), pc_for_set(9'(set), 6'(offset), 7'(random_below(128))), offset);
    endfunction

    task end_all(tag_t tags [$]);
      foreach (tags[index]) begin
        stage_evict(line_of(tags[index].region, random_below(64)));
        next_cycle();
      end
    endtask

    // After every generation of a phase has ended: the counters agree with the
    // model where no retirement is involved, and a probe of each generation
    // finds it exactly or not at all, with as many found as were trained.
    task probe_phase(string where, tag_t tags [$], output longint reopened, input bit no_pressure = 1'b0,
                     input bit hits_reopen = 1'b0);
      longint values [COUNTERS];
      longint trained;
      longint found_before;
      longint model_trainings;
      longint model_generations;
      longint model_triggers;
      longint update_drops;
      wait_quiet();
      idle(200);
      read_counters(values);
      for (int poll = 0; poll < 10; poll++) begin
        longint settled;
        idle(100);
        read_counter(C_TRAININGS, settled);
        if (settled == values[C_TRAININGS]) break;
        read_counters(values);
      end
      exact_finish();
      trained           = values[C_TRAININGS] - dut_base[C_TRAININGS];
      model_trainings   = model.trainings - model_base[C_TRAININGS];
      model_generations = model.generations - model_base[C_GENERATIONS];
      model_triggers    = model.triggers - model_base[C_TRIGGERS];
      reopened          = values[C_TRIGGERS] - dut_base[C_TRIGGERS] - model_triggers;
      update_drops      = values[C_UPDATE_DROPS] - dut_base[C_UPDATE_DROPS];
      note($sformatf("%s: %0d generations, %0d trained (model %0d), %0d not trained, %0d evictions, %0d update drops, %0d reopened",
                     where, values[C_GENERATIONS] - dut_base[C_GENERATIONS], trained, model_trainings,
                     values[C_TRAIN_DROPS] - dut_base[C_TRAIN_DROPS], values[C_EVICTIONS] - dut_base[C_EVICTIONS],
                     values[C_UPDATE_DROPS] - dut_base[C_UPDATE_DROPS], reopened));
      if (reopened < 0) begin
        fail($sformatf("%s: TRIGGERS advanced by %0d, fewer than the %0d regions opened", where,
                       values[C_TRIGGERS] - dut_base[C_TRIGGERS], model_triggers));
      end
      if (values[C_GENERATIONS] - dut_base[C_GENERATIONS] != model_generations + reopened) begin
        fail($sformatf("%s: GENERATIONS advanced by %0d, expected %0d", where,
                       values[C_GENERATIONS] - dut_base[C_GENERATIONS], model_generations + reopened));
      end
      // A region hit again after its retirement can train twice
      if (trained > model_trainings + (hits_reopen ? reopened : 0)) begin
        fail($sformatf("%s: %0d trainings written for %0d trainable generations", where, trained, model_trainings));
      end

      // Without replacement, every generation sent to training held two lines
      // or more; a dropped hit update can only take lines away
      if (no_pressure && trained + values[C_TRAIN_DROPS] - dut_base[C_TRAIN_DROPS] > model_trainings) begin
        fail($sformatf("%s: %0d generations trained or counted in TRAIN_DROPS, but only %0d held more than their trigger line",
                       where, trained + values[C_TRAIN_DROPS] - dut_base[C_TRAIN_DROPS], model_trainings));
      end
      if (trained + values[C_TRAIN_DROPS] - dut_base[C_TRAIN_DROPS] < model_trainings - reopened) begin
        fail($sformatf("%s: generations neither trained nor counted in TRAIN_DROPS", where));
      end
      if (values[C_ACCESSES] + values[C_UPDATE_DROPS] - dut_base[C_ACCESSES] - dut_base[C_UPDATE_DROPS] !=
          model.accesses - model_base[C_ACCESSES]) begin
        fail($sformatf("%s: ACCESSES + UPDATE_DROPS does not count every access", where));
      end
      dut_base = values;
      model_counts(model_base);
      committed_trainings = model.training_count;

      found_before     = exact_nonempty;
      optional_absent  = 0;
      optional_without = 0;
      partial_found    = 0;
      may_be_absent    = 1'b1;
      allow_partial    = reopened > 0 || update_drops > 0;
      run_probes(tags);
      wait_quiet();
      exact_finish();
      may_be_absent = 1'b0;
      allow_partial = 1'b0;
      // The later part of a reopened region trains under the tag of its first
      // access after the reopening, which no probe asks for
      if (exact_nonempty - found_before > trained || exact_nonempty - found_before < trained - reopened) begin
        fail($sformatf("%s: %0d generations found by their own tags, %0d trainings written, %0d regions reopened",
                       where, exact_nonempty - found_before, trained, reopened));
      end
      if (partial_found > reopened + update_drops) begin
        fail($sformatf("%s: %0d generations trained with lines missing, only %0d regions reopened and %0d updates dropped",
                       where, partial_found, reopened, update_drops));
      end
      sync_point({where, " probed"});
    endtask

    // Regions opened one every two cycles take the entries in order, up to
    // row 27 of every memory. The last sixteen are then evicted one a cycle
    // while two new regions a cycle block retire reads, so that the ending
    // queue backs up with every entry above the others free. An entry that
    // counted as free before its retire read would be taken by a new region
    // and its generation lost or trained under the new trigger.
    task ending_backlog();
      tag_t   fill [$];
      tag_t   fresh [$];
      tag_t   tag;
      longint reopened;

      for (int index = 0; index < 84; index++) begin
        tag = unique_tag();
        stage_access(0, line_of(tag.region, tag.offset), tag.pc);
        next_cycle();
        stage_access(0, line_of(tag.region, (tag.offset + 1 + random_below(63)) % 64), 16'(random32()));
        next_cycle();
        fill.push_back(tag);
      end
      for (int cycle = 0; cycle < 16; cycle++) begin
        stage_evict(line_of(fill[83 - cycle].region, 0));
        for (int port = 0; port < 2; port++) begin
          tag = unique_tag();
          stage_access(port, line_of(tag.region, tag.offset), tag.pc);
          fresh.push_back(tag);
        end
        next_cycle();
      end
      foreach (fresh[index]) begin
        fill.push_back(fresh[index]);
      end
      end_all(fill);
      probe_phase("ending queue backed up under two new regions a cycle", fill, reopened);
    endtask

    task test_allocation();
      tag_t      phase [$];
      tag_t      fill [$];
      tag_t      burst [$];
      tag_t      tag;
      bit [63:0] lines;
      int        last;
      int        base;
      int        chosen;
      int        next_fill;
      bit        evicted [int];
      longint    reopened;
      int        strides [5][2] = '{'{3, 0}, '{3, 1}, '{3, 2}, '{2, 0}, '{1, 0}};

      start_run();
      start_exact();
      ending_backlog();

      // Dirty every entry: dense footprints, half evicted, half left to retire
      for (int index = 0; index < 300; index++) begin
        tag  = unique_tag();
        last = plan_generation(2 * index, tag, random_lines(8, tag.offset), 6);
        if (random_below(2) == 0) begin
          void'(plan_evict(last + 1 + random_below(3), line_of(tag.region, 0)));
        end
        phase.push_back(tag);
      end
      plan_play();
      end_all(phase);
      probe_phase("dense generations under retirement", phase, reopened);

      // Free entries concentrated by evicting every third (or second, or
      // consecutive) region in allocation order, then two new regions a cycle
      phase.delete();
      fill.delete();
      for (int index = 0; index < 176; index++) begin
        tag = unique_tag();
        void'(plan_generation(2 * index, tag, random_lines(4, tag.offset), 3));
        fill.push_back(tag);
      end
      plan_play();
      base = 0;
      foreach (strides[case_index]) begin
        chosen = 0;
        for (int index = strides[case_index][1] + base; index < fill.size() && chosen < 8; index += strides[case_index][0]) begin
          if (!evicted.exists(index)) begin
            void'(plan_evict(chosen, line_of(fill[index].region, 0)));
            evicted[index] = 1'b1;
            chosen++;
          end
        end
        burst.delete();
        for (int cycle = 0; cycle < 8; cycle++) begin
          for (int port = 0; port < 2; port++) begin
            tag = unique_tag();
            void'(plan_access(8 + cycle, line_of(tag.region, tag.offset), tag.pc));
            burst.push_back(tag);
          end
        end
        foreach (burst[index]) begin
          void'(plan_access(16 + index / 2, line_of(burst[index].region, (burst[index].offset + 1 + index) % 64),
                            16'(random32())));
          phase.push_back(burst[index]);
        end
        plan_play();
        base += 24;
      end
      foreach (fill[index]) begin
        phase.push_back(fill[index]);
      end
      end_all(phase);
      probe_phase("two new regions a cycle into concentrated free entries", phase, reopened);

      // One new region a cycle, the other port hitting regions one to four
      // cycles old; first with the new regions on acc0, then on acc1
      for (int new_port = 0; new_port < 2; new_port++) begin
        phase.delete();
        for (int cycle = 0; cycle < 200; cycle++) begin
          tag = unique_tag();
          if (new_port == 0) begin
            void'(plan_access(cycle, line_of(tag.region, tag.offset), tag.pc));
          end
          if (cycle > 0) begin
            int age;
            age = 1 + random_below(cycle < 4 ? cycle : 4);
            void'(plan_access(cycle, line_of(phase[cycle - age].region, (phase[cycle - age].offset + 1 + random_below(63)) % 64),
                              16'(random32())));
          end
          if (new_port == 1) begin
            void'(plan_access(cycle, line_of(tag.region, tag.offset), tag.pc));
          end
          phase.push_back(tag);
          if (cycle >= 10) begin
            void'(plan_evict(cycle, line_of(phase[cycle - 10].region, 0)));
          end
        end
        plan_play();
        end_all(phase);
        probe_phase($sformatf("one new region a cycle on acc%0d with hits", new_port), phase, reopened, 1'b1);
        if (reopened != 0) fail("regions reopened although no access came after their window");
      end

      // Table full: two new regions a cycle for 50 cycles, evictions one to
      // three cycles after the trigger, and hits on the oldest regions around
      // their retirement
      allocation_pressure();
      hits_ahead_of_allocations();
      retirement_order();
      region_burst();
    endtask

    // Endings by cause as the counters show them. Retirement and replacement
    // are told apart only inside the block, so they are given together.
    task print_endings(string where, longint opened, longint values [COUNTERS]);
      figure_int({where, "_regions_opened"}, opened);
      figure_int({where, "_regions_reopened"}, values[C_TRIGGERS] - opened);
      figure_int({where, "_generations_ended"}, values[C_GENERATIONS]);
      figure_int({where, "_ended_by_eviction"}, values[C_EVICTIONS]);
      figure_int({where, "_ended_by_retirement_or_replacement"}, values[C_GENERATIONS] - values[C_EVICTIONS]);
      figure_int({where, "_trainings"}, values[C_TRAININGS]);
      figure_int({where, "_train_drops"}, values[C_TRAIN_DROPS]);
      figure_int({where, "_untrained_uncounted"}, values[C_GENERATIONS] - values[C_TRAININGS] - values[C_TRAIN_DROPS]);
    endtask

    // The table is filled to its mark with two-line generations, then both
    // ports open new regions in every cycle of a burst. The second lines of
    // the burst follow two a cycle, and every region is then ended by its
    // notice.
    task region_burst();
      localparam int FILL  = 184;
      localparam int BURST = 48;
      tag_t   fill  [$];
      tag_t   burst [$];
      tag_t   tag;
      longint values [COUNTERS];

      model_on = 1'b0;
      exact_on = 1'b0;
      wait_quiet();
      for (int index = 0; index < FILL; index++) begin
        tag = unique_tag();
        void'(plan_access(index, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(index + 1, line_of(tag.region, (tag.offset + 1 + random_below(63)) % 64), 16'(random32())));
        fill.push_back(tag);
      end
      plan_play();
      wait_quiet();
      idle(64);
      clear_counters();

      // Two new regions a cycle
      for (int cycle = 0; cycle < BURST; cycle++) begin
        for (int port = 0; port < 2; port++) begin
          tag = unique_tag();
          stage_access(port, line_of(tag.region, tag.offset), tag.pc);
          burst.push_back(tag);
        end
        next_cycle();
      end
      foreach (burst[index]) begin
        stage_access(index % 2, line_of(burst[index].region, (burst[index].offset + 1 + random_below(63)) % 64),
                     16'(random32()));
        if (index % 2 == 1) begin
          next_cycle();
        end
      end
      end_all(burst);
      end_all(fill);
      check_invariants("region burst", values);
      print_endings("region_burst", 2 * BURST, values);
    endtask

    task test_region_burst();
      start_run();
      region_burst();
    endtask

    // --------------------------------------------------------------------------
    // Replaced generations
    // --------------------------------------------------------------------------

    // Eight generations of five lines open first and take the oldest entries,
    // single-line regions fill the table to 85 entries, and a burst of two new
    // regions a cycle then ends the oldest entries by retirement and by
    // replacement. No generation ends before the burst, so the ending queue
    // starts empty, and at most eight can train, so the training queue never
    // overflows. Every ended generation of five lines must then train
    // whatever ended it (Interface, section 3.1), and a new region under its
    // PC signature and offset must predict its footprint, by a full-tag hit
    // with the same region hash and by the vote at a threshold of 1 with
    // another hash. This holds while every replacement record of the burst is
    // admitted, which the ports cannot show. The internal rules check it.
    task replaced_training(int evict_target = -1, int evict_cycle = -1);
      localparam int TARGETS = 8;
      localparam int LINES   = 5;
      localparam int MARK    = 85;
      localparam int BURST   = 7;
      tag_t      targets [$];
      tag_t      others  [$];
      tag_t      voters  [$];
      tag_t      tag;
      bit [63:0] lines;
      int        last;
      longint    found_before;
      longint    ended_before;

      wait_quiet();
      start_exact();
      last = 0;
      for (int index = 0; index < TARGETS; index++) begin
        tag   = unique_tag();
        lines = random_lines(LINES, tag.offset);
        last  = plan_generation(3 * index, tag, lines, 2);
        targets.push_back(tag);
      end
      for (int index = 0; index < MARK - TARGETS; index++) begin
        tag = unique_tag();
        void'(plan_access(last + 1 + index, line_of(tag.region, tag.offset), tag.pc));
        others.push_back(tag);
      end
      plan_play();
      idle(16);
      read_counter(C_GENERATIONS, ended_before);
      if (ended_before != dut_base[C_GENERATIONS]) begin
        fail($sformatf("replacement burst: %0d generations ended before the burst", ended_before - dut_base[C_GENERATIONS]));
      end

      // Two new regions a cycle, and the eviction of one generation of five
      // lines in or just after the burst
      for (int cycle = 0; cycle <= BURST; cycle++) begin
        if (cycle < BURST) begin
          for (int port = 0; port < 2; port++) begin
            tag = unique_tag();
            stage_access(port, line_of(tag.region, tag.offset), tag.pc);
            others.push_back(tag);
          end
        end
        if (cycle == evict_cycle) begin
          stage_evict(line_of(targets[evict_target].region, 0));
        end
        next_cycle();
      end
      idle(64);

      // The notices end what is still open and are otherwise ignored
      end_all(targets);
      end_all(others);
      sync_point("replacement burst", COUNTERS'(1) << C_EVICTIONS);

      // Full-tag hits
      found_before = exact_nonempty;
      run_probes(targets);
      sync_point("replaced generations probed by full tag");

      // One PC-and-offset hit, below and at the threshold
      foreach (targets[index]) begin
        tag        = targets[index];
        tag.region = region_with_hash(region_hash(tag.region) ^ 6'd1);
        voters.push_back(tag);
      end
      run_probes(voters);
      sync_point("replaced generations, one vote at threshold 2");
      write_register(REG_THRESHOLD, 32'd1);
      foreach (voters[index]) begin
        voters[index].region = region_with_hash(region_hash(targets[index].region) ^ 6'd2);
      end
      run_probes(voters);
      sync_point("replaced generations, one vote at threshold 1");
      write_register(REG_THRESHOLD, 32'd2);
      if (exact_nonempty - found_before != 2 * TARGETS) begin
        fail($sformatf("replaced generations: %0d predictions, expected %0d", exact_nonempty - found_before, 2 * TARGETS));
      end
    endtask

    // The burst again, with the eviction of a generation of five lines in the
    // cycle before its entry's replacement, in the same cycle and in the cycle
    // after (Interface, section 4). The generations and cycles were found on
    // the C0 RTL, whose own check counts each meeting. On another RTL the
    // evictions may meet no replacement, and the checks still hold.
    task replaced_meetings();
      int evicted [3][2] = '{'{1, 4}, '{1, 5}, '{4, 6}};

      // The same random sequence alone and as a phase of run meetings, so
      // that both reach the same meetings
      rng_state = 64'h5DEECE66_1B873593;
      replaced_training();
      for (int index = 0; index < 3; index++) begin
        reset_llc(320);
        replaced_training(evicted[index][0], evicted[index][1]);
      end
    endtask

    task test_replaced();
      start_run();
      replaced_meetings();
    endtask

    // Hits of hit_pair on the trigger lines, so that a drop changes no footprint
    bit pair_on_trigger = 1'b0;

    task hit_pair(tag_t first, tag_t second);
      if (pair_on_trigger) begin
        stage_access(0, line_of(first.region, first.offset), 16'(random32()));
        stage_access(1, line_of(second.region, second.offset), 16'(random32()));
      end else begin
        stage_access(0, line_of(first.region, (first.offset + 1 + random_below(63)) % 64), 16'(random32()));
        stage_access(1, line_of(second.region, (second.offset + 1 + random_below(63)) % 64), 16'(random32()));
      end
      next_cycle();
    endtask

    // Hits two a cycle on a and b, c and d, e and x, a and b, then c and d.
    // Merging keeps five rows of one memory within its write queue, and in
    // the last cycle d leaves the head as c and d arrive, so a sixth row
    // overflows it exactly once. Five idle cycles then empty the queue.
    task overflow_six(tag_t a, tag_t b, tag_t c, tag_t d, tag_t e, tag_t x);
      hit_pair(a, b);
      hit_pair(c, d);
      hit_pair(e, x);
      hit_pair(a, b);
      hit_pair(c, d);
      idle(5);
    endtask

    // UPDATE_DROPS tells whether x shares the memory of a to e
    task shares_queue(tag_t a, tag_t b, tag_t c, tag_t d, tag_t e, tag_t x, output bit shared);
      longint drops_before;
      longint drops_after;
      read_counter(C_UPDATE_DROPS, drops_before);
      overflow_six(a, b, c, d, e, x);
      idle(3);
      read_counter(C_UPDATE_DROPS, drops_after);
      if (drops_after - drops_before > 1) begin
        fail($sformatf("UPDATE_DROPS advanced by %0d for ten hits on six regions", drops_after - drops_before));
      end
      shared = drops_after != drops_before;
    endtask

    // Six regions of one memory from a pool, by batches of six drawn at
    // random with one counter read a batch, then every other region of the
    // pool that shares their memory, up to a limit. A batch that overflowed
    // a queue is tried again one set at a time.
    task find_shared_memory(tag_t pool [$], int draws, int limit, output bit found, output tag_t seed [6],
                            output tag_t group [$], output int tries);
      localparam int BATCH = 32;
      tag_t   batch [BATCH][6];
      tag_t   candidate;
      longint drops_before;
      longint drops_after;
      bit     shared;
      bit     seeded;
      int     picks [$];
      int     pick;

      group.delete();
      found = 1'b0;
      tries = 0;
      while (!found && tries < draws) begin
        read_counter(C_UPDATE_DROPS, drops_before);
        for (int set = 0; set < BATCH; set++) begin
          picks.delete();
          while (picks.size() < 6) begin
            pick = random_below(pool.size());
            if (!(pick inside {picks})) picks.push_back(pick);
          end
          foreach (picks[index]) begin
            batch[set][index] = pool[picks[index]];
          end
          overflow_six(batch[set][0], batch[set][1], batch[set][2], batch[set][3], batch[set][4], batch[set][5]);
        end
        tries += BATCH;
        idle(3);
        read_counter(C_UPDATE_DROPS, drops_after);
        for (int set = 0; set < BATCH && !found && drops_after != drops_before; set++) begin
          shares_queue(batch[set][0], batch[set][1], batch[set][2], batch[set][3], batch[set][4], batch[set][5], shared);
          if (shared) begin
            found = 1'b1;
            seed  = batch[set];
          end
        end
      end
      if (!found) begin
        return;
      end

      for (int index = 0; index < pool.size() && group.size() < limit; index++) begin
        candidate = pool[index];
        seeded    = 1'b0;
        foreach (seed[slot]) begin
          if (candidate.region == seed[slot].region) seeded = 1'b1;
        end
        if (!seeded) begin
          shares_queue(seed[0], seed[1], seed[2], seed[3], seed[4], candidate, shared);
          if (shared) begin
            group.push_back(candidate);
          end
        end
      end
    endtask

    // The table is filled to the pool's mark, and regions that share one
    // memory are found by overflowing its write queue. Eight of them are
    // evicted, so that this memory holds the free entries, then hits on
    // six others fill its write queue, two new regions arrive in each of
    // the next two cycles, and one a cycle follows while the other port keeps
    // the queue full. A lost allocation row would leave the old
    // generation's lines in the new footprint, and a lost trigger write
    // would train it under the old tag. The probes would find either.
    task hits_ahead_of_allocations();
      tag_t   resident [$];
      tag_t   group    [$];
      tag_t   all_tags [$];
      tag_t   fill_tag;
      tag_t   seed [6];
      tag_t   kept_tag;
      tag_t   burst_tag;
      tag_t   stream_tag;
      bit     found;
      int     tries;
      longint reopened_here;

      for (int index = 0; index < 84; index++) begin
        fill_tag = unique_tag();
        void'(plan_generation(3 * index, fill_tag, random_lines(4, fill_tag.offset), 3));
        resident.push_back(fill_tag);
        all_tags.push_back(fill_tag);
      end
      plan_play();
      idle(20);

      // Six regions of one memory, and the rest of that memory
      find_shared_memory(resident, 2048, 16, found, seed, group, tries);
      if (!found) begin
        fail("no six regions found whose hits overflow one write queue");
      end
      note($sformatf("hits ahead of allocations: six regions of one memory after %0d draws, %0d more found", tries, group.size()));
      if (found && group.size() < 10) begin
        fail($sformatf("only %0d more regions found in the memory of the first six", group.size()));
      end

      // Eight evicted, the queue filled, then two new regions a cycle
      wait_quiet();
      for (int index = 0; index < 8 && index < group.size(); index++) begin
        stage_evict(line_of(group[index].region, 0));
        next_cycle();
      end
      idle(4);
      hit_pair(seed[0], seed[1]);
      hit_pair(seed[2], seed[3]);
      hit_pair(seed[4], seed[5]);
      hit_pair(seed[0], seed[1]);
      for (int index = 0; index < 4; index++) begin
        burst_tag = unique_tag();
        stage_access(index % 2, line_of(burst_tag.region, burst_tag.offset), burst_tag.pc);
        all_tags.push_back(burst_tag);
        if (index % 2 == 1) begin
          next_cycle();
        end
      end

      // One new region a cycle while the other port keeps that queue full
      for (int index = 0; index < 12; index++) begin
        stream_tag = unique_tag();
        stage_access(0, line_of(stream_tag.region, stream_tag.offset), stream_tag.pc);
        all_tags.push_back(stream_tag);
        kept_tag = (index % 2 == 0 || group.size() <= 8) ? seed[(index / 2) % 6] : group[8 + (index / 2) % (group.size() - 8)];
        stage_access(1, line_of(kept_tag.region, (kept_tag.offset + 9 + index) % 64), 16'(random32()));
        next_cycle();
      end
      idle(4);
      for (int index = all_tags.size() - 16; index < all_tags.size(); index++) begin
        stage_access(0, line_of(all_tags[index].region, (all_tags[index].offset + 1 + index % 4) % 64), 16'(random32()));
        next_cycle();
      end
      end_all(all_tags);
      probe_phase("hits queued ahead of two new regions a cycle in one memory", all_tags, reopened_here, 1'b0, 1'b1);
    endtask

    // A stream of one-line regions, one a cycle on acc0, none evicted or hit
    // again. Retirement takes the oldest entries of each memory first, so
    // every region with 300 or more regions opened after it has been
    // retired, and an access to it opens a new generation. The new regions
    // spread over the memories, which take about 100 each, against 32
    // entries and one second chance.
    task retirement_order();
      localparam int STREAM = 450;
      localparam int OLDEST = 150;
      tag_t   stream [$];
      tag_t   tag;
      longint opened_before;
      longint opened_after;

      wait_quiet();
      exact_finish();
      model_on = 1'b0;
      exact_on = 1'b0;
      for (int index = 0; index < STREAM; index++) begin
        tag = unique_tag();
        stage_access(0, line_of(tag.region, tag.offset), tag.pc);
        stream.push_back(tag);
        next_cycle();
      end
      idle(20);
      read_counter(C_TRIGGERS, opened_before);
      for (int index = 0; index < OLDEST; index++) begin
        stage_access(0, line_of(stream[index].region, (stream[index].offset + 1) % 64), 16'(random32()));
        next_cycle();
      end
      idle(20);
      read_counter(C_TRIGGERS, opened_after);
      note($sformatf("retirement order: %0d of the %0d oldest regions of the stream reopened", opened_after - opened_before, OLDEST));
      if (opened_after - opened_before != OLDEST) begin
        fail($sformatf("%0d of the %0d oldest regions of a %0d-region stream still in the table",
                       OLDEST - (opened_after - opened_before), OLDEST, STREAM));
      end
    endtask

    task allocation_pressure();
      tag_t      phase [$];
      tag_t      fill [$];
      tag_t      tag;
      int        target;
      int        line;
      longint    reopened;
      bit [63:0] fill_lines [$];

      // Fill beyond the table with two-line generations, then one new region
      // a cycle forces retirement while the other port hits regions further
      // and further into the fill, so that hits meet the retirement front
      // whatever the table size
      for (int index = 0; index < 184; index++) begin
        tag  = unique_tag();
        line = (tag.offset + 1 + random_below(62)) % 64;
        void'(plan_access(index, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(index + 1, line_of(tag.region, line), 16'(random32())));
        fill.push_back(tag);
        fill_lines.push_back((64'd1 << tag.offset) | (64'd1 << line));
      end
      plan_play();
      for (int index = 0; index < 92; index++) begin
        tag = unique_tag();
        stage_access(0, line_of(tag.region, tag.offset), tag.pc);
        phase.push_back(tag);
        target = 2 * index;
        line   = (fill[target].offset + 32) % 64;
        if (fill_lines[target][line]) line = (line + 1) % 64;
        if (fill_lines[target][line]) line = (line + 1) % 64;
        fill[target].optional_line = line;
        stage_access(1, line_of(fill[target].region, line), 16'(random32()));
        next_cycle();
      end
      foreach (fill[index]) begin
        phase.push_back(fill[index]);
      end
      end_all(phase);
      probe_phase("hits around retirement", phase, reopened);
      note($sformatf("hits around retirement: 92 made, %0d generations found without the hit line, %0d not found, %0d reopened",
                     optional_without, optional_absent, reopened));
      if (reopened < optional_without) begin
        fail($sformatf("%0d late hits missing from their trained generation, but only %0d regions reopened",
                       optional_without, reopened));
      end

      // Table full again: two new regions a cycle for 50 cycles, second
      // lines afterwards, then evictions one, two and three cycles after
      // the trigger
      phase.delete();
      for (int index = 0; index < 184; index++) begin
        tag = unique_tag();
        void'(plan_access(index, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(index + 1, line_of(tag.region, (tag.offset + 3) % 64), 16'(random32())));
        phase.push_back(tag);
      end
      for (int index = 0; index < 100; index++) begin
        tag = unique_tag();
        void'(plan_access(186 + index / 2, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(236 + index / 2, line_of(tag.region, (tag.offset + 7) % 64), 16'(random32())));
        phase.push_back(tag);
      end
      for (int index = 0; index < 60; index++) begin
        tag = unique_tag();
        void'(plan_access(286 + index, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(287 + index, line_of(tag.region, (tag.offset + 9) % 64), 16'(random32())));
        void'(plan_evict(287 + index + index % 3, line_of(tag.region, 0)));
        phase.push_back(tag);
      end
      plan_play();
      end_all(phase);
      probe_phase("full table under two new regions a cycle", phase, reopened);

      // Table full for 800 cycles: two new regions every other cycle, their
      // second lines in the cycle between, and half of them evicted four
      // cycles after the trigger, so that retirements and evictions keep the
      // ending queue busy while entries are reused
      phase.delete();
      for (int index = 0; index < 184; index++) begin
        tag = unique_tag();
        void'(plan_access(index, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(index + 1, line_of(tag.region, (tag.offset + 5) % 64), 16'(random32())));
        phase.push_back(tag);
      end
      for (int index = 0; index < 1600; index++) begin
        tag  = unique_tag();
        line = 186 + 2 * (index / 2);
        void'(plan_access(line, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(line + 1, line_of(tag.region, (tag.offset + 11) % 64), 16'(random32())));
        if (index % 2 == 0) begin
          void'(plan_evict(line + 4, line_of(tag.region, 0)));
        end
        phase.push_back(tag);
      end
      plan_play();
      end_all(phase);
      probe_phase("full table with entries reused under evictions", phase, reopened);

      // Table full with replacements: two new regions a cycle, then a new
      // region on one port and a hit on the other, to a region opened 30 to
      // 70 regions earlier, so that some hits meet the replacement of their
      // own entry
      phase.delete();
      for (int index = 0; index < 184; index++) begin
        tag = unique_tag();
        void'(plan_access(index, line_of(tag.region, tag.offset), tag.pc));
        void'(plan_access(index + 1, line_of(tag.region, (tag.offset + 13) % 64), 16'(random32())));
        phase.push_back(tag);
      end
      plan_play();
      for (int cycle = 0; cycle < 1200; cycle++) begin
        tag = unique_tag();
        stage_access(cycle % 2, line_of(tag.region, tag.offset), tag.pc);
        phase.push_back(tag);
        if (cycle % 4 < 2) begin
          tag = unique_tag();
          stage_access(1 - cycle % 2, line_of(tag.region, tag.offset), tag.pc);
          phase.push_back(tag);
        end else begin
          target = phase.size() - 30 - random_below(40);
          stage_access(1 - cycle % 2, line_of(phase[target].region, (phase[target].offset + 17) % 64), 16'(random32()));
        end
        next_cycle();
      end
      end_all(phase);
      probe_phase("hits meeting replacements", phase, reopened);
    endtask

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    bit cfg_loop_stop = 1'b0;

    // Reads that may meet a reset: answered with the error bit, lost in a
    // clk_cfg reset, or answered with one of the allowed values
    task cfg_background_reads(bit [7:0] address, int allowed_a, int allowed_b);
      int id;
      while (!cfg_loop_stop) begin
        id = cfg_issue(1'b0, address, 32'd0);
        cfg_wait(id);
        if (cfg_good(id) && cfg_data[id] != allowed_a && cfg_data[id] != allowed_b) begin
          fail($sformatf("register %h read %h, expected %h or %h", address, cfg_data[id], allowed_a, allowed_b));
        end
        repeat (random_below(6)) @(posedge clk_cfg);
      end
    endtask

    // Triggers two a cycle straight after a reset, checked exactly: the
    // pattern table is empty, so nothing may be predicted. STATUS shows the
    // clearing and no lookup completes before it ends.
    task early_triggers(string where, longint reset_edge, bit use_patterns);
      bit [35:0] regions [$];
      bit [31:0] status_first;
      bit [31:0] status_second;
      bit [31:0] status;
      bit [31:0] word;
      longint    lookups;
      longint    values [COUNTERS];
      int        pattern;
      fork
        begin
          for (int cycle = 0; cycle < 24; cycle++) begin
            for (int port = 0; port < 2; port++) begin
              regions.push_back(fresh_region());
              if (use_patterns) begin
                pattern = random_below(patterns.size());
                stage_access(port, line_of(regions[$], patterns[pattern].offset), patterns[pattern].pc);
              end else begin
                stage_access(port, line_of(regions[$], random_below(64)), 16'(random32()));
              end
            end
            next_cycle();
          end
        end
        begin
          read_register_retry(REG_STATUS, status_first);
          read_register_retry(REG_COUNTERS + C_LOOKUPS, word);
          lookups = word;
          read_register_retry(REG_STATUS, status_second);
        end
      join
      if (status_first[0] !== 1'b1) begin
        fail($sformatf("%s: STATUS bit 0 not set while the pattern table clears", where));
      end
      if (status_second[0] === 1'b1 && lookups != 0) begin
        fail($sformatf("%s: %0d lookups completed while the pattern table was clearing", where, lookups));
      end
      while (llc_cycle < reset_edge + 300) begin
        next_cycle();
      end
      read_register_retry(REG_STATUS, status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("%s: pattern table still clearing 300 cycles after the reset", where));
      end

      // Every trigger allocated its entry; lookups beyond the queue were
      // dropped and counted as the model predicts
      wait_quiet();
      read_counters(values);
      note($sformatf("%s: %0d lookups, %0d dropped while the pattern table cleared", where,
                     values[C_LOOKUPS] - dut_base[C_LOOKUPS], values[C_LOOKUP_DROPS] - dut_base[C_LOOKUP_DROPS]));
      foreach (regions[index]) begin
        stage_evict(line_of(regions[index], 0));
        next_cycle();
      end
      sync_point(where);
    endtask

    task read_register_retry(bit [7:0] address, output bit [31:0] value);
      int id;
      value = 32'd0;
      for (int attempt = 0; attempt < 16; attempt++) begin
        id = cfg_issue(1'b0, address, 32'd0);
        cfg_wait(id);
        if (cfg_good(id)) begin
          value = cfg_data[id];
          return;
        end
        repeat (4) @(posedge clk_cfg);
      end
      fail($sformatf("register %h never answered without error", address));
    endtask

    // Releases rst_llc_n at a falling edge and sends one access in each of the
    // four cycles that follow. Only the fourth (the third after the release
    // cycle) is certain to be observed.
    task release_with_accesses(bit [35:0] regions [4], bit [15:0] pcs [4], int offsets [4]);
      #0.05;
      stage_access(0, line_of(regions[0], offsets[0]), pcs[0]);
      @(negedge clk_llc);
      rst_llc_n = 1'b1;
      for (int index = 1; index < 4; index++) begin
        #0.05;
        stage_access(0, line_of(regions[index], offsets[index]), pcs[index]);
        @(negedge clk_llc);
      end
      @(posedge clk_llc);
      #0.05;
    endtask

    task test_reset_llc();
      bit [35:0] regions [4];
      bit [15:0] pcs [4];
      int        offsets [4];
      bit [31:0] word;
      longint    triggers;
      longint    values [COUNTERS];
      longint    reset_edge;
      bit [35:0] probe;
      int        second;
      tag_t      trained [$];
      tag_t      refilled [$];

      // Power-up at the minimum length, then four full sets
      start_run();
      start_exact();
      fill_four_sets("after power-up", trained);

      // rst_llc_n alone, 16 cycles only, once the domain is out of reset.
      // Every row is cleared all the same, so the tags trained before it
      // find nothing.
      reset_edge = llc_cycle;
      reset_llc(16);
      idle(3);
      early_triggers("short clk_llc reset over four full sets", reset_edge, 1'b0);
      run_probes(trained);
      sync_point("short clk_llc reset: tags trained before it probed");
      fill_four_sets("after a short clk_llc reset", refilled);

      // rst_llc_n alone, at its minimum length, in the middle of traffic and
      // configuration reads
      model_on = 1'b0;
      exact_on = 1'b0;
      write_register(REG_THRESHOLD, 32'd3);
      make_patterns(24, 4);
      cfg_loop_stop = 1'b0;
      fork
        run_traffic(1400, 50, 16);
        cfg_background_reads(REG_THRESHOLD, 3, 2);
        begin
          idle(400);
          reset_llc(320);
          idle(400);
          cfg_loop_stop = 1'b1;
        end
      join
      check_invariants("clk_llc reset in traffic", values);
      expect_register(REG_CTRL, 32'd1, "after a clk_llc reset");
      expect_register(REG_THRESHOLD, 32'd2, "after a clk_llc reset");
      expect_register(REG_BURST_CAP, 32'd0, "after a clk_llc reset");

      // Accesses in the four cycles around the release
      wait_quiet();
      foreach (regions[index]) begin
        regions[index] = fresh_region();
        pcs[index]     = 16'(random32());
        offsets[index] = random_below(64);
      end
      @(negedge clk_llc);
      rst_llc_n = 1'b0;
      repeat (319) @(negedge clk_llc);
      release_with_accesses(regions, pcs, offsets);
      idle(20);
      read_register_retry(REG_COUNTERS + C_TRIGGERS, word);
      triggers = word;
      if (triggers < 1 || triggers > 3) begin
        fail($sformatf("%0d generations opened by the accesses around the release, expected 1 to 3", triggers));
      end
      second = (offsets[3] + 5) % 64;
      stage_access(1, line_of(regions[3], second), 16'(random32()));
      next_cycle();
      idle(10);
      read_register_retry(REG_COUNTERS + C_TRIGGERS, word);
      if (word != triggers) begin
        fail("the access in the third cycle after the release was not observed");
      end
      stage_access(0, line_of(regions[0], offsets[0]), pcs[0]);
      next_cycle();
      idle(10);
      read_register_retry(REG_COUNTERS + C_TRIGGERS, word);
      if (word != triggers + 1) begin
        fail("an access while the reset was still synchronizing was observed");
      end
      // The training waits in its queue until the pattern table is cleared
      stage_evict(line_of(regions[3], 0));
      next_cycle();
      wait_clearing();
      idle(80);
      read_register_retry(REG_COUNTERS + C_TRAININGS, word);
      if (word != 1) begin
        fail($sformatf("TRAININGS is %0d after the first generation after reset ended", word));
      end
      probe = region_with_hash(region_hash(regions[3]));
      stage_access(0, line_of(probe, offsets[3]), pcs[3]);
      next_cycle();
      wait_quiet();
      if (!issued_lines.exists(probe) || issued_lines[probe] != (64'd1 << second)) begin
        fail("the generation opened in the third cycle after the release was not trained as accessed");
      end

      // A reset far below the minimum with trained content in the pattern table:
      // triggers under the trained tags find nothing
      reset_edge = llc_cycle;
      reset_llc(8);
      model_on = 1'b1;
      exact_on = 1'b1;
      idle(3);
      early_triggers("short clk_llc reset", reset_edge, 1'b1);

      // Requests received while the clk_llc domain is in reset are answered
      // with the error bit
      model_on = 1'b0;
      exact_on = 1'b0;
      fork
        reset_llc(320);
        begin
          repeat (40) @(posedge clk_cfg);
          expect_error(1'b1, REG_THRESHOLD, 32'd9);
          expect_error(1'b0, REG_THRESHOLD, 32'd0);
          expect_error(1'b1, REG_COUNTERS + C_TRIGGERS, 32'd0);
        end
      join
      idle(8);
      expect_register(REG_THRESHOLD, 32'd2, "after requests refused in reset");

      // Both resets together at their minimum lengths, in traffic, with a
      // request waiting for the endpoint
      model_on = 1'b0;
      exact_on = 1'b0;
      write_register(REG_THRESHOLD, 32'd5);
      cfg_loop_stop = 1'b0;
      fork
        run_traffic(1300, 50, 16);
        cfg_background_reads(REG_THRESHOLD, 5, 2);
        begin
          idle(300);
          fork
            reset_llc(320);
            reset_cfg(8);
          join
          idle(400);
          cfg_loop_stop = 1'b1;
        end
      join
      check_invariants("both resets in traffic", values);
      expect_register(REG_THRESHOLD, 32'd2, "after both resets");
    endtask

    // Mixed writes of BURST_CAP and reads of THRESHOLD; a lost write may or
    // may not have been performed
    int cap_known    = 5;
    int cap_possible [$];

    task cfg_background_mix();
      int id;
      int value;
      int round;
      round = 0;
      while (!cfg_loop_stop) begin
        if (round % 2 == 0) begin
          value = 5 + (round / 2) % 2;
          id    = cfg_issue(1'b1, REG_BURST_CAP, value);
          cfg_wait(id);
          if (cfg_good(id)) begin
            cap_known = value;
            cap_possible.delete();
          end else if (cfg_done.exists(id) && cfg_lost[id]) begin
            cap_possible.push_back(value);
          end else begin
            fail("write of BURST_CAP answered with error with the clk_llc domain running");
          end
        end else begin
          id = cfg_issue(1'b0, REG_THRESHOLD, 32'd0);
          cfg_wait(id);
          if (cfg_done.exists(id) && !cfg_lost[id] && (cfg_error[id] || cfg_data[id] != 3)) begin
            fail($sformatf("THRESHOLD read %h (error %0d) during clk_cfg resets, expected 3", cfg_data[id], cfg_error[id]));
          end
        end
        round++;
        repeat (random_below(5)) @(posedge clk_cfg);
      end
    endtask

    task test_reset_cfg();
      longint    values [COUNTERS];
      longint    regions_before;
      longint    evictions_before;
      longint    lines_before;
      bit [31:0] value;
      int        id;
      int        old_value;
      int        new_value;
      bit        allowed;

      start_run();
      write_register(REG_THRESHOLD, 32'd3);
      write_register(REG_BURST_CAP, 32'd5);
      make_patterns(24, 4);

      // rst_cfg_n alone in traffic: the clk_llc domain goes on untouched
      regions_before   = traffic_regions;
      evictions_before = traffic_evictions;
      cfg_loop_stop    = 1'b0;
      fork
        run_traffic(1500, 50, 16);
        cfg_background_mix();
        begin
          idle(300 + random_below(100));
          lines_before = tally_lines;
          reset_cfg(8);
          idle(100);
          if (tally_lines == lines_before) begin
            fail("no prefetch issued around a clk_cfg reset");
          end
          idle(200);
          reset_cfg(13);
          idle(300);
          cfg_loop_stop = 1'b1;
        end
      join
      check_invariants("clk_cfg reset in traffic", values);
      if (values[C_ACCESSES] + values[C_UPDATE_DROPS] != tally_certain + tally_uncertain) begin
        fail("accesses lost across a clk_cfg reset");
      end
      check_early_endings("clk_cfg reset in traffic", values, traffic_regions - regions_before,
                          traffic_evictions - evictions_before);
      expect_register(REG_THRESHOLD, 32'd3, "after clk_cfg resets");
      read_register(REG_BURST_CAP, value);
      allowed = value == cap_known;
      foreach (cap_possible[index]) begin
        if (value == cap_possible[index]) allowed = 1'b1;
      end
      if (!allowed) begin
        fail($sformatf("BURST_CAP is %0d after clk_cfg resets, last answered write %0d", value, cap_known));
      end

      // A request waiting through the reset is taken in the first cycle after it
      fork
        reset_cfg(8);
        begin
          repeat (2) @(negedge clk_cfg);
          #0.05;
          id = cfg_issue(1'b0, REG_THRESHOLD, 32'd0);
        end
      join
      cfg_wait(id);
      if (!cfg_good(id) || cfg_data[id] != 3) begin
        fail("read waiting through a clk_cfg reset not answered correctly");
      end
      fork
        reset_cfg(8);
        begin
          repeat (8) @(negedge clk_cfg);
          #0.05;
          id = cfg_issue(1'b1, REG_THRESHOLD, 32'd4);
        end
      join
      cfg_wait(id);
      if (!cfg_good(id)) begin
        fail("write in the first cycle after a clk_cfg reset not answered");
      end
      expect_register(REG_THRESHOLD, 32'd4, "write in the first cycle after a clk_cfg reset");

      // Resets at random points of writes: performed completely or not at all
      old_value = 4;
      for (int round = 0; round < 12; round++) begin
        new_value = (old_value + 7) % 32;
        id = cfg_issue(1'b1, REG_THRESHOLD, new_value);
        repeat (random_below(24)) @(negedge clk_llc);
        reset_cfg(8 + random_below(4));
        cfg_wait(id);
        read_register_retry(REG_THRESHOLD, value);
        if (value != old_value && value != new_value) begin
          fail($sformatf("THRESHOLD %0d after a clk_cfg reset during a write of %0d over %0d", value, new_value, old_value));
        end
        if (cfg_good(id) && value != new_value) begin
          fail("write answered before a clk_cfg reset was not performed");
        end
        old_value = value;
      end
      write_register(REG_THRESHOLD, 32'd2);
    endtask

    // --------------------------------------------------------------------------
    // Resets in each cycle of a configuration transfer
    // --------------------------------------------------------------------------

    longint crossing_triggers = 0;

    task crossing_case(int domain, bit write, int offset);
      int        id;
      int        waited;
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] new_value;
      old_value = 5 + offset % 3;
      new_value = 8 + random_below(24);
      write_register(REG_THRESHOLD, old_value);
      id = cfg_issue(write, REG_THRESHOLD, new_value);

      // From the cycle that takes the header
      waited = 0;
      while (cfg_pending.size() > 0 && cfg_pending[0].id == id && !cfg_header_taken && waited < 400) begin
        @(posedge clk_llc);
        waited++;
      end
      repeat (offset) @(negedge clk_llc);
      #(0.3 * (offset % 3));
      if (domain == 0) begin
        rst_cfg_n = 1'b0;
        repeat (9) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end else begin
        rst_llc_n = 1'b0;
        repeat (321) @(negedge clk_llc);
        rst_llc_n = 1'b1;
        crossing_triggers = 0;
      end

      cfg_wait(id);
      if (domain == 1 && cfg_done.exists(id) && cfg_lost[id]) begin
        fail("request lost in a clk_llc reset");
      end
      read_register_retry(REG_THRESHOLD, value);
      if (write) begin
        if (domain == 0 && value != old_value && value != new_value) begin
          fail($sformatf("offset %0d: THRESHOLD %0d after a clk_cfg reset during a write of %0d over %0d",
                         offset, value, new_value, old_value));
        end
        if (domain == 0 && cfg_good(id) && value != new_value) begin
          fail($sformatf("offset %0d: write answered but THRESHOLD is %0d", offset, value));
        end
        if (domain == 1 && value != 2 && value != new_value) begin
          fail($sformatf("offset %0d: THRESHOLD %0d after a clk_llc reset during a write of %0d, expected that or the reset value",
                         offset, value, new_value));
        end
        if (domain == 1 && value == new_value && !cfg_good(id)) begin
          fail($sformatf("offset %0d: write answered with the error bit but performed after the clk_llc reset", offset));
        end
      end else if (cfg_good(id) && cfg_data[id] != old_value) begin
        fail($sformatf("offset %0d: read answered %0d during a reset, the register held %0d", offset, cfg_data[id], old_value));
      end

      // A counter read straight after, checked against the accesses made
      read_register_retry(REG_COUNTERS + C_TRIGGERS, value);
      if (value != crossing_triggers) begin
        fail($sformatf("offset %0d: TRIGGERS reads %0d after the reset, expected %0d", offset, value, crossing_triggers));
      end
    endtask

    task test_reset_crossing();
      start_run();
      for (int index = 0; index < 3; index++) begin
        stage_access(0, line_of(fresh_region(), 5), 16'(random32()));
        next_cycle();
      end
      crossing_triggers = 3;
      idle(20);
      for (int domain = 0; domain < 2; domain++) begin
        for (int write = 1; write >= 0; write--) begin
          for (int offset = 0; offset < 36; offset++) begin
            crossing_case(domain, write, offset);
          end
        end
      end

      // Writes whose data word follows its header two clk_cfg cycles late,
      // so that a clk_cfg reset can also act in the cycle after the request
      // rises. The clocks drift by about 0.3 ns a case, so the repeats meet
      // every sampling phase of clk_llc.
      cfg_data_delay = 2;
      for (int round = 0; round < 4; round++) begin
        for (int offset = 0; offset < 12; offset++) begin
          crossing_case(0, 1'b1, offset);
        end
      end
      cfg_data_delay = 0;
      note($sformatf("%0d configuration requests lost in clk_cfg resets", cfg_lost_count));
    endtask

    // Sixteen tags fill each of four sets, in rows with address bit 2 low.
    // A clearing that skipped such rows would leave their old ways valid,
    // which these trainings and probes of the returned tags would find.
    task fill_four_sets(string where, output tag_t tags [$]);
      tag_t fill_tag;
      int   fill_set;
      int   fill_offset;
      int   rows [4] = '{8, 72, 137, 201};

      for (int way = 0; way < 16; way++) begin
        foreach (rows[index]) begin
          fill_set    = 2 * rows[index] + index % 2;
          fill_offset = 9 * index + 3;
          fill_tag    = make_tag(fresh_region(), pc_for_set(9'(fill_set), 6'(fill_offset), 7'(8 * way + index)),
                                 fill_offset);
          run_generation(fill_tag.region, fill_tag.pc, fill_offset,
                         (64'd1 << fill_offset) | (64'd1 << ((fill_offset + 1 + way) % 64)));
          idle(2);
          tags.push_back(fill_tag);
        end
      end
      sync_point({where, ": sixteen tags in each of four sets"});
      run_probes(tags);
      sync_point({where, ": sixteen tags in each of four sets, probed"});
    endtask

    // --------------------------------------------------------------------------
    // Power-up and accesses through the pattern table clearing
    // --------------------------------------------------------------------------

    longint status_issued   [$];
    longint status_answered [$];
    bit     status_value    [$];
    longint lookups_answered [$];
    longint lookups_value    [$];

    // Reads back to back from the release on. A read is performed at an edge
    // after the one at which it was issued and before the one of its answer.
    task clearing_reads(int lookups_until, int last_edge);
      int id;
      int round_trip;
      round_trip = 0;
      while (llc_high_edges < 16) begin
        next_cycle();
      end
      while (llc_high_edges < last_edge) begin
        if (llc_high_edges < lookups_until) begin
          id = cfg_issue(1'b0, REG_COUNTERS + C_LOOKUPS, 32'd0);
          cfg_wait(id);
          if (!cfg_good(id)) begin
            fail("LOOKUPS read during the clearing answered with error");
          end else begin
            lookups_answered.push_back(llc_high_edges);
            lookups_value.push_back(cfg_data[id]);
          end
        end
        // A read that would straddle the end of the clearing waits for it
        if (status_answered.size() > 0 && llc_high_edges < CLEARING_END_EDGE &&
            llc_high_edges + round_trip + 2 > CLEARING_END_EDGE) begin
          while (llc_high_edges < CLEARING_END_EDGE) begin
            next_cycle();
          end
        end
        status_issued.push_back(llc_high_edges);
        id = cfg_issue(1'b0, REG_STATUS, 32'd0);
        cfg_wait(id);
        if (!cfg_good(id)) begin
          fail("STATUS read during the clearing answered with error");
          status_issued.pop_back();
        end else begin
          status_answered.push_back(llc_high_edges);
          status_value.push_back(cfg_data[id][0]);
          round_trip = status_answered[$] - status_issued[$];
          if (cfg_data[id][31:1] != 31'd0) begin
            fail($sformatf("STATUS reads %h", cfg_data[id]));
          end
        end
      end
    endtask

    // Both ports open regions from the first cycle after the synchronized
    // reset on. Later, port 0 opens a region each cycle, and in every other
    // cycle port 1 adds a second line to the oldest single-line region, which
    // the eviction port ends two cycles after. In the cycles between, the
    // eviction port ends the oldest single-line region untrained. The table
    // stays below its retirement mark, and the hit updates leave the
    // footprint write queues room, so the model predicts every count.
    task clearing_traffic(int both_cycles, int last_cycle, tag_t pool [8], output tag_t ended [$],
                          output bit [35:0] single [$]);
      bit [35:0] unhit_region [$];
      int        unhit_offset [$];
      tag_t      unhit_tag    [$];
      tag_t      hit_tag      [$];
      int        hit_cycle    [$];
      bit [35:0] region;
      tag_t      tag;
      int        second;
      for (int cycle = 0; cycle <= last_cycle + 2; cycle++) begin
        if (cycle <= last_cycle) begin
          for (int port = 0; port < 2; port++) begin
            if (port == 0 || cycle < both_cycles) begin
              tag    = pool[(2 * cycle + port) % 8];
              region = (cycle == 0 && port == 0) ? region_with_hash(6'h3f) : fresh_region();
              stage_access(port, line_of(region, tag.offset), tag.pc);
              tag.region = region;
              unhit_tag.push_back(tag);
            end
          end
          if (cycle >= both_cycles && cycle % 2 == 0) begin
            tag    = unhit_tag.pop_front();
            second = (tag.offset + 1 + random_below(63)) % 64;
            stage_access(1, line_of(tag.region, second), 16'(random32()));
            hit_tag.push_back(tag);
            hit_cycle.push_back(cycle);
          end
        end
        if (hit_cycle.size() > 0 && hit_cycle[0] <= cycle - 2) begin
          tag = hit_tag.pop_front();
          void'(hit_cycle.pop_front());
          stage_evict(line_of(tag.region, random_below(64)));
          ended.push_back(tag);
        end else if (cycle >= both_cycles && cycle % 2 == 1 && cycle <= last_cycle) begin
          tag = unhit_tag.pop_front();
          stage_evict(line_of(tag.region, 0));
        end
        next_cycle();
      end
      foreach (unhit_tag[index]) begin
        single.push_back(unhit_tag[index].region);
      end
    endtask

    task test_power_up();
      int        id;
      tag_t      filled [$];
      tag_t      pool [8];
      tag_t      ended [$];
      tag_t      probes [$];
      bit [35:0] single [$];
      longint    values   [COUNTERS];
      longint    expected [COUNTERS];
      longint    last_set;
      longint    first_clear;

      // Eight trigger tags in different sets, the first with the fields of an
      // all-ones way (valid, PC 0xffff, offset 63, region hash 63)
      pool[0] = make_tag(36'd0, 16'hffff, 63);
      for (int slot = 1; slot < 8; slot++) begin
        pool[slot] = make_tag(36'd0, pc_for_set(9'(61 * slot + 5), 6'(7 * slot), 7'(random32())), 7 * slot);
      end

      // Both resets from time 0 at their minimum lengths, exact from the
      // release; a read is offered in the first clk_cfg cycle after rst_cfg_n
      // rises, while clk_llc is still in reset
      fork
        begin
          repeat (320) @(negedge clk_llc);
          rst_llc_n = 1'b1;
        end
        begin
          repeat (7) @(negedge clk_cfg);
          #0.05;
          id = cfg_issue(1'b0, REG_CTRL, 32'd0);
          @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
      join
      model_on     = 1'b1;
      exact_on     = 1'b1;
      certain_edge = 3;
      repeat (2) @(posedge clk_llc);
      #0.05;

      fork
        clearing_traffic(24, 219, pool, ended, single);
        clearing_reads(200, CLEARING_END_EDGE + 40);
      join
      cfg_wait(id);
      if (!cfg_done.exists(id) || cfg_lost[id] || !cfg_error[id]) begin
        fail("request during the clk_llc reset not answered with the error bit");
      end

      // STATUS is 1 up to the edge at which the last row is written and 0 after
      last_set    = -1;
      first_clear = -1;
      for (int read = 0; read < status_value.size(); read++) begin
        if (status_answered[read] <= CLEARING_END_EDGE && status_value[read] !== 1'b1) begin
          fail($sformatf("STATUS reads 0 in a read answered %0d cycles after the release", status_answered[read]));
        end
        if (status_issued[read] >= CLEARING_END_EDGE && status_value[read] !== 1'b0) begin
          fail($sformatf("STATUS reads 1 in a read issued %0d cycles after the release", status_issued[read]));
        end
        if (status_value[read] === 1'b1) begin
          last_set = status_answered[read];
        end
        if (status_value[read] === 1'b0 && first_clear < 0) begin
          first_clear = status_issued[read];
        end
      end
      if (last_set < 0 || first_clear < 0) begin
        fail("STATUS reads did not show the clearing and its end");
      end
      note($sformatf("STATUS read 1 up to cycle %0d and 0 from a read issued at cycle %0d after the release, %0d reads",
                     last_set, first_clear, status_value.size()));
      foreach (lookups_value[read]) begin
        if (lookups_value[read] != 0) begin
          fail($sformatf("LOOKUPS reads %0d %0d cycles after the release, during the clearing",
                         lookups_value[read], lookups_answered[read]));
        end
      end

      // Counter read right after the clearing: openings, endings and drops
      read_counters(values);
      model_counts(expected);
      foreach (values[counter]) begin
        if (counter != C_LOOKUPS && counter != C_PREDICTIONS && counter != C_LINES && counter != C_TRAININGS &&
            values[counter] != expected[counter]) begin
          fail($sformatf("after the clearing: %s is %0d, the model expects %0d", counter_name[counter],
                         values[counter], expected[counter]));
        end
      end
      if (values[C_LOOKUPS] > LOOKUP_QUEUE_DEPTH || values[C_TRAININGS] > TRAIN_QUEUE_DEPTH) begin
        fail($sformatf("after the clearing: %0d lookups and %0d trainings, more than the queues held",
                       values[C_LOOKUPS], values[C_TRAININGS]));
      end
      print_counters(values);
      if (expected[C_LOOKUP_DROPS] == 0 || expected[C_TRAIN_DROPS] == 0) begin
        fail("the clearing traffic filled neither queue");
      end

      // Queued lookups and trainings complete, checked exactly
      sync_point("clearing: queued lookups and trainings");
      foreach (single[region]) begin
        stage_evict(line_of(single[region], 0));
        next_cycle();
      end
      sync_point("clearing: single-line regions ended");

      // Probes under the tags of the queued trainings and of dropped ones
      foreach (ended[position]) begin
        if (position < 12 || position % 40 == 0) begin
          probes.push_back(ended[position]);
        end
      end
      probes.push_back(make_tag(region_with_hash(6'h3f), 16'hffff, 63));
      run_probes(probes);
      sync_point("clearing: probes of queued and dropped trainings");

      // Four full sets, then the registers at their reset values
      fill_four_sets("after power-up", filled);
      expect_register(REG_CTRL, 32'd1, "after power-up");
      expect_register(REG_THRESHOLD, 32'd2, "after power-up");
      expect_register(REG_BURST_CAP, 32'd0, "after power-up");
    endtask

    // --------------------------------------------------------------------------
    // Dispatch
    // --------------------------------------------------------------------------

    task run_test(string name);
      case (name)
        "workload":       test_workload();
        "idle":           test_idle();
        "latency":        test_latency();
        "drain":          test_drain();
        "config":         test_config();
        "meetings":       test_meetings();
        "pattern":        test_pattern();
        "allocation":     test_allocation();
        "reset_llc":      test_reset_llc();
        "reset_cfg":      test_reset_cfg();
        "reset_crossing": test_reset_crossing();
        "power_up":       test_power_up();
        "threshold_zero": test_threshold_zero();
        "region_burst":   test_region_burst();
        "replaced":       test_replaced();
        "sustain":        test_sustain();
        "full_table":     test_full_table();
        default:          fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  pfe_tests tests;

  initial begin : main
    string name;
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    void'($value$plusargs("period_ns=%f", llc_period));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int index = 0; index < test_name.len(); index++) begin
        seed = seed * 31 + test_name[index];
      end
      // A draw on which release 2.0's RTL drops hit updates at 64 and 96 entries
      if (test_name == "sustain") begin
        seed = 7;
      end
    end
    rng_state = rng_state ^ {32'(seed), 32'(seed * 7919 + 1)};
    repeat (4) void'(random32());
    cfg_start = random_below(2500) / 1000.0;
    model     = new();
    watchdog_ns = test_watchdog_ns(test_name);

    fork
      forever #(llc_period / 2.0) clk_llc = ~clk_llc;
      begin
        #(cfg_start);
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns (pf_valid %b, %0d requests waiting, %0d answers waiting)",
                       watchdog_ns, pf_valid, cfg_pending.size(), cfg_outstanding.size()));
        finish_run();
      end
    join_none

    note($sformatf("seed %0d, clk_llc %0.4f ns, clk_cfg %0.4f ns from %0.3f ns",
                   seed, llc_period, cfg_period, cfg_start));
    tests = new();
    tests.run_test(test_name);
    finish_run();
  end

endmodule
