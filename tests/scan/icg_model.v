// The platform's Liberty describes its clock gates as integrated cells, which
// read_liberty leaves out, so they are modelled here by hand.
module tic_icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  tic_icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  tic_icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  tic_icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
