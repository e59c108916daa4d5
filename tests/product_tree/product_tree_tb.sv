// Product trees of the tile in each configuration that tic_position uses:
// corner operands and 20,000 random pairs, each sum and carry pair against
// the product modulo 2^WIDTH. Each pair also checks that a Booth digit of -0
// (window 111) leaves its row quiet (negative 0, design review R18), which
// the product cannot show, since such a row adds zero either way.
module product_tree_tb;
  // gain: 17 x 16 -> 32, skew 15 x 16 -> 30, step1 16 x 16 -> 32, step2 16 x 18 -> 33
  logic [16:0] g_mc; logic [15:0] g_mp; logic [31:0] g_s, g_c;
  logic [14:0] k_mc; logic [15:0] k_mp; logic [29:0] k_s, k_c;
  logic [15:0] a_mc; logic [15:0] a_mp; logic [31:0] a_s, a_c;
  logic [17:0] b_mc; logic [15:0] b_mp; logic [32:0] b_s, b_c;
  tic_product_tree #(17,16,32) ug(.multiplicand(g_mc),.multiplier(g_mp),.addend(32'd16384),.sum(g_s),.carry(g_c));
  tic_product_tree #(15,16,30) uk(.multiplicand(k_mc),.multiplier(k_mp),.addend(30'd0),.sum(k_s),.carry(k_c));
  tic_product_tree #(16,16,32) ua(.multiplicand(a_mc),.multiplier(a_mp),.addend(32'h40004000),.sum(a_s),.carry(a_c));
  tic_product_tree #(18,16,33) ub(.multiplicand(b_mc),.multiplier(b_mp),.addend(33'd131072),.sum(b_s),.carry(b_c));
  integer errs = 0, n = 0;
  longint e, got;
  task check;
    e = $signed(g_mc) * $signed(g_mp) + 16384; got = 32'(g_s + g_c);
    if (32'(e) !== 32'(got)) begin errs++; if (errs<10) $display("gain %0d x %0d: %h vs %h", $signed(g_mc), $signed(g_mp), 32'(e), 32'(got)); end
    e = $signed(k_mc) * $signed(k_mp); got = 30'(k_s + k_c);
    if (30'(e) !== 30'(got)) begin errs++; if (errs<10) $display("skew %0d x %0d", $signed(k_mc), $signed(k_mp)); end
    e = $signed(a_mc) * $signed(a_mp) + 64'sd1073758208; got = 32'(a_s + a_c);
    if (32'(e) !== 32'(got)) begin errs++; if (errs<10) $display("step1 %0d x %0d", $signed(a_mc), $signed(a_mp)); end
    e = $signed({1'b0,b_mc[16:0]}) * $signed(b_mp) + 131072; got = 33'(b_s + b_c);
    if (33'(e) !== 33'(got)) begin errs++; if (errs<10) $display("step2 %0d x %0d", $signed(b_mc), b_mp); end
    quiet();
    n++;
  endtask
  task quiet;
    for (int d = 0; d < 9; d++) begin
      if (d < 8 && ug.window[2*d +: 3] == 3'b111 && ug.negative[d] !== 1'b0) begin errs++; if (errs<10) $display("gain: digit %0d of -0 not quiet", d); end
      if (d < 8 && uk.window[2*d +: 3] == 3'b111 && uk.negative[d] !== 1'b0) begin errs++; if (errs<10) $display("skew: digit %0d of -0 not quiet", d); end
      if (d < 8 && ua.window[2*d +: 3] == 3'b111 && ua.negative[d] !== 1'b0) begin errs++; if (errs<10) $display("step1: digit %0d of -0 not quiet", d); end
      if (d < 8 && ub.window[2*d +: 3] == 3'b111 && ub.negative[d] !== 1'b0) begin errs++; if (errs<10) $display("step2: digit %0d of -0 not quiet", d); end
    end
  endtask
  longint c17[] = '{-65536,-65535,-32768,-1,0,1,32767,65471,65472,65535};
  longint c16[] = '{-32768,-32767,-16384,-1,0,1,16384,16385,32767};
  longint c15[] = '{-16384,-9207,-1,0,1,9207,16383};
  longint h[]   = '{0,1,32767,32768,32769,49152,65535,65536,131071};
  initial begin
    foreach (c17[i]) foreach (c16[j]) begin g_mc=c17[i]; g_mp=c16[j]; k_mc=0;k_mp=0;a_mc=0;a_mp=0;b_mc=0;b_mp=0; #1 check(); end
    foreach (c15[i]) foreach (c16[j]) begin k_mc=c15[i]; k_mp=c16[j]; #1 check(); end
    foreach (c16[i]) foreach (c16[j]) begin a_mc=c16[i]; a_mp=c16[j]; #1 check(); end
    foreach (c16[i]) foreach (h[j]) begin b_mp=c16[i]; b_mc=h[j] & 18'h1ffff; #1 check(); end
    repeat (20000) begin
      g_mc=$urandom; g_mp=$urandom; k_mc=$urandom; k_mp=$urandom; a_mc=$urandom; a_mp=$urandom; b_mp=$urandom; b_mc=$urandom & 18'h1ffff;
      #1 check();
    end
    $display("checked %0d, errors %0d", n, errs);
    // gain tree at -65536 x -32768: wraps
    g_mc=-65536; g_mp=-32768; #1 $display("gain -65536 x -32768 + 16384 -> %h (true %0d)", 32'(g_s+g_c), 64'sd2147483648+16384);
    b_mp=-32768; b_mc=65536; #1 $display("step2 -32768 x 65536 + 2^17 -> %h, [32:18] %0d", 33'(b_s+b_c), $signed(15'((33'(b_s+b_c))>>18)));
    $finish;
  end
endmodule
