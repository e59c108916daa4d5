package tic_pkg;

`ifdef TIC_POLY_ORDER
  localparam int POLY_ORDER = `TIC_POLY_ORDER;
`else
  localparam int POLY_ORDER = 2;
`endif

  localparam int NCOEF = POLY_ORDER + 2;
  localparam int TILE_LATENCY = 7 + 2 * POLY_ORDER;
  localparam int PIN_LATENCY = 11 + 2 * POLY_ORDER;

  // coefficient index on the bus and in the register map
  localparam int IDX_OFFSET = 0;
  localparam int IDX_GAIN = 1;
  localparam int IDX_SKEW = 2;
  localparam int IDX_C2 = 3;

endpackage
