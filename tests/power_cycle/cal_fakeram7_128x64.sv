`timescale 1ns/1ps

module cal_fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] read_data;
  logic [63:0] fill;
  logic        lost = 1'b1;

  fakeram7_128x64 macro (
    .rd_out (read_data),
    .addr_in(addr_in),
    .we_in  (we_in),
    .wd_in  (wd_in),
    .clk    (clk),
    .ce_in  (ce_in)
  );

  // the array loses its contents with the supply, and the output holds no value until the next read
  task automatic lose_state();
    for (int word = 0; word < 128; word++) begin
`ifdef CAL_RANDOM_STATE
      macro.memory[word] = {$urandom, $urandom};
`else
      macro.memory[word] = 'x;
`endif
    end
`ifdef CAL_RANDOM_STATE
    fill = {$urandom, $urandom};
`else
    fill = 'x;
`endif
    lost = 1'b1;
  endtask

  initial lose_state();

  always @(negedge `CAL_SUPPLY) lose_state();

  logic clock_low = 1'b0;

  always @(clk) begin
    if (clk === 1'b1 && clock_low && `CAL_SUPPLY === 1'b1 && ce_in === 1'b1 && we_in === 1'b0) lost <= 1'b0;
    clock_low = clk === 1'b0;
  end

  assign rd_out = `CAL_SUPPLY !== 1'b1 ? 'x : lost ? fill : read_data;

endmodule
