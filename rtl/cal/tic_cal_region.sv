module tic_cal_region (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // the free clock and the enable that gives clk, for the region's own clock gates
  input  logic        clk_free,
  input  logic        clock_enable,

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

  // estimator
  logic        active_sram;
  logic        epoch_done;
  logic [3:0]  epoch_log2;
  logic        estimator_enable;
  logic        estimator_write;
  logic [6:0]  estimator_address;
  logic [63:0] estimator_write_data;
  logic [63:0] estimator_read_data;

  tic_estimator u_estimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clk_free       (clk_free),
    .clock_enable   (clock_enable),
    .snap_valid     (snap_valid),
    .snap_first     (snap_first),
    .snap_data      (snap_data),
    .cfg_epoch_log2 (cfg_epoch_log2),
    .sram_enable    (estimator_enable),
    .sram_write     (estimator_write),
    .sram_address   (estimator_address),
    .sram_write_data(estimator_write_data),
    .sram_read_data (estimator_read_data),
    .active_sram    (active_sram),
    .epoch_done     (epoch_done),
    .epoch_log2     (epoch_log2),
    .epoch_count    (epoch_count)
  );

  // lms engine
  logic        lms_enable;
  logic [6:0]  lms_address;
  logic [63:0] lms_read_data;

  tic_lms u_lms (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clk_free       (clk_free),
    .clock_enable   (clock_enable),
    .epoch_done     (epoch_done),
    .epoch_log2     (epoch_log2),
    .cfg_freeze     (cfg_freeze),
    .cfg_step_offset(cfg_step_offset),
    .cfg_step_gain  (cfg_step_gain),
    .cfg_step_skew  (cfg_step_skew),
    .cfg_step_c2    (cfg_step_c2),
    .sram_enable    (lms_enable),
    .sram_address   (lms_address),
    .sram_read_data (lms_read_data),
    .mc_rd_slice    (mc_rd_slice),
    .mc_rd_index    (mc_rd_index),
    .mc_rd_data     (mc_rd_data),
    .mc_burst       (mc_burst),
    .mc_grant       (mc_grant),
    .mc_wr_en       (mc_wr_en),
    .mc_wr_slice    (mc_wr_slice),
    .mc_wr_index    (mc_wr_index),
    .mc_wr_data     (mc_wr_data),
    .upd_done       (upd_done),
    .upd_limit      (upd_limit),
    .update_count   (update_count)
  );

  // ping-pong srams
  logic [63:0] read_data [2];

  // An SRAM's clock pin draws its energy on every edge, enabled or not, so each
  // SRAM is clocked only in the cycles that it is enabled.
  for (genvar i = 0; i < 2; i++) begin : g_sram
    logic estimator_side;
    logic enable;
    logic sram_clock;

    assign estimator_side = (active_sram == 1'(i));
    assign enable = estimator_side ? estimator_enable : lms_enable;

    tic_clock_gate u_clock_gate (
      .clk      (clk_free),
      .enable   (clock_enable & enable),
      .scan_en  (scan_en),
      .clk_gated(sram_clock)
    );

    tic_sram_128x64 u_sram (
      .clk       (sram_clock),
      .enable    (enable),
      .write     (estimator_side & estimator_write),
      .address   (estimator_side ? estimator_address : lms_address),
      .write_data(estimator_write_data),
      .read_data (read_data[i])
    );
  end

  assign estimator_read_data = active_sram ? read_data[1] : read_data[0];
  assign lms_read_data = active_sram ? read_data[0] : read_data[1];

endmodule
