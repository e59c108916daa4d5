module tic_cal_region (
  input  logic        clk,
  input  logic        rst_n,

  // snapshot drain
  input  logic        snap_valid,
  input  logic        snap_first,
  input  logic [47:0] snap_data,

  // configuration
  input  logic        cfg_freeze,
  input  logic [3:0]  cfg_epoch_log2,
  input  logic [5:0]  cfg_step_offset,
  input  logic [5:0]  cfg_step_gain,
  input  logic [5:0]  cfg_step_skew,
  input  logic [5:0]  cfg_step_c2,

  // master copy read port, data one cycle after the address
  output logic [3:0]  mc_rd_slice,
  output logic [1:0]  mc_rd_index,
  input  logic [15:0] mc_rd_data,

  // master copy write bursts
  output logic        mc_burst,
  input  logic        mc_grant,
  output logic        mc_wr_en,
  output logic [3:0]  mc_wr_slice,
  output logic [1:0]  mc_wr_index,
  output logic [15:0] mc_wr_data,

  // events and status
  output logic        upd_done,
  output logic        upd_limit,
  output logic [15:0] epoch_count,
  output logic [15:0] update_count
);

endmodule
