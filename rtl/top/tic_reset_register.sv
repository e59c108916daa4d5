// Kept as a module through synthesis, so that each tile row keeps a register of its
// own. Merged, the copies would be driven from one register across the whole column.
(* keep_hierarchy *)
module tic_reset_register (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
