`timescale 1ns/1ps

module power_cycle_tb;

`ifdef TIC_POLY_ORDER
  localparam int ORDER = `TIC_POLY_ORDER;
`else
  localparam int ORDER = 3;
`endif
  localparam int FLOPS = `ALWAYS_ON_FLOP_COUNT;
  localparam int CLAMPS = `CLAMP_COUNT;
  localparam int OUTPUTS = 446;
  localparam int RESET_CYCLES = 8;
  localparam int REGION_RESET_CYCLES = 16;
  localparam int ROUNDS = 2;

  localparam logic [11:0] A_CTRL = 12'h008;
  localparam logic [11:0] A_STEP = 12'h00C;
  localparam logic [11:0] A_COMMAND = 12'h010;
  localparam logic [11:0] A_STATUS = 12'h014;
  localparam logic [11:0] A_REGION = 12'h018;
  localparam logic [11:0] A_COEF = 12'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  // the VDD_CAL rail, read by the models of the region's cells
  logic vdd_cal = 1'b1;

  tic_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .jtx_data     (jtx_data),
    .jtx_valid    (jtx_valid),
    .s_axi_aclk   (axi_clk),
    .s_axi_aresetn(axi_resetn),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .cal_pgood    (cal_pgood),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [FLOPS-1:0]  flop_state;
  logic [CLAMPS-1:0] clamp_inputs;
  logic [CLAMPS-1:0] clamp_outputs;

  always_on_flops u_flops (.state(flop_state));

  region_clamps u_clamps (.inputs(clamp_inputs), .outputs(clamp_outputs));

  // clocks
  always #0.5 clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  // cycle count, phase and errors

  int    cycle = 0;
  string phase = "reset";
  int    errors = 0;
  int    flop_unknowns = 0;
  int    output_unknowns = 0;
  int    off_unknowns = 0;
  int    off_samples = 0;
  int    rail_rises = 0;
  int    rail_falls = 0;
  int    reset_edges = 0;
  int    pgood_low_cycles = 0;
  int    releases = 0;
  int    release_unknowns = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("ERROR at cycle %0d (%s): %s", cycle, phase, message);
    $fflush();
  endfunction

  // progress, for a run that takes minutes
  always @(posedge clk) begin
    if (cycle % 500 == 0) begin
      $display("cycle %0d (%s)", cycle, phase);
      $fflush();
    end
  end

  // names of the always-on flop outputs, as the netlist gives them
  string flop_name [FLOPS];

  initial begin
    string path;
    string line;
    int    file;
    if (!$value$plusargs("flops=%s", path)) $fatal(1, "no +flops= list");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int i = 0; i < FLOPS; i++) begin
      void'($fgets(line, file));
      flop_name[i] = line.substr(0, line.len() - 2);
    end
    $fclose(file);
  end

  string clamp_name [CLAMPS];

  initial begin
    string path;
    string line;
    int    file;
    if (!$value$plusargs("clamps=%s", path)) $fatal(1, "no +clamps= list");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int i = 0; i < CLAMPS; i++) begin
      void'($fgets(line, file));
      clamp_name[i] = line.substr(0, line.len() - 2);
    end
    $fclose(file);
  end

  // The power controller's registers and the tiles' offset words are found among the
  // always-on flops by name. A scan flop of the kit drives QN, so its level is inverted.
  function automatic int find(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
    end
    return -1;
  endfunction

  function automatic bit is_inverted(int index);
    string name;
    name = flop_name[index];
    return name.substr(name.len() - 2, name.len() - 1) == "QN";
  endfunction

  function automatic logic flop_level(int index);
    return is_inverted(index) ? ~flop_state[index] : flop_state[index];
  endfunction

  bit isolation_inverted;
  bit reset_inverted;
  bit clock_enable_inverted;

  int isolation_flop = -1;
  int reset_flop = -1;
  int clock_enable_flop = -1;
  int offset_flop [8][2][4][16];
  int offset_flops = 0;

  initial begin
    #1;
    foreach (offset_flop[t, b, s, k]) offset_flop[t][b][s][k] = -1;
    for (int i = 0; i < FLOPS; i++) begin
      int at;
      if (find(flop_name[i], "u_power_control") >= 0) begin
        if (find(flop_name[i], ".isolation$") >= 0) isolation_flop = i;
        if (find(flop_name[i], ".region_reset_n$") >= 0) reset_flop = i;
        if (find(flop_name[i], ".region_clock_enable$") >= 0) clock_enable_flop = i;
      end
      at = find(flop_name[i], "u_coefficient_bank.g_index[0].g_bank[");
      if (at >= 0) begin
        int tile;
        int bank;
        int slice;
        int bit_index;
        string name;
        string field;
        name = flop_name[i];
        tile = find(name, "u_tile");
        field = name.substr(at + 37, at + 37);
        bank = field.atoi();
        field = name.substr(at + 48, at + 48);
        slice = field.atoi();
        field = name.substr(at + 57, at + 58);
        bit_index = field.atoi();
        if (tile >= 0) begin
          field = name.substr(tile + 6, tile + 6);
          offset_flop[field.atoi()][bank][slice][bit_index] = i;
          offset_flops++;
        end
      end
    end
    if (isolation_flop < 0 || reset_flop < 0 || clock_enable_flop < 0)
      $fatal(1, "power controller registers not found among the always-on flops");
    isolation_inverted = is_inverted(isolation_flop);
    reset_inverted = is_inverted(reset_flop);
    clock_enable_inverted = is_inverted(clock_enable_flop);
    if (offset_flops != 8 * 2 * 4 * 16) $fatal(1, "%0d tile offset flops found, not %0d", offset_flops, 8 * 2 * 4 * 16);
  end

  wire isolation;
  wire region_reset_n;
  wire region_clock_enable;
  wire [7:0] tile_bank;

  assign isolation = flop_state[isolation_flop] ^ isolation_inverted;
  assign region_reset_n = flop_state[reset_flop] ^ reset_inverted;
  assign region_clock_enable = flop_state[clock_enable_flop] ^ clock_enable_inverted;

  assign tile_bank = {dut.u_tile7.in_bank, dut.u_tile6.in_bank, dut.u_tile5.in_bank, dut.u_tile4.in_bank,
                      dut.u_tile3.in_bank, dut.u_tile2.in_bank, dut.u_tile1.in_bank, dut.u_tile0.in_bank};

  function automatic logic [15:0] tile_offset(int tile, int slice);
    logic [15:0] value;
    for (int k = 0; k < 16; k++) value[k] = flop_level(offset_flop[tile][tile_bank[tile]][slice][k]);
    return value;
  endfunction

  task automatic report_clamps();
    for (int i = 0; i < CLAMPS; i++) begin
      if (clamp_outputs[i] !== 1'b0 && clamp_outputs[i] !== 1'b1) $display("clamp %s passes %b", clamp_name[i], clamp_outputs[i]);
    end
  endtask

  task automatic finish_run();
    $display("%0d cycles, %0d samples with VDD_CAL off, %0d always-on flop unknowns, %0d output unknowns, %0d of them with VDD_CAL off",
             cycle, off_samples, flop_unknowns, output_unknowns, off_unknowns);
    $display("VDD_CAL off %0d times and on %0d times, isolation released %0d times, %0d region outputs unknown at the releases",
             rail_falls, rail_rises, releases, release_unknowns);
    if (errors == 0) $display("POWER CYCLE PASS");
    else $display("POWER CYCLE FAIL: %0d errors", errors);
    $finish;
  endtask

  // unknown check
  // From the baseline on, every always-on flop and every output must hold 0 or 1 at every
  // falling edge of clk, which is half a cycle after each of them can change.
  logic [OUTPUTS-1:0] outputs;
  bit                 monitoring = 1'b0;

  assign outputs = {jtx_data, jtx_valid, awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid, scan_out};

  int first_unknown = -1;

  always @(negedge clk) begin
    if (monitoring && first_unknown < 0 && (^flop_state === 1'bx || ^outputs === 1'bx)) begin
      first_unknown = cycle;
      report_clamps();
    end
    if (first_unknown >= 0 && cycle > first_unknown + 20) begin
      $display("run stopped 20 cycles after the first unknown");
      finish_run();
    end
    if (monitoring && ^flop_state === 1'bx) begin
      for (int i = 0; i < FLOPS; i++) begin
        if (flop_state[i] !== 1'b0 && flop_state[i] !== 1'b1) begin
          flop_unknowns++;
          if (vdd_cal !== 1'b1) off_unknowns++;
          if (flop_unknowns <= 20) error($sformatf("always-on flop %s is %b", flop_name[i], flop_state[i]));
        end
      end
    end
    if (monitoring && ^outputs === 1'bx) begin
      output_unknowns++;
      if (vdd_cal !== 1'b1) off_unknowns++;
      if (output_unknowns <= 10) error($sformatf("an output port is unknown: %b", outputs));
    end
  end

  // while the rail is off every clamp input must be unknown and every clamp output low
  bit inputs_reported = 1'b0;
  bit outputs_reported = 1'b0;

  always @(negedge vdd_cal) begin
    inputs_reported = 1'b0;
    outputs_reported = 1'b0;
  end

  always @(negedge clk) begin
    if (vdd_cal === 1'b0) begin
      off_samples++;
      if (clamp_inputs !== {CLAMPS{1'bx}} && !inputs_reported) begin
        inputs_reported = 1'b1;
        error($sformatf("clamp inputs not all unknown with VDD_CAL off: %b", clamp_inputs));
      end
      if (clamp_outputs !== '0 && !outputs_reported) begin
        outputs_reported = 1'b1;
        error($sformatf("clamp outputs not all low with VDD_CAL off: %b", clamp_outputs));
        report_clamps();
      end
    end
  end

  // isolation against the rail, power-good and the region's reset
  // Isolation may open only after the region's reset has been held for 16 clocked edges
  // with the rail on, counted afresh from each rise of the rail, and must be closed while
  // the rail is off or 5 cycles after cal_pgood falls at the pin.

  always @(posedge vdd_cal) if (monitoring) rail_rises++;
  always @(negedge vdd_cal) begin
    if (monitoring) rail_falls++;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (vdd_cal === 1'b1 && region_reset_n === 1'b0 && region_clock_enable === 1'b1) reset_edges++;
    pgood_low_cycles = cal_pgood === 1'b1 ? 0 : pgood_low_cycles + 1;
  end

  logic last_isolation = 1'b1;

  always @(negedge clk) begin
    if (monitoring && isolation !== 1'b1 && vdd_cal !== 1'b1) error("isolation open with VDD_CAL off");
    if (monitoring && isolation !== 1'b1 && pgood_low_cycles > 5)
      error($sformatf("isolation open %0d cycles after cal_pgood fell", pgood_low_cycles));
    if (monitoring && region_reset_n !== 1'b0 && pgood_low_cycles > 5)
      error($sformatf("region reset not asserted %0d cycles after cal_pgood fell", pgood_low_cycles));
    if (last_isolation === 1'b1 && isolation === 1'b0) begin
      if (monitoring) releases++;
      for (int i = 0; i < CLAMPS; i++) if (clamp_inputs[i] !== 1'b0 && clamp_inputs[i] !== 1'b1) release_unknowns++;
      $display("cycle %0d: isolation released after %0d reset edges", cycle, reset_edges);
      if (reset_edges < REGION_RESET_CYCLES)
        error($sformatf("isolation released after %0d reset edges of the region since VDD_CAL came up", reset_edges));
      if (region_reset_n !== 1'b1) error("isolation released with the region still in reset");
    end
    last_isolation = isolation;
  end

  // Converter words carry a per-slice offset with noise. Each word is held for 8 cycles,
  // so that the tiles switch less and the gate-level run stays within minutes.
  always @(negedge clk) begin
    if (cycle % 8 == 0) begin
      for (int p = 0; p < 32; p++) begin
        int x;
        x = 4 * ((3 * (p % 16)) % 7 - 3) + int'($urandom % 9) - 4;
        adc_data[10 * p +: 10] = 10'(x + 512);
      end
    end
    adc_valid = 1'b1;
  end

  // AXI master, driving just after a rising edge of axi_clk and sampling just before the next

  task automatic drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  int accept_cycle = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want = OKAY);
    int waited;
    drive_point();
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!(awready === 1'b1 && wready === 1'b1) && waited < 200);
    accept_cycle = cycle + 1;
    drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (bvalid !== 1'b1 && waited < 200);
    if (waited >= 200) error($sformatf("write of 0x%03h got no response", address));
    else if (bresp !== want) error($sformatf("write of 0x%03h responded %b", address, bresp));
    drive_point();
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    int waited;
    drive_point();
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (arready !== 1'b1 && waited < 200);
    drive_point();
    arvalid = 1'b0;
    rready = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (rvalid !== 1'b1 && waited < 200);
    data = rdata;
    if (waited >= 200) error($sformatf("read of 0x%03h got no response", address));
    else if (rresp !== want) error($sformatf("read of 0x%03h responded %b", address, rresp));
    drive_point();
    rready = 1'b0;
  endtask

  function automatic logic [31:0] ctrl(bit freeze, bit cal_on);
    return {20'h0, 4'd0, 6'h0, cal_on, freeze};
  endfunction

  task automatic wait_status(int bit_index, int limit, output int seen);
    logic [31:0] data;
    int start;
    start = cycle;
    seen = -1;
    while (cycle - start < limit) begin
      read(A_STATUS, data);
      if (data[bit_index] === 1'b1) begin
        seen = cycle;
        return;
      end
    end
    error($sformatf("STATUS bit %0d not set within %0d cycles", bit_index, limit));
  endtask

  // waits for UPDATE_COUNT to reach a count and STATUS.COMMIT_COUNT to pass a value
  task automatic wait_update(int updates, int commits_above, int limit);
    logic [31:0] region;
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read(A_REGION, region);
      read(A_STATUS, status);
      if (region[31:16] !== 16'bx && int'(region[31:16]) >= updates &&
          status[31:16] !== 16'bx && int'(status[31:16]) > commits_above && status[3] === 1'b0) begin
        $display("cycle %0d: UPDATE_COUNT %0d, COMMIT_COUNT %0d", cycle, region[31:16], status[31:16]);
        return;
      end
      if (cycle - start > limit) begin
        error($sformatf("no update within %0d cycles: REGION_STATUS 0x%08h, STATUS 0x%08h", limit, region, status));
        return;
      end
      repeat (50) @(negedge clk);
    end
  endtask

  task automatic read_offsets(output logic [255:0] offsets);
    logic [31:0] data;
    for (int s = 0; s < 16; s++) begin
      read(12'(A_COEF + 32 * s), data);
      offsets[16 * s +: 16] = data[15:0];
    end
  endtask

  task automatic wait_region_reset(int limit);
    int start;
    start = cycle;
    while (!(region_clock_enable === 1'b1 && region_reset_n === 1'b0) && cycle - start < limit) @(negedge clk);
    if (cycle - start >= limit) error($sformatf("the region's reset did not start within %0d cycles", limit));
  endtask

  // every tile's active bank must hold the master copy's offsets of its slice group
  task automatic check_tiles(input logic [255:0] offsets, input int round);
    logic [31:0] status;
    int wrong;
    for (int attempt = 0; attempt < 2; attempt++) begin
      wrong = 0;
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 4; s++) begin
          if (tile_offset(t, s) !== offsets[16 * (4 * (t % 4) + s) +: 16]) begin
            wrong++;
            if (attempt == 1) error($sformatf("tile %0d slice %0d offset 0x%04h, master copy 0x%04h after power-up %0d",
                                              t, 4 * (t % 4) + s, tile_offset(t, s), offsets[16 * (4 * (t % 4) + s) +: 16], round));
          end
        end
      end
      if (wrong == 0) break;
      // a later update may have moved the master copy meanwhile
      read(A_STATUS, status);
      repeat (200) @(negedge clk);
      read_offsets(offsets);
    end
    if (wrong == 0) $display("cycle %0d: all 8 tiles hold the updated offsets after power-up %0d", cycle, round);
  endtask

  task automatic baseline();
    int unknown;
    unknown = 0;
    for (int i = 0; i < FLOPS; i++) begin
      if (flop_state[i] !== 1'b0 && flop_state[i] !== 1'b1) begin
        unknown++;
        if (unknown <= 20) error($sformatf("always-on flop %s is %b at the baseline", flop_name[i], flop_state[i]));
      end
    end
    if (^outputs === 1'bx) error("an output port is unknown at the baseline");
    $display("cycle %0d: baseline with %0d of %0d always-on flops unknown", cycle, unknown, FLOPS);
    if (errors > 0) begin
      report_clamps();
      $display("the power cycle was not run, since the block failed before it");
      finish_run();
    end
    monitoring = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic [255:0] old_offsets;
    logic [255:0] new_offsets;
    int seen;
    int commits;
    int changed;

    if (FLOPS < 1000) $fatal(1, "only %0d always-on flops found", FLOPS);
    if (CLAMPS < 1) $fatal(1, "no isolation clamp found");
`ifdef CAL_RANDOM_STATE
    $display("region flops and SRAMs come up at random levels");
