module tic_position #(
  parameter int POLY_ORDER = tic_pkg::POLY_ORDER,
  parameter int BANK_STAGES = 4
) (
  input  logic                             clk,
  input  logic [4:0][9:0]                  code,
  input  logic [BANK_STAGES:1]             bank,
  input  logic [1:0][POLY_ORDER+1:0][15:0] coefficient,
  output logic [11:0]                      sample
);

  localparam int LAST_TREE = 3 + 2 * POLY_ORDER;

  function automatic logic [15:0] saturate_16(input logic [19:0] value);
    if (value[19:15] == {5{value[19]}}) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [11:0] saturate_12(input logic [14:0] value);
    if (value[14:11] == {4{value[14]}}) begin
      return value[11:0];
    end
    return value[14] ? 12'h800 : 12'h7ff;
  endfunction

  // offset and differentiator
  logic signed [14:0] lane [5];
  logic [15:0]        offset;
  logic signed [16:0] scaled;
  logic signed [16:0] offset_error;
  logic signed [14:0] derivative;

  for (genvar tap = 0; tap < 5; tap++) begin : g_tap
    assign lane[tap] = 15'($signed(code[tap]));
  end

  assign offset = bank[1] ? coefficient[1][tic_pkg::IDX_OFFSET] : coefficient[0][tic_pkg::IDX_OFFSET];
  assign scaled = {code[2][9], code[2], 6'b0};

  always_ff @(posedge clk) begin
    offset_error <= scaled - 17'($signed(offset));
    derivative <= lane[0] - lane[4] + ((lane[3] - lane[1]) <<< 3);
  end

  // The coefficients that feed a product tree are selected by bank one stage early and
  // registered, to keep the bank select fanout out of the tree stages.
  logic [15:0] gain;
  logic [15:0] skew;

  always_ff @(posedge clk) begin
    gain <= bank[1] ? coefficient[1][tic_pkg::IDX_GAIN] : coefficient[0][tic_pkg::IDX_GAIN];
    skew <= bank[1] ? coefficient[1][tic_pkg::IDX_SKEW] : coefficient[0][tic_pkg::IDX_SKEW];
  end

  // gain and skew products
  // The widths hold the true ranges (|g e| < 2^31, |k d| < 2^29 because |d| <= 9207),
  // so the carry-save pairs can wrap without changing the sum.
  logic [31:0] gain_tree_sum;
  logic [31:0] gain_tree_carry;
  logic [29:0] skew_tree_sum;
  logic [29:0] skew_tree_carry;

  // The gain, skew and first Horner trees recode the coefficient, which holds
  // still, so that its zero digits give rows that don't toggle. The last step
  // recodes the sample, since h1 crosses 2^15 with the sample's sign.
  tic_product_tree #(
    .MULTIPLICAND_WIDTH(17),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (32)
  ) u_gain_tree (
    .multiplicand(offset_error),
    .multiplier  (gain),
    .addend      (32'd16384),
    .sum         (gain_tree_sum),
    .carry       (gain_tree_carry)
  );

  tic_product_tree #(
    .MULTIPLICAND_WIDTH(15),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (30)
  ) u_skew_tree (
    .multiplicand(derivative),
    .multiplier  (skew),
    .addend      ('0),
    .sum         (skew_tree_sum),
    .carry       (skew_tree_carry)
  );

  logic [31:0] gain_sum;
  logic [31:0] gain_carry;
  logic [29:0] skew_sum;
  logic [29:0] skew_carry;

  always_ff @(posedge clk) begin
    gain_sum <= gain_tree_sum;
    gain_carry <= gain_tree_carry;
    skew_sum <= skew_tree_sum;
    skew_carry <= skew_tree_carry;
  end

  // The skew term is added at weight 32, so the low five bits of the gain product
  // cannot carry and are not kept.
  logic [31:0] gain_total;
  logic [29:0] gain_product;
  logic [29:0] skew_product;

  assign gain_total = gain_sum + gain_carry;

  always_ff @(posedge clk) begin
    gain_product <= 30'($signed(gain_total[31:5]));
    skew_product <= skew_sum + skew_carry;
  end

  // skew add, round and saturate
  logic [29:0] corrected_total;
  logic [15:0] corrected [5:LAST_TREE];

  assign corrected_total = gain_product + skew_product;

  always_ff @(posedge clk) begin
    corrected[5] <= saturate_16(corrected_total[29:10]);
    for (int stage = 6; stage <= LAST_TREE; stage++) begin
      corrected[stage] <= corrected[stage-1];
    end
  end

  // horner steps
  for (genvar step = 1; step <= POLY_ORDER; step++) begin : g_step
    localparam bit INNER = step <= POLY_ORDER - 2;
    localparam bit LAST = step == POLY_ORDER;
    localparam int MULTIPLICAND_WIDTH = LAST ? 18 : 16;
    localparam int WIDTH = LAST ? 33 : 32;
    localparam int RESULT_WIDTH = INNER ? 16 : LAST ? 15 : 17;

    logic [MULTIPLICAND_WIDTH-1:0] operand;
    logic [WIDTH-1:0]              addend;
    logic [WIDTH-1:0]              tree_sum;
    logic [WIDTH-1:0]              tree_carry;
    logic [WIDTH-1:0]              partial_sum;
    logic [WIDTH-1:0]              partial_carry;
    logic [WIDTH-1:0]              total;
    logic [RESULT_WIDTH-1:0]       result;

    if (step == 1) begin : g_leading
      logic [15:0] leading;

      always_ff @(posedge clk) begin
        leading <= bank[4] ? coefficient[1][POLY_ORDER+1] : coefficient[0][POLY_ORDER+1];
      end

      assign operand = leading;
    end else if (LAST) begin : g_unsigned
      assign operand = {1'b0, g_step[step-1].result};
    end else begin : g_chained
      assign operand = g_step[step-1].result;
    end

    // the coefficient enters at weight 2^15 and the rounding half at 2^14
    if (INNER) begin : g_coefficient
      logic [15:0] term;

      always_ff @(posedge clk) begin
        term <= bank[2+2*step] ? coefficient[1][POLY_ORDER+1-step] : coefficient[0][POLY_ORDER+1-step];
      end

      assign addend = {term[15], term, 15'd16384};
    end else if (LAST) begin : g_product_rounding
      assign addend = 33'd131072;
    end else begin : g_one_plus
      assign addend = 32'h4000_4000;
    end

    // the leading coefficient is recoded, a chained result is not
    if (step == 1) begin : g_recode_coefficient
      tic_product_tree #(
        .MULTIPLICAND_WIDTH(16),
        .MULTIPLIER_WIDTH  (MULTIPLICAND_WIDTH),
        .WIDTH             (WIDTH)
      ) u_tree (
        .multiplicand(corrected[3+2*step]),
        .multiplier  (operand),
        .addend      (addend),
        .sum         (tree_sum),
        .carry       (tree_carry)
      );
    end else begin : g_recode_sample
      tic_product_tree #(
        .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
        .MULTIPLIER_WIDTH  (16),
        .WIDTH             (WIDTH)
      ) u_tree (
        .multiplicand(operand),
        .multiplier  (corrected[3+2*step]),
        .addend      (addend),
        .sum         (tree_sum),
        .carry       (tree_carry)
      );
    end

    always_ff @(posedge clk) begin
      partial_sum <= tree_sum;
      partial_carry <= tree_carry;
    end

    assign total = partial_sum + partial_carry;

    // h1 = 32768 + rnd(v h, 15) lies in 0 to 65536 and is kept unsigned
    if (INNER) begin : g_inner_result
      always_ff @(posedge clk) begin
        result <= saturate_16(20'($signed(total[31:15])));
      end
    end else if (LAST) begin : g_product_result
      always_ff @(posedge clk) begin
        result <= total[32:18];
      end
    end else begin : g_one_plus_result
      always_ff @(posedge clk) begin
        result <= total[31:15];
      end
    end
  end

  // output saturation
  always_ff @(posedge clk) begin
    sample <= saturate_12(g_step[POLY_ORDER].result);
  end

endmodule
