module tic_input_stage (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [319:0]         adc_data,
  input  logic                 adc_valid,
  output logic [7:0][7:0][9:0] tile_data,
  output logic                 tile_valid
);

  // input register, offset binary to two's complement
  logic [7:0][3:0][9:0] code;
  logic                 code_valid;

  always_ff @(posedge clk) begin
    code <= adc_data ^ {32{10'h200}};
  end

  // look-ahead register
  logic [7:0][3:0][9:0] ahead;
  logic                 ahead_valid;

  always_ff @(posedge clk) begin
    ahead <= code;
  end

  // row registers, where an invalid word becomes zero codes
  logic [7:0][3:0][9:0] current;

  always_ff @(posedge clk) begin
    current <= ahead_valid ? ahead : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      ahead_valid <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      code_valid <= adc_valid;
      ahead_valid <= code_valid;
      tile_valid <= ahead_valid;
    end
  end

  // wrap registers at their destination rows
  // Positions 30 and 31 of the previous word go north to tile 0, and positions 0 and 1
  // of the next word go south to tile 7, each in one cycle over the column. The south
  // wrap zeroes its codes itself, so it is no copy of the look-ahead register and
  // synthesis cannot merge the two and move it back to row 0.
  logic [1:0][9:0] wrap_previous;
  logic [1:0][9:0] wrap_next;

  always_ff @(posedge clk) begin
    wrap_previous <= current[7][3:2];
    wrap_next <= code_valid ? code[0][1:0] : '0;
  end

  // eight codes for each tile, the outer pairs from the neighbouring rows
  for (genvar row = 0; row < 8; row++) begin : g_tile
    logic [1:0][9:0] below;
    logic [1:0][9:0] above;

    if (row == 0) begin : g_first
      assign below = wrap_previous;
    end else begin : g_below
      assign below = current[row - 1][3:2];
    end

    if (row == 7) begin : g_last
      assign above = wrap_next;
    end else begin : g_above
      assign above = current[row + 1][1:0];
    end

    assign tile_data[row] = {above, current[row], below};
  end

endmodule
