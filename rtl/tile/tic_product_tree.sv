module tic_product_tree #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [WIDTH-1:0]              addend,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = DIGITS + 2;

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Each row is stored with its sign bit inverted, which adds 2^(ROW_WIDTH-1) at the row's
  // weight. This constant takes those offsets back, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total -= WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit);
    end
    return total;
  endfunction

  // radix-4 booth recoding
  logic [2*DIGITS:0]     window;
  logic [ROW_WIDTH-1:0]  single;
  logic [ROW_WIDTH-1:0]  double;
  logic [DIGITS-1:0]     negative;
  logic [WIDTH-1:0]      placed [DIGITS];

  assign window = {(2 * DIGITS)'($signed(multiplier)), 1'b0};
  assign single = ROW_WIDTH'($signed(multiplicand));
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]           bits;
    logic                 one;
    logic                 two;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;

    assign bits = window[2*digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    // a digit of -0 (111) counts as +0, so that its row stays quiet
    assign negative[digit] = bits[2] & ~(bits[1] & bits[0]);

    assign magnitude = ({ROW_WIDTH{one}} & single) | ({ROW_WIDTH{two}} & double);
    assign row = magnitude ^ {ROW_WIDTH{negative[digit]}};
    assign placed[digit] = WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * digit);
  end

  // wallace reduction, three rows to two at each level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] row [rows_at(level)];

    if (level == 0) begin : g_rows
      // the negation bit of each digit fills a free column of the next row
      assign row[0] = sign_correction() + (WIDTH'(negative[DIGITS-1]) << (2 * (DIGITS - 1)));
      assign row[1] = addend;
      assign row[2] = placed[0];
      for (genvar digit = 1; digit < DIGITS; digit++) begin : g_digit
        assign row[2+digit] = placed[digit] | (WIDTH'(negative[digit-1]) << (2 * (digit - 1)));
      end
    end else begin : g_compress
      localparam int INPUTS = rows_at(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        tic_carry_save_adder #(
          .WIDTH(WIDTH)
        ) u_adder (
          .first (g_level[level-1].row[3*group]),
          .second(g_level[level-1].row[3*group+1]),
          .third (g_level[level-1].row[3*group+2]),
          .sum   (row[2*group]),
          .carry (row[2*group+1])
        );
      end

      for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
        assign row[rest-GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
