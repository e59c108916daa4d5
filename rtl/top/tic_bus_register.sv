// Kept as a module through synthesis. The stages of the coefficient fanout carry equal
// values, and merged they would all be driven from row 0.
(* keep_hierarchy *)
module tic_bus_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_bank,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  output logic        out_bank,
  output logic        out_valid,
  output logic [23:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_bank <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_bank <= in_bank;
      out_valid <= in_valid;
    end
  end

  // payload moves only with a write
  logic data_clock;

  tic_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
  end

endmodule
