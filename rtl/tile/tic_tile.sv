module tic_tile #(
  parameter int POLY_ORDER = tic_pkg::POLY_ORDER
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] in_data,
  input  logic        in_valid,
  input  logic        in_bank,
  input  logic        cb_valid,
  input  logic        cb_bank,
  input  logic [3:0]  cb_slice,
  input  logic [2:0]  cb_index,
  input  logic [15:0] cb_data,
  input  logic [1:0]  slice_group,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  output logic [47:0] out_data,
  output logic        out_valid
);

  localparam int LATENCY = 7 + 2 * POLY_ORDER;

  // bank is read up to stage 4, or up to 2N-2 where c2 enters a later horner step
  localparam int BANK_STAGES = POLY_ORDER > 3 ? 2 * POLY_ORDER - 2 : 4;

  // input register and word pipeline
  logic [7:0][9:0]      code;
  logic [LATENCY-1:1]   valid;
  logic [BANK_STAGES:1] bank;

  always_ff @(posedge clk) begin
    code <= in_data;
    bank <= {bank[BANK_STAGES-1:1], in_bank};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:1], in_valid};
    end
  end

  // coefficient bus register
  logic        bus_valid;
  logic        bus_bank;
  logic [3:0]  bus_slice;
  logic [2:0]  bus_index;
  logic [15:0] bus_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cb_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_bank <= cb_bank;
    bus_slice <= cb_slice;
    bus_index <= cb_index;
    bus_data <= cb_data;
  end

  // coefficient banks
  logic [1:0][3:0][POLY_ORDER+1:0][15:0] coefficient;

  tic_coefficient_bank #(
    .POLY_ORDER(POLY_ORDER)
  ) u_coefficient_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slice_group(slice_group),
    .write_valid(bus_valid),
    .write_bank (bus_bank),
    .write_slice(bus_slice),
    .write_index(bus_index),
    .write_data (bus_data),
    .coefficient(coefficient)
  );

  // positions
  logic [3:0][11:0] sample;

  for (genvar position = 0; position < 4; position++) begin : g_position
    tic_position #(
      .POLY_ORDER (POLY_ORDER),
      .BANK_STAGES(BANK_STAGES)
    ) u_position (
      .clk        (clk),
      .code       (code[position +: 5]),
      .bank       (bank),
      .coefficient({coefficient[1][position], coefficient[0][position]}),
      .sample     (sample[position])
    );
  end

  // output register
  logic send;

  assign send = rst_n && valid[LATENCY-1];

  always_ff @(posedge clk) begin
    out_valid <= send;
    out_data <= send ? sample : '0;
  end

  // scan_in and scan_out are connected when the chains are stitched on the database
  assign scan_out = '0;

endmodule
