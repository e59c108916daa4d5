module tic_iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  // a kit cell per bit, so that every clamp survives synthesis as a gate of its own
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_clamp (
      .A(data_in[i]),
      .B(pass),
      .Y(data_out[i])
    );
  end

endmodule
