module tic_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic sync_meta;
  logic sync_stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_stable <= 1'b0;
    end else begin
      sync_meta <= async_in;
      sync_stable <= sync_meta;
    end
  end

  assign sync_out = sync_stable;

endmodule
