module scan_tb;
  localparam int LENGTH[2] = '{`CHAIN0_LENGTH, `CHAIN1_LENGTH};
  localparam int CYCLES = (LENGTH[0] > LENGTH[1] ? LENGTH[0] : LENGTH[1]) + 400;

  logic       clk = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic [1:0] pattern [CYCLES];
  int         errors = 0;
  int         checked = 0;

  tic_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_data    ('0),
    .in_valid   (1'b0),
    .in_bank    (1'b0),
    .cb_valid   (1'b0),
    .cb_bank    (1'b0),
    .cb_slice   ('0),
    .cb_index   ('0),
    .cb_data    ('0),
    .slice_group('0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .out_data   (),
    .out_valid  ()
  );

  // shift at 100 MHz
  always #5 clk = ~clk;

  // Each bit is driven after a falling edge and taken at the next rising edge,
  // so the bit driven in cycle n reaches scan_out in cycle n + LENGTH, inverted
  // once by every flop.
  initial begin
    logic [15:0] lfsr = 16'hACE1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 2; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[cycle - LENGTH[chain]][chain] ^ LENGTH[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
      end
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pattern[cycle] = lfsr[1:0];
      scan_in = lfsr[1:0];
    end

    $display("chains of %0d and %0d flops, %0d bits checked, %0d wrong", LENGTH[0], LENGTH[1], checked, errors);
    if (errors == 0 && checked > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end
endmodule
