module tic_tile_latency_tb;

  localparam int ORDER = tic_pkg::POLY_ORDER;
  localparam int EXPECTED = 7 + 2 * ORDER;
  localparam int GROUP = 2;
  localparam int WORDS = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_bank = 1'b0;
  logic        cb_valid = 1'b0;
  logic        cb_bank = 1'b0;
  logic [3:0]  cb_slice = '0;
  logic [2:0]  cb_index = '0;
  logic [15:0] cb_data = '0;
  logic [1:0]  scan_out;
  logic [47:0] out_data;
  logic        out_valid;

  tic_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_bank     (in_bank),
    .cb_valid    (cb_valid),
    .cb_bank     (cb_bank),
    .cb_slice    (cb_slice),
    .cb_index    (cb_index),
    .cb_data     (cb_data),
    .slice_group (2'(GROUP)),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("TILE ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // with identity gain and a bank-1 offset of 64 (j + 1), lane j leaves as 4x - 4 (j + 1)
  function automatic int expected_lane(logic [79:0] data, bit valid, bit bank, int j);
    int x;
    int y;
    if (!valid) return 0;
    x = int'($signed(data[10 * (j + 2) +: 10]));
    y = 4 * x - (bank ? 4 * (j + 1) : 0);
    if (y < -2048) y = -2048;
    if (y > 2047) y = 2047;
    return y;
  endfunction

  task automatic bus_write(bit bank, int slice, int index, int value);
    @(negedge clk);
    cb_valid = 1'b1;
    cb_bank = bank;
    cb_slice = 4'(slice);
    cb_index = 3'(index);
    cb_data = 16'(value);
    @(negedge clk);
    cb_valid = 1'b0;
  endtask

  logic [79:0] sent_data [longint];
  bit          sent_valid [longint];
  bit          sent_bank [longint];
  int          first_seen [4];
  int          latency = 0;

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // bank 1 offsets for this tile's slices; writes for another group must be ignored
    for (int j = 0; j < 4; j++) begin
      bus_write(1'b1, 4 * ((GROUP + 1) % 4) + j, 0, 1000);
      bus_write(1'b1, 4 * GROUP + j, 0, 64 * (j + 1));
    end

    // one word between invalid ones: every lane must leave on the same cycle
    repeat (30) @(negedge clk);
    for (int i = 0; i < 8; i++) in_data[10 * i +: 10] = 10'(37 * (i + 1));
    in_valid = 1'b1;
    sent_data[cycle + 1] = in_data;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
    for (int j = 0; j < 4; j++) first_seen[j] = -1;
    // k negedges after the one that follows the sampling edge, so the receiver samples at k + 1
    for (int k = 1; k <= 30; k++) begin
      @(negedge clk);
      for (int j = 0; j < 4; j++) begin
        if (first_seen[j] < 0 && out_data[12 * j +: 12] != '0) first_seen[j] = k + 1;
      end
      if (out_valid && latency == 0) latency = k + 1;
    end
    $display("tile latency at POLY_ORDER %0d: %0d cycles (lanes %0d %0d %0d %0d)", ORDER, latency,
             first_seen[0], first_seen[1], first_seen[2], first_seen[3]);
    for (int j = 0; j < 4; j++) begin
      if (first_seen[j] != latency) error($sformatf("lane %0d left after %0d cycles", j, first_seen[j]));
    end
    if (latency != EXPECTED) error($sformatf("latency %0d, expected 7 + 2N = %0d", latency, EXPECTED));
    if (latency > 15) error("latency above 15 cycles");

    // random words, gaps and banks, checked on every lane at that latency
    sent_data.delete();
    fork
      for (int k = 0; k < WORDS; k++) begin
        @(negedge clk);
        in_data = {$urandom, $urandom, $urandom};
        in_valid = $urandom_range(3) != 0;
        in_bank = $urandom_range(1);
        sent_data[cycle + 1] = in_data;
        sent_valid[cycle + 1] = in_valid;
        sent_bank[cycle + 1] = in_bank;
      end
      begin
        repeat (latency + 2) @(negedge clk);
        repeat (WORDS - 4) begin
          @(negedge clk);
          check_word(cycle - latency + 1);
        end
      end
    join

    if (errors == 0) $display("TILE PASS");
    else $display("TILE FAIL: %0d errors", errors);
    $finish;
  end

  task automatic check_word(longint sampled);
    int want;
    if (!sent_data.exists(sampled)) return;
    if (out_valid != sent_valid[sampled]) error($sformatf("out_valid %0b for a word with in_valid %0b", out_valid, sent_valid[sampled]));
    for (int j = 0; j < 4; j++) begin
      want = expected_lane(sent_data[sampled], sent_valid[sampled], sent_bank[sampled], j);
      if (int'($signed(out_data[12 * j +: 12])) != want) begin
        error($sformatf("lane %0d gave %0d, expected %0d", j, $signed(out_data[12 * j +: 12]), want));
      end
    end
  endtask

  initial begin
    #100000;
    $display("TILE FAIL: watchdog");
    $finish;
  end

endmodule
