module scan_top_tb;
  localparam int CHAINS = 20;
  localparam int REGION_CHAIN = 19;
  localparam int PATTERN = 1000;

  // chains 2k and 2k+1 run through tile k
  function automatic int length(int chain);
    case (chain)
      16:      return `CHAIN16_LENGTH;
      17:      return `CHAIN17_LENGTH;
      18:      return `CHAIN18_LENGTH;
      19:      return `CHAIN19_LENGTH;
      default: return chain % 2 ? `TILE_CHAIN1_LENGTH : `TILE_CHAIN0_LENGTH;
    endcase
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length(chain) > result)
        result = length(chain);
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  // The region chain takes ones for the first half of its checked bits. Were
  // the clamp enable to follow the isolation register instead of scan_en, the
  // random bits shifting through that register would then show at
  // scan_out[19].
  localparam int ONES = (CYCLES - length(REGION_CHAIN)) / 2;

  logic              clk = 1'b0;
  logic              axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                checked [CHAINS];
  int                errors [CHAINS];

  // Resets are held inactive. Both are synchronous and reach the flops only
  // through D, which scan_en bypasses.
  tic_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .adc_data     ('0),
    .adc_valid    (1'b0),
    .jtx_data     (),
    .jtx_valid    (),
    .s_axi_aclk   (axi_clk),
    .s_axi_aresetn(1'b1),
    .s_axi_awaddr ('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  ('0),
    .s_axi_wstrb  ('0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr ('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .cal_pgood    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // shift at 100 MHz on both clocks, rising edges together
  always #5 clk = ~clk;
  always #5 axi_clk = ~axi_clk;

  // Each bit is driven after a falling edge and taken at the next rising
  // edge, so the bit driven in cycle n reaches scan_out in cycle n + length,
  // inverted once by every flop.
  initial begin
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
    int          failed = 0;
    int          shown = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length(chain)) begin
          logic expected;
          expected = pattern[cycle - length(chain)][chain] ^ length(chain) % 2;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (shown < 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            shown++;
            errors[chain]++;
          end
        end
      end

      // xorshift64, one bit of the state for each chain
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      pattern[cycle] = state[CHAINS-1:0];
      if (cycle < ONES)
        pattern[cycle][REGION_CHAIN] = 1'b1;
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string inversion;
      string verdict;
      inversion = length(chain) % 2 ? "inverted" : "not inverted";
      verdict = errors[chain] == 0 && checked[chain] >= PATTERN ? "PASS" : "FAIL";
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %s", chain, length(chain), inversion,
               checked[chain], errors[chain], verdict);
      if (verdict == "FAIL")
        failed++;
    end
    $display("%0d cycles, %0d of %0d chains failed", CYCLES, failed, CHAINS);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end
endmodule
