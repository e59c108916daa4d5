module tic_tb;

  import tic_ref_pkg::*;

  // taken from the define and not from the design's package, which a netlist does not carry
`ifdef TIC_POLY_ORDER
  localparam int ORDER = `TIC_POLY_ORDER;
`else
  localparam int ORDER = 3;
`endif
  localparam int NCOEF = ORDER + 2;
  localparam int LATENCY = 11 + 2 * ORDER;
  localparam int RING = 256;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h008;
  localparam logic [11:0] A_STEP = 12'h00C;
  localparam logic [11:0] A_COMMAND = 12'h010;
  localparam logic [11:0] A_STATUS = 12'h014;
  localparam logic [11:0] A_REGION = 12'h018;
  localparam logic [11:0] A_SNAP = 12'h01C;
  localparam logic [11:0] A_COEF = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0401;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0002;
  localparam logic [31:0] STEP_RESET = 32'h1710_0D04;

  localparam int FREEZE = 0;
  localparam int CAL_ON = 1;
  localparam int CAL_READY = 0;
  localparam int CAL_OFF = 1;
  localparam int PGOOD = 2;
  localparam int REFRESH_BUSY = 3;
  localparam int LIMIT = 4;

  // ports

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_resetn = 1'b0;
  logic [319:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [383:0] jtx_data;
  logic         jtx_valid;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         cal_pgood = 1'b1;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  tic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .jtx_data      (jtx_data),
    .jtx_valid     (jtx_valid),
    .s_axi_aclk    (axi_clk),
    .s_axi_aresetn (axi_resetn),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .cal_pgood     (cal_pgood),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit monitor_on = 1'b0;

  tic_axi_monitor u_axi_monitor (
    .rst_n         (rst_n),
    .s_axi_aclk    (axi_clk),
    .s_axi_aresetn (axi_resetn),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .enable        (monitor_on)
  );

  // clocks

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // errors and end of run

  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 60000;

  function automatic void error(string message);
    errors++;
    if (errors <= 25 || $test$plusargs("debug")) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish();
    int total;
    total = errors + u_axi_monitor.errors;
    $display("test %s: %0d cycles, %0d words checked, %0d coefficient switches, %0d captures, %0d skips",
             test_name, cycle, words_checked, switch_count, snap_captures, snap_skips);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running", test_name));
      finish();
    end
  end

  // cycle count and reset tracking

  longint cycle = 0;
  bit     rst_last = 1'b1;
  bit     checking = 1'b0;
  longint reset_start = -1000;
  bit     in_rst [RING];
  bit     in_first [RING];

  always @(posedge clk) begin
    cycle++;
    in_rst[int'(cycle % RING)] = rst_n;
    in_first[int'(cycle % RING)] = rst_n && !rst_last;
    if (!rst_n && rst_last) on_reset_start();
    if (rst_n && !rst_last) on_reset_end();
    rst_last = rst_n;
  end

  function automatic void on_reset_start();
    if ($test$plusargs("debug")) $display("rst_n low at %0d", cycle);
    reset_start = cycle;
    checking = 1'b1;
    master = identity_set(ORDER);
    vers.delete();
    vers.push_back(master);
    vers_base = vers_next;
    vers_next++;
    ver_eligible = vers_base;
    snap_armed = 1'b0;
    region_on = 1'b0;
    region_tentative = 1'b0;
    decision_pending = 1'b0;
    pend_before.delete();
    pend_after.delete();
    pend_version.delete();
    pend_written.delete();
    limit_model = 1'b0;
  endfunction

  function automatic void on_reset_end();
    snap_lfsr = 16'hACE1;
    snap_start = cycle;
    snap_last = cycle;
    snap_used = '0;
    cand_q.delete();
    opens_q.delete();
    extend_candidates();
    snap_armed = 1'b1;
    snap_captures = 0;
    snap_skips = 0;
  endfunction

  // AXI side registers that only s_axi_aresetn clears

  logic [31:0] ctrl_model = CTRL_RESET;
  logic [31:0] step_model = '0;
  logic [31:0] step_reset = '0;

  always @(posedge axi_clk) begin
    if (!axi_resetn) begin
      ctrl_model = CTRL_RESET;
      step_model = step_reset;
    end
  end

  function automatic bit freeze_model();
    return ctrl_model[FREEZE];
  endfunction

  function automatic int step_of(int index);
    return int'(step_model[8 * index +: 6]);
  endfunction

  // stimulus

  typedef enum int {STIM_RANDOM, STIM_NOISE, STIM_CONST, STIM_TONE} stim_t;

  stim_t  stim_mode = STIM_RANDOM;
  int     stim_level = 0;
  int     stim_amp = 0;
  int     stim_bias [16];
  bit     stim_valid = 1'b1;
  int     invalid_period = 0;
  int     invalid_phase = 0;
  longint gap_from [$];
  longint gap_to [$];
  int     tone_table [128];

  // a stimulus change that takes effect from a given output cycle
  bit     next_armed = 1'b0;
  longint next_from = 0;
  stim_t  next_mode = STIM_RANDOM;
  int     next_level = 0;
  int     next_amp = 0;
  int     next_bias [16];

  // a single valid word between invalid ones, for the latency probe
  bit     probe_armed = 1'b0;
  longint probe_at = 0;
  longint probe_edge = -1;

  // words played from the model's vector file, with the outputs the model gives for them
  logic [319:0] play_codes [$];
  logic [383:0] play_outputs [$];
  logic [383:0] play_expect [longint];
  int           play_checked = 0;

  int     in_x [RING][32];
  bit     in_valid [RING];

  function automatic bit stim_is_valid(longint at_output);
    if (probe_armed) return at_output == probe_at;
    if (!stim_valid) return 1'b0;
    if (invalid_period != 0 && int'(at_output % invalid_period) == invalid_phase) return 1'b0;
    foreach (gap_from[i]) begin
      if (at_output >= gap_from[i] && at_output <= gap_to[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int stim_code(longint at_output, int p);
    int x;
    case (stim_mode)
      STIM_RANDOM: x = int'($urandom_range(1023)) - 512;
      STIM_NOISE: x = stim_level + stim_bias[p % 16] + int'($urandom_range(2 * stim_amp)) - stim_amp;
      STIM_CONST: x = stim_level + stim_bias[p % 16];
      default: x = tone_table[int'((32 * at_output + p) % 128)] + stim_bias[p % 16];
    endcase
    if (x < -512) x = -512;
    if (x > 511) x = 511;
    return x;
  endfunction

  function automatic void drive_input();
    longint edge_in;
    longint at_output;
    int slot;
    bit valid;
    int x;

    edge_in = cycle + 1;
    at_output = edge_in + LATENCY - 1;
    slot = int'(edge_in % RING);

    if (next_armed && at_output >= next_from) begin
      next_armed = 1'b0;
      stim_mode = next_mode;
      stim_level = next_level;
      stim_amp = next_amp;
      stim_bias = next_bias;
    end
    while (gap_to.size() > 0 && gap_to[0] < at_output - 2000) begin
      void'(gap_from.pop_front());
      void'(gap_to.pop_front());
    end

    if (play_codes.size() > 0) begin
      adc_valid = 1'b1;
      adc_data = play_codes.pop_front();
      play_expect[at_output] = play_outputs.pop_front();
      in_valid[slot] = 1'b1;
      for (int p = 0; p < 32; p++) in_x[slot][p] = int'(adc_data[10 * p +: 10]) - 512;
      return;
    end

    valid = stim_is_valid(at_output);
    if (probe_armed && valid) probe_edge = edge_in;
    adc_valid = valid;
    in_valid[slot] = valid;
    for (int p = 0; p < 32; p++) begin
      x = stim_code(at_output, p);
      adc_data[10 * p +: 10] = 10'(x + 512);
      in_x[slot][p] = valid ? x : 0;
    end
  endfunction

  function automatic void schedule_stimulus(longint from_output, stim_t mode, int level, int amp);
    next_armed = 1'b1;
    next_from = from_output;
    next_mode = mode;
    next_level = level;
    next_amp = amp;
  endfunction

  function automatic void set_stimulus(stim_t mode, int level, int amp);
    next_armed = 1'b0;
    stim_mode = mode;
    stim_level = level;
    stim_amp = amp;
  endfunction

  function automatic void clear_bias();
    for (int s = 0; s < 16; s++) begin
      stim_bias[s] = 0;
      next_bias[s] = 0;
    end
  endfunction

  // output check against the reference and the coefficient sets the tiles may hold

  coef_set_t master;
  coef_set_t vers [$];
  longint    vers_base = 0;
  longint    vers_next = 0;
  longint    ver_eligible = 0;
  longint    words_checked = 0;
  int        switch_count = 0;
  bit        cut_window = 1'b0;
  bit        cut_reported = 1'b0;
  longint    last_switch = -1;
  bit        out_valid [RING];
  int        out_x [RING][32];

  function automatic int x_of(longint word, int p);
    int slot;
    slot = int'(word % RING);
    return (in_valid[slot] && in_rst[slot]) ? in_x[slot][p] : 0;
  endfunction

  // A word sampled in reset with adc_valid high may enter as its codes or as zeros. The word
  // sampled on the edge that first sees rst_n high may be dropped, because the interface promises
  // only the word of the cycle after that edge.
  function automatic bit known_of(longint word);
    int slot;
    slot = int'(word % RING);
    return (in_rst[slot] && !in_first[slot]) || !in_valid[slot];
  endfunction

  function automatic void expected_word(longint word, coef_set_t set, output int result [32],
                                        output bit known [32]);
    int lane [36];
    bit lane_known [36];
    int taps [5];
    longint source;
    int q;

    for (int i = 0; i < 36; i++) begin
      q = i - 2;
      source = q < 0 ? word - 1 : (q >= 32 ? word + 1 : word);
      lane[i] = x_of(source, (q + 32) % 32);
      lane_known[i] = known_of(source);
    end
    for (int p = 0; p < 32; p++) begin
      known[p] = 1'b1;
      for (int t = 0; t < 5; t++) begin
        taps[t] = lane[p + t];
        known[p] &= lane_known[p + t];
      end
      result[p] = correct(taps, set, p % 16, ORDER);
    end
  endfunction

  function automatic void match_word(longint word, int observed [32]);
    int expected [32];
    int first [32];
    bit known [32];
    int hit;
    int last;
    string detail;
    int shown;

    hit = -1;
    last = int'(ver_eligible - vers_base);
    if (last > vers.size() - 1) last = vers.size() - 1;
    for (int v = 0; v <= last; v++) begin
      expected_word(word, vers[v], expected, known);
      if (v == 0) first = expected;
      if (word_matches(observed, expected, known)) begin
        hit = v;
        break;
      end
    end

    if (hit < 0 && cut_window) begin
      if (!cut_reported) error("tiles took a set that no whole update produced: a refresh followed the update that FREEZE cut");
      cut_reported = 1'b1;
      errors++;
      return;
    end
    if (hit < 0) begin
      detail = "";
      shown = 0;
      for (int p = 0; p < 32 && shown < 4; p++) begin
        if (known[p] && observed[p] != first[p]) begin
          detail = {detail, $sformatf(" p%0d got %0d want %0d", p, observed[p], first[p])};
          shown++;
        end
      end
      if (last > 0) begin
        for (int p = 0; p < 32; p++) begin
          if (observed[p] != first[p] && observed[p] != expected[p]) begin
            detail = {detail, $sformatf(" (p%0d matches no set)", p)};
            break;
          end
        end
        detail = {detail, $sformatf(" [%0d sets eligible; a word of mixed sets fails here]", last + 1)};
      end
      error($sformatf("output word of input edge %0d:%s", word, detail));
    end else if (hit > 0) begin
      if ($test$plusargs("debug")) $display("tiles switch to set %0d at %0d", vers_base + hit, cycle);
      repeat (hit) void'(vers.pop_front());
      vers_base += hit;
      switch_count++;
      last_switch = cycle;
    end
  endfunction

  function automatic void check_output();
    longint word;
    int slot;
    int observed [32];
    bit expect_valid;

    slot = int'(cycle % RING);
    if (play_expect.exists(cycle)) begin
      if (!jtx_valid || jtx_data != play_expect[cycle]) error($sformatf("output of a model vector word differs at cycle %0d", cycle));
      play_expect.delete(cycle);
      play_checked++;
    end
    out_valid[slot] = jtx_valid;
    for (int p = 0; p < 32; p++) begin
      observed[p] = int'($signed(jtx_data[12 * p +: 12]));
      out_x[slot][p] = observed[p];
    end

    word = cycle - LATENCY + 1;
    if (!checking || word < 2) return;
    if (cycle >= reset_start && cycle <= reset_start + LATENCY - 2) return;

    expect_valid = in_valid[int'(word % RING)] && in_rst[int'(word % RING)];
    if (in_first[int'(word % RING)] && !jtx_valid) return;
    if (jtx_valid != expect_valid) begin
      error($sformatf("jtx_valid %0b, expected %0b for input edge %0d", jtx_valid, expect_valid, word));
    end else if (jtx_valid) begin
      match_word(word, observed);
      words_checked++;
    end
  endfunction

  // after rst_n falls, jtx_data need be zero only once the pipeline depth has passed
  property invalid_word_is_zero;
    @(posedge clk) disable iff (!checking || cycle - reset_start <= LATENCY)
      !jtx_valid |-> jtx_data == '0;
  endproperty
  assert property (invalid_word_is_zero) else error("jtx_data not zero while jtx_valid is low");

  // Host writes that no commit has covered yet collapse into one set, so that a refresh that
  // carries only some of them shows as a set that matches nothing.
  function automatic void push_version(coef_set_t set, bit eligible);
    if (vers.size() > 1 && latest_version() > ver_eligible) vers[vers.size() - 1] = set;
    else vers.push_back(set);
    vers_next = vers_base + vers.size();
    if (eligible) ver_eligible = vers_next - 1;
  endfunction

  // a commit request covers every set the master copy has held so far
  function automatic void commit_requested();
    ver_eligible = vers_base + vers.size() - 1;
  endfunction

  function automatic longint latest_version();
    return vers_base + vers.size() - 1;
  endfunction

  // snapshot schedule

  logic [15:0] snap_lfsr;
  logic [15:0] snap_used;
  longint      snap_start;
  longint      snap_last;
  longint      cand_q [$];
  bit          opens_q [$];
  bit          snap_armed = 1'b0;
  int          snap_captures = 0;
  int          snap_skips = 0;
  longint      last_candidate = -1;
  event        candidate_done;

  // candidates come in blocks of 16 whose words differ modulo 16
  function automatic void extend_candidates();
    int residue;

    while (cand_q.size() < 16) begin
      snap_lfsr = lfsr_next(snap_lfsr);
      if (snap_used == 16'hFFFF) snap_used = '0;
      opens_q.push_back(snap_used == '0);

      residue = int'(snap_lfsr[12:9]);
      while (snap_used[residue]) residue = (residue + 1) % 16;
      snap_used[residue] = 1'b1;

      snap_last += 448 + int'((residue - (snap_last - snap_start)) & 15) + 16 * int'(snap_lfsr[8:4]);
      cand_q.push_back(snap_last);
    end
  endfunction

  function automatic void snapshot_step();
    longint c;
    bit opens;
    int samples [33];
    bit taken;

    if (!snap_armed || cand_q.size() == 0 || cycle != cand_q[0] + 1) return;
    c = cand_q.pop_front();
    opens = opens_q.pop_front();
    extend_candidates();
    taken = out_valid[int'((c - 1) % RING)] && out_valid[int'(c % RING)] && out_valid[int'((c + 1) % RING)];
    last_candidate = c;
    if (taken) begin
      snap_captures++;
      for (int p = 0; p < 32; p++) samples[p] = out_x[int'(c % RING)][p];
      samples[32] = out_x[int'((c + 1) % RING)][0];
      region_snapshot(samples, c, opens);
    end else begin
      snap_skips++;
    end
    ->candidate_done;
  endfunction

  always @(negedge clk) begin
    check_output();
    snapshot_step();
    if (decision_pending && cycle >= decision_due) lms_decide();
    drive_input();
  end

  // calibration region: estimator and LMS engine

  bit              region_on = 1'b0;
  bit              region_tentative = 1'b0;
  int              epoch_snaps = 0;
  int              epoch_log2 = 0;
  stats_t          acc;
  int              rotation = 0;
  int              epoch_count_model = 0;
  int              update_count_model = 0;
  int              lms_count = 0;
  bit              limit_model = 1'b0;
  lms_result_t     last_lms;
  longint          last_epoch_end = -1;
  event            epoch_done;
  bit              decision_pending = 1'b0;
  longint          decision_due = 0;
  stats_t          decision_stats;
  int              decision_log2 = 0;

  // updates that the design may not have applied yet
  coef_set_t       pend_before [$];
  coef_set_t       pend_after [$];
  longint          pend_version [$];
  bit              pend_written [$];
  longint          pend_base_version = 0;

  typedef struct {
    coef_set_t master;
    stats_t    acc;
    int        epoch_snaps;
    int        epoch_log2;
    int        rotation;
    int        epoch_count;
    int        update_count;
    int        lms_count;
    bit        limit;
    int        pending;
    longint    latest;
    longint    eligible;
    longint    pend_base;
  } region_state_t;

  region_state_t saved_state;
  bit            tentative_taken = 1'b0;

  function automatic region_state_t save_region();
    region_state_t state;
    state.master = master;
    state.acc = acc;
    state.epoch_snaps = epoch_snaps;
    state.epoch_log2 = epoch_log2;
    state.rotation = rotation;
    state.epoch_count = epoch_count_model;
    state.update_count = update_count_model;
    state.lms_count = lms_count;
    state.limit = limit_model;
    state.pending = pend_after.size();
    state.latest = latest_version();
    state.eligible = ver_eligible;
    state.pend_base = pend_base_version;
    return state;
  endfunction

  function automatic void drop_versions_after(longint keep);
    if (vers_base > keep) begin
      error($sformatf("outputs use coefficient set %0d, which the master copy never completed", vers_base));
      return;
    end
    while (latest_version() > keep) void'(vers.pop_back());
    vers_next = latest_version() + 1;
    if (ver_eligible > keep) ver_eligible = keep;
  endfunction

  function automatic void restore_region(region_state_t state);
    master = state.master;
    acc = state.acc;
    epoch_snaps = state.epoch_snaps;
    epoch_log2 = state.epoch_log2;
    rotation = state.rotation;
    epoch_count_model = state.epoch_count;
    update_count_model = state.update_count;
    lms_count = state.lms_count;
    limit_model = state.limit;
    while (pend_after.size() > state.pending) begin
      void'(pend_before.pop_back());
      void'(pend_after.pop_back());
      void'(pend_version.pop_back());
      void'(pend_written.pop_back());
    end
    pend_base_version = state.pend_base;
    drop_versions_after(state.latest);
    ver_eligible = state.eligible;
  endfunction

  // isolation is up, so an epoch that has not been decided on is discarded
  function automatic void region_off();
    region_on = 1'b0;
    decision_pending = 1'b0;
  endfunction

  function automatic void region_reset_model();
    epoch_snaps = 0;
    rotation = 0;
    epoch_count_model = 0;
    update_count_model = 0;
  endfunction

  function automatic void region_snapshot(int samples [33], longint c, bit opens);

    if ($test$plusargs("debug")) begin
      $display("snapshot %0d region %0b: %0d %0d %0d %0d %0d %0d %0d %0d", c, region_on, samples[0], samples[1], samples[12], samples[13], samples[14], samples[15], samples[31], samples[32]);
    end
    if (!region_on) return;
    if (region_tentative) begin
      saved_state = save_region();
      region_tentative = 1'b0;
      tentative_taken = 1'b1;
    end

    // from E = 4 an epoch holds whole blocks, so it starts only with a snapshot that opens one
    if (epoch_snaps == 0 && ctrl_model[11:8] >= 4'd4 && !opens) return;

    if (epoch_snaps == 0) begin
      epoch_log2 = int'(ctrl_model[11:8]);
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < 32; p++) acc[j][p] = 0;
      end
    end
    for (int p = 0; p < 32; p++) begin
      acc[0][p] += samples[p];
      acc[1][p] += longint'(samples[p]) * samples[p];
      acc[2][p] += longint'(samples[p]) * samples[p] * samples[p];
      acc[3][p] += longint'(samples[p]) * samples[p + 1];
    end
    epoch_snaps++;
    if (epoch_snaps < (1 << epoch_log2)) return;

    epoch_snaps = 0;
    epoch_count_model++;
    last_epoch_end = c;
    decision_stats = acc;
    decision_log2 = epoch_log2;
    decision_due = c + 150;
    decision_pending = 1'b1;
  endfunction

  // FREEZE and STEP as the LMS engine sees them, well after the drain and before its own reads
  function automatic void lms_decide();
    int steps [4];
    lms_result_t result;
    bit any;

    decision_pending = 1'b0;
    if (freeze_model()) begin
      ->epoch_done;
      return;
    end
    for (int i = 0; i < 4; i++) steps[i] = step_of(i);
    result = lms_update(decision_stats, master, decision_log2, steps, rotation);
    if ($test$plusargs("debug")) begin
      $display("LMS at %0d: rotation %0d, written %0b%0b%0b%0b, limit %0b", cycle, rotation,
               result.written[0], result.written[1], result.written[2], result.written[3], result.limit);
    end
    rotation = (rotation + 1) % 16;
    lms_count++;
    last_lms = result;
    any = 1'b0;
    for (int i = 0; i < 4; i++) begin
      any |= result.written[i];
      if (coef_sum(result.coef, i) != coef_sum(master, i)) begin
        error($sformatf("reference update changed the sum of coefficient %0d", i));
      end
    end
    if (result.limit) limit_model = 1'b1;
    if (pend_after.size() == 0) pend_base_version = latest_version();
    pend_before.push_back(master);
    pend_after.push_back(result.coef);
    pend_written.push_back(any);
    if (any) begin
      update_count_model++;
      push_version(result.coef, 1'b1);
      pend_version.push_back(latest_version());
    end else begin
      pend_version.push_back(-1);
    end
    master = result.coef;
    if (pend_after.size() > 6) begin
      void'(pend_before.pop_front());
      void'(pend_after.pop_front());
      void'(pend_written.pop_front());
      pend_base_version = pend_version.pop_front();
      if (pend_base_version < 0) pend_base_version = vers_base;
    end
    ->epoch_done;
  endfunction

  // AXI master

  bit axi_slow_ready = 1'b0;
  longint axi_accept_cycle = 0;

  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_ready_delay();
    if (axi_slow_ready) repeat ($urandom_range(3)) axi_drive_point();
  endtask

  // One process carries every ordinary transfer, so the handshake code exists once in the build
  // and not at every call site.
  bit          axi_request = 1'b0;
  bit          axi_request_write;
  logic [11:0] axi_request_addr;
  logic [31:0] axi_request_data;
  logic [3:0]  axi_request_strb;
  logic [31:0] axi_reply_data;
  logic [1:0]  axi_reply_resp;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    axi_request_write = 1'b1;
    axi_request_addr = addr;
    axi_request_data = data;
    axi_request_strb = strb;
    axi_request = 1'b1;
    wait (!axi_request);
    resp = axi_reply_resp;
    if (addr == A_CTRL && resp == OKAY) ctrl_model = merge(ctrl_model, data, strb);
    if (addr == A_STEP && resp == OKAY) step_model = merge(step_model, data, strb);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_request_write = 1'b0;
    axi_request_addr = addr;
    axi_request = 1'b1;
    wait (!axi_request);
    data = axi_reply_data;
    resp = axi_reply_resp;
  endtask

  initial begin
    int waited;
    forever begin
      wait (axi_request);
      axi_drive_point();
      if (axi_request_write) begin
        awaddr = axi_request_addr;
        awvalid = 1'b1;
        wdata = axi_request_data;
        wstrb = axi_request_strb;
        wvalid = 1'b1;
      end else begin
        araddr = axi_request_addr;
        arvalid = 1'b1;
      end

      waited = 0;
      do begin
        axi_sample_point();
        waited++;
      end while (!(axi_request_write ? awready && wready : arready) && waited < 1000);

      if (waited >= 1000) begin
        error($sformatf("%s of 0x%03h never accepted", axi_request_write ? "write" : "read", axi_request_addr));
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        axi_reply_data = '0;
        axi_reply_resp = NO_RESPONSE;
      end else begin
        axi_accept_cycle = cycle + 1;
        axi_drive_point();
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        if (axi_request_write) begin
          wait_write_response(axi_reply_resp);
          axi_reply_data = '0;
        end else begin
          wait_read_response(axi_reply_data, axi_reply_resp);
        end
      end
      axi_request = 1'b0;
    end
  end

  task automatic wait_write_response(output logic [1:0] resp);
    int waited;
    axi_ready_delay();
    bready = 1'b1;
    waited = 0;
    while (!bvalid && waited < 2000) begin
      axi_sample_point();
      waited++;
    end
    if (!bvalid) begin
      error("write response never came");
      resp = NO_RESPONSE;
    end else begin
      resp = bresp;
    end
    axi_drive_point();
    bready = 1'b0;
  endtask

  task automatic wait_read_response(output logic [31:0] data, output logic [1:0] resp);
    int waited;
    axi_ready_delay();
    rready = 1'b1;
    waited = 0;
    while (!rvalid && waited < 2000) begin
      axi_sample_point();
      waited++;
    end
    if (!rvalid) begin
      error("read response never came");
      data = '0;
      resp = NO_RESPONSE;
    end else begin
      data = rdata;
      resp = rresp;
    end
    axi_drive_point();
    rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] want = OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != want) begin
      error($sformatf("write 0x%08h to 0x%03h responded %0d, expected %0d", data, addr, resp, want));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] want = OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != want) error($sformatf("read of 0x%03h responded %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    read_reg(addr, data, want_resp);
    if ((data & mask) != (want & mask)) begin
      error($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, want, mask));
    end
  endtask

  function automatic logic [11:0] coef_addr(int s, int i);
    return 12'(A_COEF + 32 * s + 4 * i);
  endfunction

  // host writes of the master copy, FREEZE set
  task automatic write_coef(int s, int i, int value);
    write_reg(coef_addr(s, i), 32'(value));
    master = coef_put(master, s, i, value);
    push_version(master, 1'b0);
  endtask

  task automatic commit();
    commit_requested();
    write_reg(A_COMMAND, 32'h1);
  endtask

  function automatic logic [31:0] ctrl_value(bit freeze, bit cal_on, int epoch);
    return {20'h0, 4'(epoch), 6'h0, cal_on, freeze};
  endfunction

  function automatic logic [31:0] step_value(int offset, int gain, int skew, int c2);
    return {2'b0, 6'(c2), 2'b0, 6'(skew), 2'b0, 6'(gain), 2'b0, 6'(offset)};
  endfunction

  // waiting

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic longint next_candidate();
    return cand_q.size() > 0 ? cand_q[0] : cycle + 1000;
  endfunction

  // keep AXI work and region releases away from a drain
  task automatic wait_clear_of_candidates(int margin);
    if (next_candidate() - cycle < margin) wait_until(next_candidate() + 20);
  endtask

  task automatic poll_status(int bit_index, bit value, int limit, output longint seen);
    logic [31:0] data;
    longint start;
    start = cycle;
    seen = -1;
    while (cycle - start < limit) begin
      read_reg(A_STATUS, data);
      if (data[bit_index] == value) begin
        seen = cycle;
        return;
      end
    end
    error($sformatf("STATUS bit %0d did not reach %0b within %0d cycles", bit_index, value, limit));
  endtask

  // region power sequences

  task automatic power_up(int epoch, bit freeze);
    longint seen;
    wait_clear_of_candidates(300);
    write_reg(A_CTRL, ctrl_value(freeze, 1'b1, epoch));
    poll_status(CAL_READY, 1'b1, 400, seen);
    if (seen >= next_candidate()) error("region came up later than the next snapshot");
    region_reset_model();
    region_on = 1'b1;
  endtask

  // the bound applies from the cycle in which the CTRL write is accepted
  task automatic power_down(bit freeze);
    logic [31:0] data;
    longint accepted;
    write_reg(A_CTRL, ctrl_value(freeze, 1'b0, int'(ctrl_model[11:8])));
    accepted = axi_accept_cycle;
    wait_until(accepted + 201);
    read_reg(A_STATUS, data);
    if (!data[CAL_OFF] || data[CAL_READY]) begin
      error($sformatf("STATUS 0x%08h: CAL_OFF not set 200 cycles after the CAL_ON write", data));
    end
    region_off();
    expect_reg(A_REGION, 32'h0, 32'hFFFF_FFFF, SLVERR);
  endtask

  int reconcile_applied = 0;
  bit reconcile_partial = 1'b0;

  // read back adapted coefficients and settle which pending updates the design applied
  task automatic reconcile(bit [3:0] indices, bit require_all);
    coef_set_t readback;
    coef_set_t chain [$];
    logic [31:0] data;
    int applied;
    bit partial;
    bit exact;
    int count;
    longint keep;

    readback = master;
    chain.push_back(pend_before.size() > 0 ? pend_before[0] : master);
    foreach (pend_after[k]) chain.push_back(pend_after[k]);
    count = pend_after.size();

    for (int i = 0; i < 4; i++) begin
      if (!indices[i]) continue;
      for (int s = 0; s < 16; s++) begin
        read_reg(coef_addr(s, i), data);
        if (data[31:16] != {16{data[15]}}) error($sformatf("COEF[%0d][%0d] not sign-extended: 0x%08h", s, i, data));
        readback = coef_put(readback, s, i, int'($signed(data[15:0])));
      end
    end

    applied = -1;
    partial = 1'b0;
    for (int m = count; m >= 0 && applied < 0; m--) begin
      exact = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (indices[i] && !same_column(readback, chain[m], i)) exact = 1'b0;
      end
      if (exact) applied = m;
    end
    for (int m = count - 1; m >= 0 && applied < 0; m--) begin
      exact = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (indices[i] && !same_column(readback, chain[m], i) && !same_column(readback, chain[m + 1], i)) begin
          exact = 1'b0;
        end
      end
      if (exact) begin
        applied = m;
        partial = 1'b1;
      end
    end

    if (applied < 0) begin
      for (int i = 0; i < 4; i++) begin
        for (int s = 0; s < 16 && indices[i]; s++) begin
          if (coef_get(readback, s, i) != coef_get(master, s, i)) begin
            error($sformatf("COEF[%0d][%0d] reads %0d, reference %0d (%0d updates pending)",
                            s, i, coef_get(readback, s, i), coef_get(master, s, i), count));
            break;
          end
        end
      end
      applied = count;
    end else if (require_all && (applied != count || partial)) begin
      error($sformatf("master copy holds %0d of %0d updates%s", applied, count, partial ? " and part of one" : ""));
    end

    if ($test$plusargs("debug")) begin
      $display("reconcile: %0d pending, %0d applied%s, base %0d, first version %0d, tiles at %0d",
               count, applied, partial ? " and part" : "", pend_base_version,
               count > 0 ? pend_version[0] : -2, vers_base);
    end

    reconcile_applied = applied;
    reconcile_partial = partial;

    // updates that never reached the master copy did not happen
    if (applied != count || partial) begin
      if (pend_after.size() > count) error("an LMS update was decided while the master copy was read back");
      for (int k = applied + (partial ? 1 : 0); k < count; k++) begin
        rotation = (rotation + 15) % 16;
        lms_count--;
        if (pend_written[k]) update_count_model--;
      end
      keep = pend_base_version;
      for (int k = 0; k < applied; k++) begin
        if (pend_version[k] >= 0) keep = pend_version[k];
      end
      drop_versions_after(keep);
    end

    // updates decided while the reads ran stay pending on top of what was read
    if (pend_after.size() == count) begin
      master = readback;
      if (master != vers[vers.size() - 1]) push_version(master, 1'b0);
    end
    repeat (count) begin
      void'(pend_before.pop_front());
      void'(pend_after.pop_front());
      void'(pend_written.pop_front());
      keep = pend_version.pop_front();
      if (keep >= 0) pend_base_version = keep;
    end
  endtask

  task automatic wait_update(int target, int limit = 6000);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_reg(A_REGION, data);
      if (int'(data[31:16]) >= target) break;
      if (cycle - start > limit) begin
        error($sformatf("UPDATE_COUNT stayed at %0d, waiting for %0d", data[31:16], target));
        return;
      end
      wait_cycles(40);
    end
    if (int'(data[31:16]) != target) error($sformatf("UPDATE_COUNT %0d, expected %0d", data[31:16], target));
  endtask

  // REGION_STATUS away from a drain; the update of an epoch that ended recently may still be running
  task automatic check_region_counts();
    logic [31:0] data;
    int updates;
    bit recent;
    wait_clear_of_candidates(80);
    if (cycle - last_candidate < 420) wait_until(last_candidate + 420);
    wait_clear_of_candidates(40);
    updates = update_count_model;
    recent = last_epoch_end >= 0 && cycle - last_epoch_end < 800 && lms_count > 0;
    read_reg(A_REGION, data);
    if (int'(data[15:0]) != epoch_count_model) begin
      error($sformatf("EPOCH_COUNT %0d, expected %0d", data[15:0], epoch_count_model));
    end
    if (!(int'(data[31:16]) == updates || (recent && int'(data[31:16]) == updates - 1))) begin
      error($sformatf("UPDATE_COUNT %0d, expected %0d", data[31:16], updates));
    end
    read_reg(A_STATUS, data);
    if (!recent && data[LIMIT] != limit_model) error($sformatf("STATUS.LIMIT %0b, expected %0b", data[LIMIT], limit_model));
  endtask

  task automatic check_snap_count();
    if (cycle - last_candidate < 30) wait_until(last_candidate + 30);
    wait_clear_of_candidates(60);
    expect_reg(A_SNAP, {16'(snap_skips), 16'(snap_captures)});
  endtask

  // FREEZE and STEP change just after a candidate, long before the LMS engine decides on it
  task automatic write_at_candidate(logic [11:0] addr, logic [31:0] data);
    @(candidate_done);
    write_reg(addr, data);
  endtask

  // At E = 0 an update runs into the next epoch, so FREEZE is set just after the tiles take
  // an update, when the engine is idle until the next epoch ends.
  task automatic write_after_switch(logic [11:0] addr, logic [31:0] data);
    longint start;
    int switches;
    start = cycle;
    switches = switch_count;
    while (switch_count == switches && cycle - start < 3000) @(negedge clk);
    write_reg(addr, data);
  endtask

  task automatic start(bit pgood = 1'b1);
    logic [31:0] data;
    cal_pgood = pgood;
    clear_bias();
    rst_n = 1'b0;
    axi_resetn = 1'b0;
    wait_cycles(16);
    axi_drive_point();
    rst_n = 1'b1;
    axi_resetn = 1'b1;
    monitor_on = 1'b1;
    wait_cycles(4);
    read_reg(A_STEP, data);
    step_reset = data;
    step_model = data;
    expect_reg(A_CONFIG, {20'h0, 4'(NCOEF), 4'h0, 4'(ORDER)});
  endtask

  task automatic write_steps(int offset, int gain, int skew, int c2);
    write_reg(A_STEP, step_value(offset, gain, skew, c2));
  endtask

  // tests

  task automatic test_workload();
    longint first;
    longint words;
    real rate;

    watchdog_cycles = 40000;
    start();
    set_stimulus(STIM_RANDOM, 0, 0);
    write_steps(12, 22, 24, 33);
    power_up(0, 1'b0);

    first = cycle + LATENCY + 4;
    wait_until(first);
    words = words_checked;
    wait_cycles(20000);
    rate = real'(words_checked - words) / real'(cycle - first);
    $display("FIGURE words_per_cycle %0.4f", rate);
    if (words_checked - words != cycle - first) error("output did not carry a word every cycle");
    if (lms_count < 20) error($sformatf("only %0d LMS updates during the workload", lms_count));

    write_after_switch(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
    wait_cycles(1500);
    reconcile(4'b1111, 1'b0);
    check_region_counts();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_latency();
    longint seen;

    watchdog_cycles = 30000;
    start();

    // one word between invalid ones: every position leaves on the same cycle
    set_stimulus(STIM_RANDOM, 0, 0);
    probe_at = cycle + LATENCY + 40;
    probe_armed = 1'b1;
    wait_until(probe_at - 2);
    seen = -1;
    while (cycle <= probe_at + 4) begin
      @(negedge clk);
      if (jtx_valid) begin
        if (seen >= 0) error("latency probe produced two words");
        seen = cycle;
        for (int p = 0; p < 32; p++) begin
          if (jtx_data[12 * p +: 12] == '0 && in_x[int'(probe_edge % RING)][p] != 0) begin
            error($sformatf("position %0d of the probe word left on another cycle", p));
          end
        end
      end
    end
    probe_armed = 1'b0;
    $display("latency from adc_data to jtx_data: %0d cycles", seen - probe_edge + 1);
    if (seen - probe_edge + 1 != LATENCY || LATENCY > 19) begin
      error($sformatf("latency %0d, expected %0d and at most 19", seen - probe_edge + 1, LATENCY));
    end

    // distinct coefficients for every slice, committed under traffic
    for (int s = 0; s < 16; s++) begin
      write_coef(s, OFFSET, (s * 397) % 1601 - 800);
      write_coef(s, GAIN, 16384 + (s - 8) * 517);
      write_coef(s, SKEW, (s - 7) * 211);
      write_coef(s, C2, (s - 8) * 613 + 37);
      for (int i = 4; i < NCOEF; i++) write_coef(s, i, ((s * 5 + i * 3) % 11 - 5) * 271);
    end
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < NCOEF; i++) expect_reg(coef_addr(s, i), 32'(coef_get(master, s, i)));
    end
    commit_and_settle(1);

    // a second set, committed while the words have gaps
    invalid_period = 3;
    for (int s = 0; s < 16; s++) begin
      write_coef(s, OFFSET, -coef_get(master, 15 - s, OFFSET));
      write_coef(s, GAIN, 32768 - coef_get(master, 15 - s, GAIN));
      write_coef(s, SKEW, coef_get(master, (s + 5) % 16, SKEW));
      write_coef(s, C2, -coef_get(master, s, C2) / 2);
      for (int i = 4; i < NCOEF; i++) write_coef(s, i, coef_get(master, (s + 3) % 16, i));
    end
    commit_and_settle(2);
    invalid_period = 0;

    // any 16-bit values, so every multiplier sees every digit
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < NCOEF; i++) write_coef(s, i, int'($urandom_range(65535)) - 32768);
    end
    commit_and_settle(3);
    wait_cycles(1000);
  endtask

  // after a commit the tiles hold the latest set, from one word on
  task automatic commit_and_settle(int count);
    longint seen;
    int switches;
    switches = switch_count;
    commit();
    poll_status(REFRESH_BUSY, 1'b0, 2000, seen);
    wait_cycles(LATENCY + 8);
    if (vers_base != latest_version()) error("tiles do not hold the committed coefficients");
    if (switch_count != switches + 1) begin
      error($sformatf("%0d switches of coefficient set for one commit", switch_count - switches));
    end
    expect_reg(A_STATUS, {16'(count), 16'h0}, 32'hFFFF_0018);
  endtask

  task automatic test_gaps();
    longint c;
    longint end_at;
    int offsets [5];

    watchdog_cycles = 40000;
    start();
    for (int s = 0; s < 16; s++) stim_bias[s] = (s % 5) - 2;
    set_stimulus(STIM_NOISE, 0, 150);
    write_steps(5, 22, 24, 33);
    power_up(0, 1'b0);

    // 300-cycle gap across a candidate
    c = next_candidate();
    if (c - cycle < LATENCY + 200) c = cand_q[1];
    add_gap(c - 150, c + 149);
    wait_until(c + 200);
    check_snap_count();

    // 511-cycle gap starting just after a candidate
    c = next_candidate();
    add_gap(c + 20, c + 530);
    wait_until(c + 600);
    check_snap_count();

    // 1,000-cycle gaps ending around a candidate
    offsets = '{-2, -1, 0, 1, 0};
    offsets[4] = int'($urandom_range(300)) - 150;
    foreach (offsets[i]) begin
      c = next_candidate();
      if (c - cycle < LATENCY + 1100) c = cand_q[2];
      end_at = c + offsets[i];
      add_gap(end_at - 999, end_at);
      wait_until(c + 30);
    end
    check_snap_count();

    // single invalid words beside a candidate
    offsets = '{-2, -1, 0, 1, 2};
    foreach (offsets[i]) begin
      c = next_candidate();
      if (c - cycle < LATENCY + 20) c = cand_q[1];
      add_gap(c + offsets[i], c + offsets[i]);
      wait_until(c + 30);
    end
    check_snap_count();

    // one invalid word in every 16
    invalid_phase = int'($urandom_range(15));
    invalid_period = 16;
    wait_cycles(4000);
    invalid_period = 0;
    check_snap_count();
    check_region_counts();

    write_after_switch(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
    wait_cycles(1500);
    reconcile(4'b0001, 1'b0);
  endtask

  function automatic void add_gap(longint from_output, longint to_output);
    if (from_output <= cycle + LATENCY) error("gap scheduled too late");
    gap_from.push_back(from_output);
    gap_to.push_back(to_output);
  endfunction

  task automatic test_lms();
    longint sums [4];
    logic [31:0] data;
    int old_value;
    int new_value;
    int update;
    int decisions;
    int watched;
    coef_set_t before_update;
    int commits;
    bit cut;
    longint boundary;
    longint lag;
    longint seen;

    watchdog_cycles = 60000;
    start();
    for (int s = 0; s < 16; s++) stim_bias[s] = ((s * 7) % 9) - 4;
    set_stimulus(STIM_NOISE, 0, 120);
    write_steps(4, 14, 16, 30);
    power_up(2, 1'b0);

    // free-running updates, each read back whole
    update = 0;
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 4; i++) sums[i] = coef_sum(master, i);
      update++;
      wait_update(update);
      wait_cycles(150);
      reconcile(4'b1111, 1'b1);
      check_sums(sums);
    end

    // FREEZE set between two bursts: the bursts written stay, and no refresh follows. The
    // burst timing is not specified, so FREEZE moves later by 30 cycles an epoch until it cuts one.
    lag = last_switch - last_epoch_end - 16 * NCOEF - LATENCY - 130;
    cut = 1'b0;
    for (int attempt = 0; attempt < 4 && !cut; attempt++) begin
      boundary = epoch_end_candidate();
      wait_until(boundary + lag);
      read_reg(A_STATUS, data);
      commits = int'(data[31:16]);
      cut_window = 1'b1;
      write_reg(A_CTRL, ctrl_value(1'b1, 1'b1, 2));
      wait_cycles(1000);
      read_reg(A_STATUS, data);
      reconcile(4'b1111, 1'b0);
      cut = reconcile_partial;
      $display("FREEZE %0d cycles after the epoch: %0d update applied%0s, %0d commits", lag,
               reconcile_applied, cut ? " and part of one" : "", int'(data[31:16]) - commits);
      if (cut && int'(data[31:16]) != commits) error("refresh requested after an update that FREEZE cut");
      commit();
      poll_status(REFRESH_BUSY, 1'b0, 2000, seen);
      wait_cycles(LATENCY + 8);
      cut_window = 1'b0;
      write_at_candidate(A_CTRL, ctrl_value(1'b0, 1'b1, 2));
      lag += 30;
    end
    if (!cut) error("FREEZE never landed between two bursts");
    update = update_count_model;
    for (int i = 0; i < 4; i++) sums[i] = coef_sum(master, i);
    update++;
    wait_update(update);
    wait_cycles(150);
    reconcile(4'b1111, 1'b1);
    check_sums(sums);

    // reads during an update return the old value or the new one
    before_update = master;
    decisions = lms_count;
    while (lms_count == decisions) @(negedge clk);
    watched = -1;
    for (int s = 0; s < 16 && watched < 0; s++) begin
      if (coef_get(master, s, OFFSET) != coef_get(before_update, s, OFFSET)) watched = s;
    end
    if (watched < 0) error("update under the reads moved no offset");
    old_value = coef_get(before_update, watched, OFFSET);
    new_value = coef_get(master, watched, OFFSET);
    for (int k = 0; k < 60 && watched >= 0; k++) begin
      read_reg(coef_addr(watched, OFFSET), data);
      if (int'($signed(data[15:0])) != old_value && int'($signed(data[15:0])) != new_value) begin
        error($sformatf("COEF[%0d][0] read %0d during an update, neither %0d nor %0d",
                        watched, $signed(data[15:0]), old_value, new_value));
      end
    end
    update++;
    wait_update(update);
    wait_cycles(150);
    reconcile(4'b1111, 1'b1);

    // the steps are taken when the epoch ends, so a change soon after it waits for the next update
    boundary = epoch_end_candidate();
    wait_until(boundary + 400);
    write_steps(5, 15, 17, 20);
    update++;
    wait_update(update);
    wait_cycles(150);
    reconcile(4'b1111, 1'b1);

    // directed epochs on identity coefficients
    write_at_candidate(A_CTRL, ctrl_value(1'b1, 1'b1, 2));
    wait_cycles(1000);
    reconcile(4'b1111, 1'b1);
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) write_coef(s, i, i == GAIN ? 16384 : 0);
    end
    commit();
    write_steps(10, 63, 63, 63);

    // errors of +3/16 and -3/16 of a step round to zero on every slice
    boundary = epoch_end_candidate();
    for (int s = 0; s < 16; s++) next_bias[s] = (s % 2 == 0) ? 3 : -3;
    schedule_stimulus(boundary + 2, STIM_CONST, 0, 0);
    wait_until(boundary + 10);
    for (int i = 0; i < 4; i++) sums[i] = coef_sum(master, i);
    write_at_candidate(A_CTRL, ctrl_value(1'b0, 1'b1, 2));
    update++;
    wait_update(update);
    directed_result(1536, 0);
    wait_cycles(150);
    reconcile(4'b1111, 1'b1);
    check_sums(sums);

    // errors of half a step round up on even slices only, so one slice takes the remainder
    boundary = epoch_end_candidate();
    for (int s = 0; s < 16; s++) next_bias[s] = (s % 2 == 0) ? 1 : -1;
    schedule_stimulus(boundary + 2, STIM_CONST, 0, 0);
    wait_until(boundary + 10);
    write_at_candidate(A_STEP, step_value(7, 63, 63, 63));
    update += 2;
    wait_update(update);
    directed_result(512, 8);
    wait_cycles(150);
    reconcile(4'b1111, 1'b1);
    check_sums(sums);

    // an update past a range limit is skipped for every slice
    write_at_candidate(A_CTRL, ctrl_value(1'b1, 1'b1, 2));
    wait_cycles(1000);
    write_coef(2, OFFSET, 4090);
    commit();
    write_steps(4, 20, 63, 63);
    for (int s = 0; s < 16; s++) next_bias[s] = s == 2 ? 100 : 0;
    boundary = epoch_end_candidate();
    schedule_stimulus(boundary + 2, STIM_NOISE, 0, 60);
    wait_until(boundary + 10);
    for (int i = 0; i < 4; i++) sums[i] = coef_sum(master, i);
    write_at_candidate(A_CTRL, ctrl_value(1'b0, 1'b1, 2));
    update++;
    wait_update(update);
    if (!(last_lms.limit && !last_lms.written[OFFSET] && last_lms.written[GAIN])) begin
      error("limit case did not skip exactly the offset");
    end
    expect_reg(A_STATUS, 32'h10, 32'h10);
    wait_cycles(150);
    reconcile(4'b1111, 1'b1);
    check_sums(sums);
    if (coef_get(master, 2, OFFSET) != 4090) error("offset moved although its update was skipped");

    // LIMIT stays set until a 1 is written to it
    write_at_candidate(A_CTRL, ctrl_value(1'b1, 1'b1, 2));
    wait_cycles(1000);
    write_reg(A_STATUS, 32'h10, OKAY, 4'b0010);
    expect_reg(A_STATUS, 32'h10, 32'h10);
    write_reg(A_STATUS, 32'h0);
    expect_reg(A_STATUS, 32'h10, 32'h10);
    write_reg(A_STATUS, 32'h10);
    expect_reg(A_STATUS, 32'h0, 32'h10);
  endtask

  function automatic void check_sums(longint sums [4]);
    for (int i = 0; i < 4; i++) begin
      if (coef_sum(master, i) != sums[i]) begin
        error($sformatf("sum of coefficient %0d over the slices moved from %0d to %0d", i, sums[i], coef_sum(master, i)));
      end
    end
  endfunction

  // the candidate that ends the current epoch, every candidate captured
  function automatic longint epoch_end_candidate();
    return cand_q[(1 << epoch_log2) - epoch_snaps - 1];
  endfunction

  function automatic void directed_result(longint size, longint remainder);
    longint raw;
    raw = 0;
    for (int s = 0; s < 16; s++) begin
      raw += sat(rnd(last_lms.error[OFFSET][s], decision_log2 + 1 + step_of(OFFSET)), 21);
      if (last_lms.error[OFFSET][s] != ((s % 2 == 0) ? size : -size)) begin
        error($sformatf("directed epoch gave slice %0d an error of %0d", s, last_lms.error[OFFSET][s]));
      end
    end
    if (raw != remainder) error($sformatf("directed epoch rounded to a sum of %0d, intended %0d", raw, remainder));
  endfunction

  // The output moves in steps of 1/4 LSB and an update reaches the tiles about one snapshot
  // later, so the error falls in stairs. An error of 30 is one such step on both positions.
  task automatic test_offset();
    longint previous;
    longint current;
    int offset_before;
    int epochs;
    real settled;

    watchdog_cycles = 30000;
    start();
    stim_bias[3] = 4;
    set_stimulus(STIM_CONST, 37, 0);
    write_steps(2, 63, 63, 63);
    power_up(0, 1'b0);

    previous = -1;
    offset_before = 0;
    epochs = 0;
    while (epochs < 16) begin
      @(epoch_done);
      epochs++;
      current = last_lms.error[OFFSET][3];
      $display("epoch %0d: offset error of slice 3 %0d, offset %0d", epochs, current, coef_get(master, 3, OFFSET));
      if (current < -30) error("offset of slice 3 overshot");
      if (previous >= 0 && current > previous) error("offset error of slice 3 grew");
      if (coef_get(master, 3, OFFSET) < offset_before) error("offset of slice 3 moved away from its mismatch");
      previous = current;
      offset_before = coef_get(master, 3, OFFSET);
    end
    if (previous > 30) error($sformatf("offset error of slice 3 still %0d after 16 epochs", previous));
    settled = relative_offset(3);
    if (settled < 240.0 || settled > 272.0) begin
      error($sformatf("offset of slice 3 settled %0.1f above the others, expected 256", settled));
    end

    write_after_switch(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
    wait_cycles(1500);
    reconcile(4'b0001, 1'b0);
  endtask

  task automatic test_tone();
    real start_offset;
    real final_offset;
    int epochs;
    int first_epoch;

    watchdog_cycles = 70000;
    start();
    for (int i = 0; i < 128; i++) tone_table[i] = int'(50.0 * $sin(2.0 * 3.14159265358979 * i / 128.0));
    stim_bias[5] = 2;
    set_stimulus(STIM_TONE, 0, 0);
    write_steps(4, 63, 63, 63);
    power_up(0, 1'b0);

    start_offset = relative_offset(5);
    epochs = 0;
    while (epochs < 24) begin
      @(epoch_done);
      epochs++;
    end
    final_offset = relative_offset(5);
    $display("offset of slice 5 above the others: %0.1f, then %0.1f (+2 LSB is 128)", start_offset, final_offset);
    if (final_offset < 64.0 || final_offset > 192.0) error("offset of slice 5 did not settle within 1 LSB of +2 LSB");

    // two epochs at E = 4, each starting with a snapshot that opens a block
    // E is written well clear of a drain, because the estimator takes it when a snapshot arrives.
    @(candidate_done);
    wait_cycles(100);
    write_reg(A_CTRL, ctrl_value(1'b0, 1'b1, 4));
    first_epoch = epoch_count_model;
    while (epoch_count_model < first_epoch + 2) @(epoch_done);
    check_region_counts();

    write_after_switch(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
    wait_cycles(1500);
    reconcile(4'b0001, 1'b0);
  endtask

  function automatic real relative_offset(int slice);
    real others;
    others = 0.0;
    for (int s = 0; s < 16; s++) begin
      if (s != slice) others += coef_get(master, s, OFFSET);
    end
    return coef_get(master, slice, OFFSET) - others / 15.0;
  endfunction

  // The drain latency is not specified, so the sweep moves the rise of cal_pgood one cycle at a
  // time from a point where the snapshot is still used until nine more points past the first
  // release that drops it, so the release meets every beat. Random phases follow.
  task automatic test_region_reset();
    int outcome [$];
    int offset;
    int first_dropped;
    int random_left;
    longint c;
    longint seen;
    logic [31:0] data;
    bit used;
    bit sure;
    bit sweeping;
    bit dropped;

    watchdog_cycles = 80000;
    start();
    for (int s = 0; s < 16; s++) stim_bias[s] = ((s * 5) % 7) - 3;
    set_stimulus(STIM_NOISE, 0, 200);
    write_steps(4, 63, 63, 63);
    cal_pgood = 1'b0;
    write_reg(A_CTRL, ctrl_value(1'b0, 1'b1, 0));

    offset = -8;
    first_dropped = 0;
    dropped = 1'b0;
    random_left = 3;
    sweeping = 1'b1;
    while (sweeping || random_left > 0) begin
      if (!sweeping) begin
        offset = int'($urandom_range(400)) - 300;
        random_left--;
      end

      // cal_pgood rises a set time before a capture, so the region's reset ends near its drain
      c = next_candidate();
      if (c + offset < cycle + 60) c = cand_q[1];
      wait_until(c + offset);
      cal_pgood = 1'b1;
      sure = offset < -60;
      region_reset_model();
      region_on = 1'b1;
      region_tentative = !sure;
      tentative_taken = 1'b0;

      wait_until(c + 400);
      read_reg(A_REGION, data);
      used = data[15:0] == 16'd1;
      if (data[15:0] > 16'd1) error($sformatf("EPOCH_COUNT %0d after one snapshot", data[15:0]));
      if (!used && sure) error("snapshot after a completed region reset was dropped");
      if (!used && tentative_taken) restore_region(saved_state);
      region_tentative = 1'b0;
      $display("cal_pgood rise at %0d cycles from the capture: snapshot %0s", offset, used ? "used" : "dropped");

      // second epoch and the first update
      c = next_candidate();
      wait_until(c + 400);
      expect_reg(A_REGION, {16'h0, 16'(epoch_count_model)}, 32'h0000_FFFF);
      wait_update(1);
      cal_pgood = 1'b0;
      poll_status(CAL_OFF, 1'b1, 100, seen);
      region_off();
      reconcile(4'b0001, 1'b0);

      // a later release never uses a snapshot that an earlier one dropped
      if (sweeping) begin
        outcome.push_back(used);
        if (used && dropped) error("snapshot used after an earlier release point had dropped it");
        if (!used && !dropped) first_dropped = offset;
        if (!used) dropped = 1'b1;
        if (outcome.size() == 1 && !used) error("sweep started after the drain");
        offset++;
        if ((dropped && offset > first_dropped + 9) || offset > 60) sweeping = 1'b0;
      end
    end
    if (!dropped) error("no release up to 60 cycles after the capture dropped the snapshot");
  endtask

  task automatic test_power();
    longint seen;
    longint c;
    longint rise;
    longint cleared;
    logic [31:0] status;

    watchdog_cycles = 60000;
    start();
    for (int s = 0; s < 16; s++) stim_bias[s] = ((s * 3) % 7) - 3;
    set_stimulus(STIM_NOISE, 0, 150);
    write_steps(4, 20, 22, 30);
    power_up(0, 1'b0);

    // power-down requests at phases that meet the LMS write bursts
    for (int k = 0; k < 4; k++) begin
      wait_update(1);
      c = next_candidate();
      wait_until(c + 420 + 60 * k);
      power_down(k == 3);
      reconcile(4'b1111, 1'b0);

      // nothing moves while the region is off
      read_reg(A_STATUS, status);
      wait_cycles(1200);
      expect_reg(A_STATUS, status, 32'hFFFF_0017);
      reconcile(4'b1111, 1'b1);

      power_up(0, 1'b0);
    end

    // cal_pgood falls while the region runs
    wait_update(1);
    wait_cycles($urandom_range(400));
    cal_pgood = 1'b0;
    wait_cycles(8);
    expect_reg(A_STATUS, 32'h2, 32'h7);
    region_off();
    expect_reg(A_REGION, 32'h0, 32'hFFFF_FFFF, SLVERR);
    reconcile(4'b1111, 1'b0);

    // a power-up request waits for cal_pgood
    write_reg(A_CTRL, ctrl_value(1'b0, 1'b0, 0));
    write_reg(A_CTRL, ctrl_value(1'b0, 1'b1, 0));
    wait_cycles(300);
    expect_reg(A_STATUS, 32'h2, 32'h7);
    expect_reg(A_REGION, 32'h0, 32'hFFFF_FFFF, SLVERR);

    // isolation is released 16 + 4 cycles or more after synchronized cal_pgood
    write_reg(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
    release_sweep();

    // CAL_ON cleared at each point of the region's reset and the isolation wait
    write_reg(A_CTRL, ctrl_value(1'b1, 1'b0, 0));
    cal_pgood = 1'b1;
    wait_cycles(8);
    for (int delay = 0; delay <= 24; delay += 2) begin
      write_reg(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
      wait_cycles(delay);
      write_reg(A_CTRL, ctrl_value(1'b1, 1'b0, 0));
      cleared = axi_accept_cycle;
      poll_status(CAL_OFF, 1'b1, 200, seen);
      if (seen > cleared + 200) error($sformatf("CAL_OFF %0d cycles after CAL_ON was cleared", seen - cleared));
      expect_reg(A_STATUS, 32'h6, 32'h7);
    end
    cal_pgood = 1'b0;
    wait_cycles(12);
    write_reg(A_CTRL, ctrl_value(1'b0, 1'b1, 0));

    // the region's reset and the isolation wait take 2 + 16 + 4 cycles at least
    wait_clear_of_candidates(300);
    cal_pgood = 1'b1;
    rise = cycle;
    do begin
      read_reg(A_STATUS, status);
      if (status[CAL_READY] && cycle < rise + 22) error($sformatf("CAL_READY %0d cycles after cal_pgood rose", cycle - rise));
    end while (!status[CAL_READY] && cycle < rise + 100);
    if (!status[CAL_READY]) error("CAL_READY not set 100 cycles after cal_pgood rose");
    if (cycle >= next_candidate()) error("region came up later than the next snapshot");
    expect_reg(A_STATUS, 32'h5, 32'h7);
    region_reset_model();
    region_on = 1'b1;

    // updates resume
    wait_update(1);
    wait_cycles(300);
    write_after_switch(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
    wait_cycles(1500);
    reconcile(4'b1111, 1'b0);
  endtask

  // Reads of STATUS sample PGOOD and CAL_READY together, so the cycles between the two
  // rises do not depend on how long a read takes to cross to clk. Each trial raises
  // cal_pgood one cycle later against a read presented at a fixed axi_clk edge.
  task automatic release_sweep();
    localparam int TRIALS = 49;
    logic [31:0] data;
    longint base;
    longint rise;
    int offset [TRIALS];
    bit pgood_at [TRIALS];
    bit ready_at [TRIALS];
    int pgood_first;
    int ready_first;

    for (int k = 0; k < TRIALS; k++) begin
      cal_pgood = 1'b0;
      wait_cycles(12);
      axi_drive_point();
      base = cycle + 40;
      rise = base + 16 - k;
      fork
        begin
          wait_until(rise);
          cal_pgood = 1'b1;
        end
        begin
          wait_until(base - 1);
          read_reg(A_STATUS, data);
        end
      join
      offset[k] = int'(axi_accept_cycle - rise);
      pgood_at[k] = data[PGOOD];
      ready_at[k] = data[CAL_READY];
    end
    cal_pgood = 1'b0;
    wait_cycles(12);

    pgood_first = -1;
    ready_first = -1;
    for (int k = 0; k < TRIALS; k++) begin
      if (offset[k] != offset[0] + k) error($sformatf("release sweep read at offset %0d in trial %0d", offset[k], k));
      if (ready_at[k] && !pgood_at[k]) error("CAL_READY read 1 with PGOOD 0");
      if (pgood_first >= 0 && !pgood_at[k]) error($sformatf("PGOOD fell back at offset %0d", offset[k]));
      if (ready_first >= 0 && !ready_at[k]) error($sformatf("CAL_READY fell back at offset %0d", offset[k]));
      if (pgood_at[k] && pgood_first < 0) pgood_first = k;
      if (ready_at[k] && ready_first < 0) ready_first = k;
    end
    if (pgood_first <= 0 || ready_first < 0) begin
      error("release sweep did not see both PGOOD and CAL_READY rise");
      return;
    end
    $display("CAL_READY rose %0d cycles after PGOOD", ready_first - pgood_first);
    if (ready_first - pgood_first < 20) error("isolation released less than 16 + 4 cycles after synchronized cal_pgood");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] ctrl_before;
    logic [31:0] step_before;
    int outcome [$];
    int count;
    int done;
    int edges;
    int local_edges;
    logic [11:0] clk_registers [$];
    longint seen;

    watchdog_cycles = 60000;
    start();
    set_stimulus(STIM_RANDOM, 0, 0);

    // random start state: host coefficients, a commit and running calibration
    random_coefficients();
    commit();
    write_steps(6, 20, 22, 33);
    power_up(0, 1'b0);
    wait_cycles($urandom_range(2000) + 500);

    // rst_n alone, minimum length, under traffic
    ctrl_before = ctrl_model;
    step_before = step_model;
    pulse_rst_n(8);
    read_first_after_reset(A_STATUS, data);
    if (data[31:16] != 16'h0 || data[LIMIT] || data[REFRESH_BUSY] || data[CAL_READY]) begin
      error($sformatf("STATUS 0x%08h right after rst_n", data));
    end
    expect_reg(A_CTRL, ctrl_before);
    expect_reg(A_STEP, step_before);
    expect_reg(A_SNAP, 32'h0);
    expect_reg(coef_addr(4, OFFSET), 32'h0);
    expect_reg(coef_addr(9, GAIN), 32'd16384);
    poll_status(CAL_READY, 1'b1, 400, seen);
    if (seen >= next_candidate()) error("region came up later than the first snapshot");
    region_reset_model();
    region_on = 1'b1;
    wait_cycles(1500);

    // s_axi_aresetn alone, minimum length, under traffic
    random_coefficients();
    commit();
    write_at_candidate(A_CTRL, ctrl_value(1'b0, 1'b1, 0));
    wait_cycles($urandom_range(900));
    pulse_axi_resetn(4);
    read_first_after_axi_reset(A_CTRL, data);
    if (data != CTRL_RESET) error($sformatf("CTRL 0x%08h after s_axi_aresetn", data));
    expect_reg(A_STEP, step_reset);
    poll_status(CAL_OFF, 1'b1, 400, seen);
    region_off();
    reconcile(4'b1111, 1'b0);

    // both resets at their minimum length, from a random state
    for (int k = 0; k < 3; k++) begin
      random_coefficients();
      if (k != 1) commit();
      write_steps(6, 20, 22, 33);
      power_up(0, 1'b0);
      wait_cycles($urandom_range(1500));
      pulse_both();
      expect_reg(A_CTRL, CTRL_RESET);
      expect_reg(A_STATUS, 32'h0000_0002, 32'hFFFF_001B);
      expect_reg(coef_addr(int'($urandom_range(15)), OFFSET), 32'h0);
    end

    // rst_n in each cycle of a read and of a write that cross to clk
    outcome.delete();
    for (int k = 0; k < 12; k++) begin
      write_coef(7, OFFSET, 1000 + k);
      read_with_rst_n(coef_addr(7, OFFSET), k, 1000 + k, done);
      outcome.push_back(done);
    end
    check_monotonic(outcome, "read cut by rst_n");

    // transfers taken at the first edge that samples rst_n low
    // A transfer refused this way never reaches its register, so one to a register on clk
    // must be answered as soon as one to ID or CTRL, without the crossing's extra cycles.
    access_at_rst_n(1'b0, A_ID, 32'h0, local_edges);
    clk_registers = '{A_STATUS, A_REGION, A_SNAP};
    clk_registers.push_back(coef_addr(7, OFFSET));
    foreach (clk_registers[k]) begin
      access_at_rst_n(1'b0, clk_registers[k], 32'h0, edges);
      if (edges > local_edges) begin
        error($sformatf("read of 0x%03h at the edge of rst_n answered after %0d edges, ID after %0d",
                        clk_registers[k], edges, local_edges));
      end
    end
    ctrl_before = ctrl_model;
    access_at_rst_n(1'b1, A_CTRL, ctrl_value(~ctrl_before[FREEZE], ~ctrl_before[CAL_ON], 9), local_edges);
    expect_reg(A_CTRL, ctrl_before);
    access_at_rst_n(1'b1, coef_addr(7, OFFSET), 32'd321, edges);
    if (edges > local_edges) begin
      error($sformatf("COEF write at the edge of rst_n answered after %0d edges, CTRL after %0d", edges, local_edges));
    end
    access_at_rst_n(1'b1, A_COMMAND, 32'h1, edges);
    if (edges > local_edges) begin
      error($sformatf("COMMIT at the edge of rst_n answered after %0d edges, CTRL after %0d", edges, local_edges));
    end
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_0000);
    outcome.delete();
    for (int k = 0; k < 12; k++) begin
      write_with_rst_n(coef_addr(7, OFFSET), 700 + k, k, done);
      outcome.push_back(done);
    end
    check_monotonic(outcome, "write cut by rst_n");

    // s_axi_aresetn in each cycle of a COEF write, a commit and a read
    outcome.delete();
    for (int k = 0; k < 8; k++) begin
      write_coef(11, C2, 0);
      write_with_axi_reset(coef_addr(11, C2), 500 + k, k);
      read_reg(coef_addr(11, C2), data);
      if (int'(data) != 0 && int'(data) != 500 + k) error($sformatf("COEF write cut by s_axi_aresetn left %0d", data));
      if (int'(data) == 500 + k) begin
        master = coef_put(master, 11, C2, 500 + k);
        push_version(master, 1'b0);
      end
      outcome.push_back(int'(data) == 500 + k);
    end
    check_monotonic(outcome, "COEF write cut by s_axi_aresetn");

    outcome.delete();
    for (int k = 0; k < 8; k++) begin
      read_reg(A_STATUS, data);
      count = int'(data[31:16]);
      commit_requested();
      write_with_axi_reset(A_COMMAND, 32'h1, k);
      wait_cycles(300);
      read_reg(A_STATUS, data);
      if (int'(data[31:16]) != count && int'(data[31:16]) != count + 1) error("commit cut by s_axi_aresetn counted twice");
      outcome.push_back(int'(data[31:16]) == count + 1);
    end
    check_monotonic(outcome, "commit cut by s_axi_aresetn");

    for (int k = 0; k < 8; k++) read_with_axi_reset(coef_addr(11, C2), k);
    wait_cycles(200);
  endtask

  task automatic random_coefficients();
    if (!ctrl_model[FREEZE]) begin
      write_after_switch(A_CTRL, ctrl_value(1'b1, ctrl_model[CAL_ON], int'(ctrl_model[11:8])));
      wait_cycles(1000);
      reconcile(4'b1111, 1'b0);
    end
    for (int k = 0; k < 6; k++) begin
      write_coef(int'($urandom_range(15)), int'($urandom_range(NCOEF - 1)), int'($urandom_range(600)) - 300);
    end
  endtask

  task automatic pulse_rst_n(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_resetn(int length);
    axi_drive_point();
    axi_resetn = 1'b0;
    repeat (length) axi_drive_point();
    axi_resetn = 1'b1;
  endtask

  task automatic pulse_both();
    axi_drive_point();
    rst_n = 1'b0;
    axi_resetn = 1'b0;
    repeat (4) axi_drive_point();
    rst_n = 1'b1;
    axi_resetn = 1'b1;
  endtask

  // a read presented at the first axi_clk edge after rst_n ends
  task automatic read_first_after_reset(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int waited;
    axi_sample_point();
    araddr = addr;
    arvalid = 1'b1;
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (!arready && waited < 4);
    if (!arready) error("first read after rst_n not accepted within 3 cycles");
    while (!arready) axi_sample_point();
    axi_drive_point();
    arvalid = 1'b0;
    wait_read_response(data, resp);
    if (resp != OKAY) error($sformatf("first read after rst_n responded %0d", resp));
  endtask

  // called at the drive point where s_axi_aresetn rises
  task automatic read_first_after_axi_reset(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int waited;
    araddr = addr;
    arvalid = 1'b1;
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (!arready && waited < 3);
    if (!arready) error("first read after s_axi_aresetn not accepted within 2 cycles");
    while (!arready) axi_sample_point();
    axi_drive_point();
    arvalid = 1'b0;
    wait_read_response(data, resp);
    if (resp != OKAY) error($sformatf("first read after s_axi_aresetn responded %0d", resp));
  endtask

  // The valid and the fall of rst_n meet the same edge of s_axi_aclk, the first one that
  // samples rst_n low. The slave sees the pin one edge late, so it raises the ready there and
  // refuses the handshake at the next edge. The response is left waiting while the axi_clk
  // edges up to the first one that samples it are counted.
  task automatic access_at_rst_n(input bit write, input logic [11:0] addr, input logic [31:0] value,
                                 output int edges);
    logic [31:0] data;
    logic [1:0] resp;

    axi_sample_point();
    if (write) begin
      awaddr = addr;
      awvalid = 1'b1;
      wdata = value;
      wstrb = 4'hF;
      wvalid = 1'b1;
    end else begin
      araddr = addr;
      arvalid = 1'b1;
    end
    rst_n = 1'b0;
    fork
      begin
        wait_cycles(8);
        rst_n = 1'b1;
      end
      begin
        axi_sample_point();
        if (!(write ? awready && wready : arready)) begin
          error($sformatf("%s of 0x%03h not taken at the first edge that samples rst_n low", write ? "write" : "read", addr));
        end
        while (!(write ? awready && wready : arready)) axi_sample_point();
        axi_drive_point();
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        edges = 0;
        do begin
          axi_sample_point();
          edges++;
        end while (!(write ? bvalid : rvalid) && edges < 100);
        if (write) begin
          wait_write_response(resp);
        end else begin
          wait_read_response(data, resp);
          if (data != 32'h0) error($sformatf("read of 0x%03h at the edge of rst_n returned 0x%08h", addr, data));
        end
      end
    join
    if (resp != SLVERR) error($sformatf("%s of 0x%03h at the edge of rst_n responded %0d", write ? "write" : "read", addr, resp));
    wait_cycles(20);
  endtask

  // rst_n first sampled low `delay` clk edges after the edge that accepts the read
  task automatic read_with_rst_n(input logic [11:0] addr, input int delay, input int value, output int completed);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;

    axi_drive_point();
    araddr = addr;
    arvalid = 1'b1;
    do axi_sample_point(); while (!arready);
    accepted = cycle + 1;
    axi_drive_point();
    arvalid = 1'b0;
    fork
      begin
        wait_until(accepted + delay);
        rst_n = 1'b0;
        wait_cycles(8);
        rst_n = 1'b1;
      end
      wait_read_response(data, resp);
    join
    completed = resp == OKAY;
    if (resp == OKAY && int'(data) != value) error($sformatf("read cut by rst_n at %0d returned 0x%08h", delay, data));
    if (delay == 0 && resp != SLVERR) error("read cut by rst_n on the next edge did not respond SLVERR");
    wait_cycles(20);
  endtask

  task automatic write_with_rst_n(input logic [11:0] addr, input int value, input int delay, output int completed);
    logic [1:0] resp;
    longint accepted;

    axi_drive_point();
    awaddr = addr;
    awvalid = 1'b1;
    wdata = 32'(value);
    wstrb = 4'hF;
    wvalid = 1'b1;
    do axi_sample_point(); while (!(awready && wready));
    accepted = cycle + 1;
    axi_drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    fork
      begin
        wait_until(accepted + delay);
        rst_n = 1'b0;
        wait_cycles(8);
        rst_n = 1'b1;
      end
      wait_write_response(resp);
    join
    completed = resp == OKAY;
    if (delay == 0 && resp != SLVERR) error("write cut by rst_n on the next edge did not respond SLVERR");
    wait_cycles(20);
    expect_reg(addr, 32'h0);
  endtask

  // s_axi_aresetn first sampled low `delay` axi_clk edges after the accepting edge
  task automatic write_with_axi_reset(input logic [11:0] addr, input logic [31:0] value, input int delay);
    bit answered;

    axi_drive_point();
    awaddr = addr;
    awvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1'b1;
    do axi_sample_point(); while (!(awready && wready));
    axi_drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    answered = 1'b0;
    repeat (delay) begin
      axi_sample_point();
      if (bvalid) answered = 1'b1;
      axi_drive_point();
      if (answered) bready = 1'b0;
    end
    axi_resetn = 1'b0;
    repeat (4) axi_drive_point();
    axi_resetn = 1'b1;
    ctrl_model = CTRL_RESET;
    step_model = step_reset;
    repeat (40) begin
      axi_sample_point();
      if (bvalid && !answered) error($sformatf("write reply after s_axi_aresetn at offset %0d", delay));
    end
    bready = 1'b0;
  endtask

  task automatic read_with_axi_reset(input logic [11:0] addr, input int delay);
    bit answered;

    axi_drive_point();
    araddr = addr;
    arvalid = 1'b1;
    do axi_sample_point(); while (!arready);
    axi_drive_point();
    arvalid = 1'b0;
    rready = 1'b1;
    answered = 1'b0;
    repeat (delay) begin
      axi_sample_point();
      if (rvalid) answered = 1'b1;
      axi_drive_point();
      if (answered) rready = 1'b0;
    end
    axi_resetn = 1'b0;
    repeat (4) axi_drive_point();
    axi_resetn = 1'b1;
    ctrl_model = CTRL_RESET;
    step_model = step_reset;
    repeat (40) begin
      axi_sample_point();
      if (rvalid && !answered) error($sformatf("read reply after s_axi_aresetn at offset %0d", delay));
    end
    rready = 1'b0;
  endtask

  function automatic void check_monotonic(int outcome [$], string what);
    for (int k = 1; k < outcome.size(); k++) begin
      if (outcome[k - 1] && !outcome[k]) error($sformatf("%s: took effect at offset %0d but not at %0d", what, k - 1, k));
    end
  endfunction

  // write and read presented to the idle slave on the same edge
  task automatic collide(input logic [11:0] waddr, input logic [31:0] value, input logic [11:0] raddr,
                         output logic [31:0] data);
    longint write_taken;
    longint read_taken;
    bit write_done;
    bit read_done;
    bit write_hs;
    bit read_hs;
    int waited;

    axi_drive_point();
    awaddr = waddr;
    awvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = raddr;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    write_taken = -1;
    read_taken = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done) && waited < 1000) begin
      axi_sample_point();
      waited++;
      write_hs = awvalid && awready && wready;
      read_hs = arvalid && arready;
      if (write_hs) write_taken = cycle;
      if (read_hs) read_taken = cycle;
      if (bvalid) begin
        write_done = 1'b1;
        if (bresp != OKAY) error("collided write responded with an error");
      end
      if (rvalid) begin
        read_done = 1'b1;
        data = rdata;
        if (rresp != OKAY) error("collided read responded with an error");
      end
      axi_drive_point();
      if (write_hs) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (read_hs) arvalid = 1'b0;
    end
    bready = 1'b0;
    rready = 1'b0;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!(write_done && read_done)) error("collided transfers did not both complete");
    if (!(write_taken >= 0 && read_taken > write_taken)) error("read taken before the write presented with it");
  endtask

  // address and data channels presented apart
  task automatic write_split(input logic [11:0] addr, input logic [31:0] value, input bit data_first);
    logic [1:0] resp;
    axi_drive_point();
    if (data_first) begin
      wdata = value;
      wstrb = 4'hF;
      wvalid = 1'b1;
    end else begin
      awaddr = addr;
      awvalid = 1'b1;
    end
    repeat (3) begin
      axi_sample_point();
      if (awready || wready) error("write accepted with one channel missing");
      axi_drive_point();
    end
    awaddr = addr;
    awvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1'b1;
    do axi_sample_point(); while (!(awready && wready));
    axi_drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    wait_write_response(resp);
    if (resp != OKAY) error("split write responded with an error");
  endtask

  // the model's data path vectors: first against the bench's own reference, then through the block
  logic [15:0] vector_words [65536];

  task automatic test_vectors();
    string path;
    int at;
    int segments;
    int words;
    int first;
    int mismatches;
    int taps [5];
    int result;
    coef_set_t set;
    logic [319:0] codes;
    logic [383:0] outputs;
    longint seen;

    watchdog_cycles = 40000;
    path = "tests/cases/model/datapath_vectors.txt";
    void'($value$plusargs("vectors=%s", path));
    $readmemh(path, vector_words);
    start();
    set_stimulus(STIM_RANDOM, 0, 0);
    stim_valid = 1'b0;
    if (int'(vector_words[0]) != ORDER) begin
      error($sformatf("%s holds vectors for POLY_ORDER %0d, the design has %0d", path, vector_words[0], ORDER));
      return;
    end

    segments = int'(vector_words[1]);
    at = 2;
    mismatches = 0;
    for (int segment = 0; segment < segments; segment++) begin
      words = int'(vector_words[at]);
      at++;
      set = identity_set(ORDER);
      for (int s = 0; s < 16; s++) begin
        for (int i = 0; i < NCOEF; i++) begin
          set = coef_put(set, s, i, int'($signed(vector_words[at])));
          at++;
        end
      end
      first = at;
      at += 64 * words;

      // the bench's reference on the same words, with invalid words around the segment
      for (int w = 0; w < words; w++) begin
        for (int p = 0; p < 32; p++) begin
          for (int t = 0; t < 5; t++) taps[t] = vector_tap(first, words, w, p + t - 2);
          result = correct(taps, set, p % 16, ORDER);
          if (result != int'($signed(vector_words[first + 64 * w + 32 + p][11:0]))) mismatches++;
        end
      end

      // then through the block, with the segment's coefficients committed
      for (int s = 0; s < 16; s++) begin
        for (int i = 0; i < NCOEF; i++) write_coef(s, i, coef_get(set, s, i));
      end
      commit();
      poll_status(REFRESH_BUSY, 1'b0, 2000, seen);
      wait_cycles(LATENCY + 8);
      for (int w = 0; w < words; w++) begin
        for (int p = 0; p < 32; p++) begin
          codes[10 * p +: 10] = vector_words[first + 64 * w + p][9:0];
          outputs[12 * p +: 12] = vector_words[first + 64 * w + 32 + p][11:0];
        end
        play_codes.push_back(codes);
        play_outputs.push_back(outputs);
      end
      wait_cycles(words + LATENCY + 8);
    end
    if (mismatches != 0) error($sformatf("bench reference differs from the model on %0d samples", mismatches));
    $display("%0d model vector words checked at the outputs, bench reference checked on the same", play_checked);
    if (play_checked == 0 || play_expect.size() != 0) error("model vector words were not all checked");
  endtask

  // x of position q of word w of a segment, zero outside it
  function automatic int vector_tap(int first, int words, int w, int q);
    if (q < 0) begin
      w--;
      q += 32;
    end else if (q >= 32) begin
      w++;
      q -= 32;
    end
    if (w < 0 || w >= words) return 0;
    return int'(vector_words[first + 64 * w + q][9:0]) - 512;
  endfunction

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] step_all;
    logic [11:0] addr;
    logic [11:0] unlisted [$];
    longint seen;
    int first;
    int second;

    watchdog_cycles = 40000;
    start(1'b0);
    set_stimulus(STIM_RANDOM, 0, 0);

    // reset values
    expect_reg(A_SNAP, 32'h0);
    expect_reg(A_ID, 32'h5449_4331);
    expect_reg(A_CTRL, CTRL_RESET);
    expect_reg(A_STEP, STEP_RESET);
    expect_reg(A_COMMAND, 32'h0);
    expect_reg(A_STATUS, STATUS_RESET);
    expect_reg(A_REGION, 32'h0, 32'hFFFF_FFFF, SLVERR);
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 8; i++) expect_reg(coef_addr(s, i), (i == GAIN) ? 32'd16384 : 32'h0);
    end

    // unlisted addresses
    unlisted = '{12'h020, 12'h024, 12'h0FC, 12'h300, 12'h304, 12'h7F0, 12'hFFC};
    unlisted.push_back(12'h020 + 12'(4 * $urandom_range(55)));
    unlisted.push_back(12'h300 + 12'(4 * $urandom_range(831)));
    foreach (unlisted[i]) begin
      expect_reg(unlisted[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
      write_reg(unlisted[i], $urandom, SLVERR);
    end
    expect_reg(A_CTRL, CTRL_RESET);
    expect_reg(A_STATUS, STATUS_RESET);
    expect_reg(coef_addr(0, GAIN), 32'd16384);

    // low address bits are ignored
    expect_reg(A_ID | 12'h3, 32'h5449_4331);
    write_reg(A_CTRL | 12'h2, 32'h0000_0301);
    ctrl_model = 32'h0000_0301;
    expect_reg(A_CTRL | 12'h1, 32'h0000_0301);

    // byte strobes
    write_reg(A_CTRL, 32'h0000_0F02, OKAY, 4'b0010);
    expect_reg(A_CTRL, 32'h0000_0F01);
    write_reg(A_CTRL, 32'h0000_0003, OKAY, 4'b0001);
    expect_reg(A_CTRL, 32'h0000_0F03);
    write_reg(A_CTRL, ctrl_value(1'b1, 1'b0, 4));
    write_reg(A_STEP, 32'hFFFF_FFFF);
    expect_reg(A_STEP, 32'h3F3F_3F3F, 32'h3F3F_3F3F);
    write_reg(A_STEP, 32'h0, OKAY, 4'b0100);
    expect_reg(A_STEP, 32'h3F00_3F3F, 32'h3F3F_3F3F);
    write_reg(A_STEP, step_reset);

    write_reg(coef_addr(6, OFFSET), 32'h0000_1234, OKAY, 4'b0001);
    expect_reg(coef_addr(6, OFFSET), 32'h0000_0034);
    write_reg(coef_addr(6, OFFSET), 32'h0000_AB00, OKAY, 4'b0010);
    expect_reg(coef_addr(6, OFFSET), 32'hFFFF_AB34);
    write_reg(coef_addr(6, OFFSET), 32'hFFFF_FFFF, OKAY, 4'b1100);
    expect_reg(coef_addr(6, OFFSET), 32'hFFFF_AB34);
    write_reg(coef_addr(6, OFFSET), 32'hDEAD_0042);
    expect_reg(coef_addr(6, OFFSET), 32'h0000_0042);
    master = coef_put(master, 6, OFFSET, 32'h42);
    push_version(master, 1'b0);
    for (int i = NCOEF; i < 8; i++) begin
      write_reg(coef_addr(9, i), 32'h0000_1111);
      expect_reg(coef_addr(9, i), 32'h0);
    end

    // read-only registers ignore writes
    write_reg(A_ID, 32'h0);
    expect_reg(A_ID, 32'h5449_4331);
    write_reg(A_CONFIG, 32'h0);
    expect_reg(A_CONFIG, {20'h0, 4'(NCOEF), 4'h0, 4'(ORDER)});
    write_reg(A_SNAP, 32'hFFFF_FFFF);
    check_snap_count();
    write_reg(A_STATUS, 32'hFFFF_FFEF);
    expect_reg(A_STATUS, STATUS_RESET);

    // a commit needs its strobe
    write_reg(A_COMMAND, 32'h1, OKAY, 4'b1110);
    wait_cycles(300);
    expect_reg(A_STATUS, 32'h0, 32'hFFFF_0008);
    commit_and_settle(1);
    expect_reg(A_COMMAND, 32'h0);

    // PGOOD follows cal_pgood
    cal_pgood = 1'b1;
    wait_cycles(8);
    expect_reg(A_STATUS, 32'(1) << PGOOD, 32'(1) << PGOOD);

    // COEF writes are refused while the LMS engine may run
    write_reg(A_CTRL, ctrl_value(1'b0, 1'b0, 4));
    write_reg(coef_addr(2, SKEW), 32'h0000_0123, SLVERR);
    expect_reg(coef_addr(2, SKEW), 32'h0);
    write_reg(A_CTRL, ctrl_value(1'b1, 1'b0, 4));

    // a write and a read presented together: the write goes first
    collide(A_CTRL, ctrl_value(1'b1, 1'b0, 7), A_CTRL, data);
    ctrl_model = ctrl_value(1'b1, 1'b0, 7);
    if (data != ctrl_value(1'b1, 1'b0, 7)) error($sformatf("read beside a CTRL write returned 0x%08h", data));
    collide(coef_addr(12, C2), 32'h0000_0222, coef_addr(12, C2), data);
    if (data != 32'h0000_0222) error($sformatf("read beside a COEF write returned 0x%08h", data));
    master = coef_put(master, 12, C2, 32'h222);
    push_version(master, 1'b0);

    // channels apart and slow ready
    write_split(coef_addr(13, C2), 32'h0000_0333, 1'b0);
    write_split(coef_addr(14, C2), 32'h0000_0444, 1'b1);
    master = coef_put(master, 13, C2, 32'h333);
    master = coef_put(master, 14, C2, 32'h444);
    push_version(master, 1'b0);
    axi_slow_ready = 1'b1;
    for (int k = 0; k < 6; k++) expect_reg(coef_addr(13 + k % 2, C2), (k % 2 == 0) ? 32'h333 : 32'h444);
    for (int k = 0; k < 4; k++) write_coef(int'($urandom_range(15)), SKEW, int'($urandom_range(400)) - 200);
    axi_slow_ready = 1'b0;
    commit_and_settle(2);

    // commits during a refresh queue one more and merge the rest
    commit();
    write_reg(A_COMMAND, 32'h1);
    write_reg(A_COMMAND, 32'h1);
    poll_status(REFRESH_BUSY, 1'b0, 3000, seen);
    expect_reg(A_STATUS, {16'd4, 16'h0}, 32'hFFFF_0008);
    commit();
    expect_reg(A_STATUS, 32'h8, 32'h8);
    poll_status(REFRESH_BUSY, 1'b0, 3000, seen);
    expect_reg(A_STATUS, {16'd5, 16'h0}, 32'hFFFF_0008);

    // COEF writes during a refresh wait for its stream, so the commit carries no half-written set
    first = int'($urandom_range(700)) + 100;
    second = -first;
    commit();
    write_coef(0, OFFSET, first);
    commit_requested();
    write_coef(15, OFFSET, second);
    commit_requested();
    poll_status(REFRESH_BUSY, 1'b0, 3000, seen);
    wait_cycles(LATENCY + 8);
    $display("refresh beside two COEF writes carried set %0d of %0d to %0d", vers_base, latest_version() - 2, latest_version());
    commit();
    poll_status(REFRESH_BUSY, 1'b0, 3000, seen);
    wait_cycles(LATENCY + 8);
    if (vers_base != latest_version()) error("tiles do not hold the committed coefficients");
    expect_reg(A_STATUS, {16'd7, 16'h0}, 32'hFFFF_0008);
    wait_cycles(100);
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "gaps": test_gaps();
      "lms": test_lms();
      "offset": test_offset();
      "tone": test_tone();
      "region_reset": test_region_reset();
      "power": test_power();
      "resets": test_resets();
      "axi": test_axi();
      "vectors": test_vectors();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
