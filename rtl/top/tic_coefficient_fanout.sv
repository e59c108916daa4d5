module tic_coefficient_fanout #(
  parameter int ROWS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  source_bank,
  input  logic                  source_valid,
  input  logic [23:0]           source_data,
  output logic [ROWS-1:0]       row_bank,
  output logic [ROWS-1:0]       row_valid,
  output logic [ROWS-1:0][23:0] row_data
);

  // one register per tile row on the way north, index ROWS being the source in the band
  logic [ROWS:0]       chain_bank;
  logic [ROWS:0]       chain_valid;
  logic [ROWS:0][23:0] chain_data;

  assign chain_bank[ROWS] = source_bank;
  assign chain_valid[ROWS] = source_valid;
  assign chain_data[ROWS] = source_data;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    tic_bus_register u_chain (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_bank  (chain_bank[row + 1]),
      .in_valid (chain_valid[row + 1]),
      .in_data  (chain_data[row + 1]),
      .out_bank (chain_bank[row]),
      .out_valid(chain_valid[row]),
      .out_data (chain_data[row])
    );

    // row k is k registers nearer the band than row 0, so it waits k cycles more
    logic [row:0]       delay_bank;
    logic [row:0]       delay_valid;
    logic [row:0][23:0] delay_data;

    assign delay_bank[0] = chain_bank[row];
    assign delay_valid[0] = chain_valid[row];
    assign delay_data[0] = chain_data[row];

    for (genvar stage = 1; stage <= row; stage++) begin : g_delay
      tic_bus_register u_delay (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_bank  (delay_bank[stage - 1]),
        .in_valid (delay_valid[stage - 1]),
        .in_data  (delay_data[stage - 1]),
        .out_bank (delay_bank[stage]),
        .out_valid(delay_valid[stage]),
        .out_data (delay_data[stage])
      );
    end

    assign row_bank[row] = delay_bank[row];
    assign row_valid[row] = delay_valid[row];
    assign row_data[row] = delay_data[row];
  end

endmodule
