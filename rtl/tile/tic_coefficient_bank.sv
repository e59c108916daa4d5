module tic_coefficient_bank #(
  parameter int POLY_ORDER = tic_pkg::POLY_ORDER
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [1:0]                            slice_group,
  input  logic                                  write_valid,
  input  logic                                  write_bank,
  input  logic [3:0]                            write_slice,
  input  logic [2:0]                            write_index,
  input  logic [15:0]                           write_data,
  output logic [1:0][3:0][POLY_ORDER+1:0][15:0] coefficient
);

  logic accepted;

  assign accepted = write_valid && write_slice[3:2] == slice_group;

  // Every word has its own clock gate, so a register loads without a hold multiplexer.
  // The gates open during reset to load the identity.
  for (genvar index = 0; index < POLY_ORDER + 2; index++) begin : g_index
    localparam logic [15:0] IDENTITY = index == tic_pkg::IDX_GAIN ? 16'd16384 : 16'd0;

    logic [15:0] load_value;

    assign load_value = rst_n ? write_data : IDENTITY;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        logic        selected;
        logic        enable;
        logic        gated_clock;
        logic [15:0] value;

        assign selected = write_bank == 1'(bank) && write_slice[1:0] == 2'(slice) && write_index == 3'(index);
        assign enable = !rst_n || (accepted && selected);

        tic_clock_gate u_clock_gate (
          .clk      (clk),
          .enable   (enable),
          .scan_en  (scan_en),
          .clk_gated(gated_clock)
        );

        always_ff @(posedge gated_clock) begin
          value <= load_value;
        end

        assign coefficient[bank][slice][index] = value;
      end
    end
  end

endmodule