`else
    $display("region flops and SRAMs come up unknown");
`endif

    // both resets at their minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_resetn = 1'b1;

    // calibration on at the shortest epoch, with legal steps
    phase = "on";
    write(A_STEP, 32'h1E16_1404);
    write(A_CTRL, ctrl(1'b0, 1'b1));
    wait_status(0, 200, seen);
    wait_update(1, 0, 3000);
    read(A_STATUS, data);
    baseline();

    for (int round = 1; round <= ROUNDS; round++) begin
      // power-down: CAL_ON cleared with FREEZE set, CAL_OFF within 200 cycles
      phase = "power-down";
      write(A_CTRL, ctrl(1'b1, 1'b0));
      seen = accept_cycle;
      wait_status(1, 260, seen);
      if (seen > accept_cycle + 200 + 10) error($sformatf("CAL_OFF %0d cycles after the CTRL write", seen - accept_cycle));
      read_offsets(old_offsets);

      // rail off: power-good falls first, then the rail
      phase = "off";
      cal_pgood = 1'b0;
      repeat (5) @(posedge clk);
      vdd_cal = 1'b0;
      $display("cycle %0d: VDD_CAL off (round %0d)", cycle, round);

      // the master copy and the refresh keep working with the region off
      read(A_REGION, data, SLVERR);
      if (data !== '0) error($sformatf("REGION_STATUS read 0x%08h while isolated", data));
      write(A_COMMAND, 32'h1);
      repeat (200) @(negedge clk);
      read(A_STATUS, data);
      if (data[3:0] !== 4'b0010) error($sformatf("STATUS 0x%08h with the region off", data));
      commits = int'(data[31:16]);
      write(A_CTRL, ctrl(1'b1, 1'b1));
      repeat (200) @(negedge clk);
      read(A_STATUS, data);
      if (data[2:0] !== 3'b010) error($sformatf("STATUS 0x%08h before cal_pgood", data));

      // power-up: the rail, then power-good, the region's reset and the isolation release
      phase = "power-up";
      vdd_cal = 1'b1;
      repeat (20) @(posedge clk);
      cal_pgood = 1'b1;
      $display("cycle %0d: VDD_CAL on (round %0d)", cycle, round);

      // In the second round power-good falls while the region is held in reset with the
      // power-up requested, and the rail dips. The region must stay isolated and start
      // its reset again once power-good returns.
      if (round == 2) begin
        phase = "pgood-fault";
        wait_region_reset(100);
        repeat (4) @(posedge clk);
        cal_pgood = 1'b0;
        $display("cycle %0d: cal_pgood falls during the power-up", cycle);
        repeat (8) @(posedge clk);
        if (isolation !== 1'b1 || region_reset_n !== 1'b0 || region_clock_enable !== 1'b0)
          error($sformatf("8 cycles after cal_pgood fell: isolation %b, region reset_n %b, region clock enable %b",
                          isolation, region_reset_n, region_clock_enable));
        vdd_cal = 1'b0;
        $display("cycle %0d: VDD_CAL off for 100 cycles", cycle);
        repeat (100) @(posedge clk);
        read(A_STATUS, data);
        if (data[2:0] !== 3'b010) error($sformatf("STATUS 0x%08h while cal_pgood is low", data));
        vdd_cal = 1'b1;
        repeat (20) @(posedge clk);
        cal_pgood = 1'b1;
        $display("cycle %0d: VDD_CAL on again", cycle);
        phase = "power-up";
      end

      wait_status(0, 200, seen);
      read(A_REGION, data);
      if (data !== '0) error($sformatf("REGION_STATUS 0x%08h after the region's reset", data));

      // updates resume once FREEZE is cleared, and reach every tile
      phase = "resumed";
      write(A_CTRL, ctrl(1'b0, 1'b1));
      wait_update(1, commits, 3000);
      read_offsets(new_offsets);
      changed = 0;
      for (int s = 0; s < 16; s++) if (new_offsets[16 * s +: 16] !== old_offsets[16 * s +: 16]) changed++;
      $display("%0d of 16 offsets changed by the update after power-up %0d", changed, round);
      if (changed == 0) error("no offset in the master copy changed after power-up");
      check_tiles(new_offsets, round);
      if (errors > 0) begin
        $display("run stopped after round %0d", round);
        finish_run();
      end
    end

    repeat (100) @(negedge clk);
    if (rail_falls < ROUNDS || rail_rises < ROUNDS) error($sformatf("VDD_CAL went off %0d times and on %0d times", rail_falls, rail_rises));
    if (releases < ROUNDS) error($sformatf("isolation released %0d times after the baseline", releases));
    if (off_samples < 200) error("too few samples with VDD_CAL off");
    finish_run();
  end

  initial begin
    #25us;
    error("time-out");
    finish_run();
  end

endmodule
