module tic_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] adc_data,
  input  logic         adc_valid,
  output logic [383:0] jtx_data,
  output logic         jtx_valid,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         cal_pgood,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int ROWS = 8;

  // reset register
  // rst_n arrives late in the cycle, so the clk logic of the top and the tiles takes
  // its reset one cycle later, from a register that has the whole cycle for the fanout.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input register and halo alignment
  logic [ROWS-1:0][7:0][9:0] tile_data;
  logic                      tile_valid;

  tic_input_stage u_input_stage (
    .clk       (clk),
    .rst_n     (reset_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .tile_data (tile_data),
    .tile_valid(tile_valid)
  );

  // coefficient bus and bank select to the tiles
  logic        bank_select;
  logic        cb_valid;
  logic        cb_bank;
  logic [3:0]  cb_slice;
  logic [2:0]  cb_index;
  logic [15:0] cb_data;

  logic [ROWS-1:0]        tile_bank;
  logic [ROWS-1:0]        tile_cb_valid;
  logic [ROWS-1:0][23:0]  tile_cb;

  tic_coefficient_fanout #(
    .ROWS(ROWS)
  ) u_coefficient_fanout (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .source_bank (bank_select),
    .source_valid(cb_valid),
    .source_data ({cb_bank, cb_slice, cb_index, cb_data}),
    .row_bank    (tile_bank),
    .row_valid   (tile_cb_valid),
    .row_data    (tile_cb)
  );

  // tile resets
  // One more register in each row, beside its tile, so that the reset does not cross the
  // column in one cycle. The tiles leave reset two cycles after the pin, one cycle before
  // the first word of the pin's next cycle reaches their input registers.
  logic [ROWS-1:0] tile_reset_n;

  for (genvar row = 0; row < ROWS; row++) begin : g_tile_reset
    tic_reset_register u_reset_register (
      .clk        (clk),
      .reset_in_n (reset_n),
      .reset_out_n(tile_reset_n[row])
    );
  end

  // tiles
  logic [ROWS-1:0][47:0] tile_out_data;
  logic [ROWS-1:0]       tile_out_valid;

  tic_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_reset_n[0]),
    .in_data    (tile_data[0]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[0]),
    .cb_valid   (tile_cb_valid[0]),
    .cb_bank    (tile_cb[0][23]),
    .cb_slice   (tile_cb[0][22:19]),
    .cb_index   (tile_cb[0][18:16]),
    .cb_data    (tile_cb[0][15:0]),
    .slice_group(2'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .out_data   (tile_out_data[0]),
    .out_valid  (tile_out_valid[0])
  );

  tic_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_reset_n[1]),
    .in_data    (tile_data[1]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[1]),
    .cb_valid   (tile_cb_valid[1]),
    .cb_bank    (tile_cb[1][23]),
    .cb_slice   (tile_cb[1][22:19]),
    .cb_index   (tile_cb[1][18:16]),
    .cb_data    (tile_cb[1][15:0]),
    .slice_group(2'd1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .out_data   (tile_out_data[1]),
    .out_valid  (tile_out_valid[1])
  );

  tic_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_reset_n[2]),
    .in_data    (tile_data[2]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[2]),
    .cb_valid   (tile_cb_valid[2]),
    .cb_bank    (tile_cb[2][23]),
    .cb_slice   (tile_cb[2][22:19]),
    .cb_index   (tile_cb[2][18:16]),
    .cb_data    (tile_cb[2][15:0]),
    .slice_group(2'd2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .out_data   (tile_out_data[2]),
    .out_valid  (tile_out_valid[2])
  );

  tic_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_reset_n[3]),
    .in_data    (tile_data[3]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[3]),
    .cb_valid   (tile_cb_valid[3]),
    .cb_bank    (tile_cb[3][23]),
    .cb_slice   (tile_cb[3][22:19]),
    .cb_index   (tile_cb[3][18:16]),
    .cb_data    (tile_cb[3][15:0]),
    .slice_group(2'd3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .out_data   (tile_out_data[3]),
    .out_valid  (tile_out_valid[3])
  );

  tic_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_reset_n[4]),
    .in_data    (tile_data[4]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[4]),
    .cb_valid   (tile_cb_valid[4]),
    .cb_bank    (tile_cb[4][23]),
    .cb_slice   (tile_cb[4][22:19]),
    .cb_index   (tile_cb[4][18:16]),
    .cb_data    (tile_cb[4][15:0]),
    .slice_group(2'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .out_data   (tile_out_data[4]),
    .out_valid  (tile_out_valid[4])
  );

  tic_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_reset_n[5]),
    .in_data    (tile_data[5]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[5]),
    .cb_valid   (tile_cb_valid[5]),
    .cb_bank    (tile_cb[5][23]),
    .cb_slice   (tile_cb[5][22:19]),
    .cb_index   (tile_cb[5][18:16]),
    .cb_data    (tile_cb[5][15:0]),
    .slice_group(2'd1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .out_data   (tile_out_data[5]),
    .out_valid  (tile_out_valid[5])
  );

  tic_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_reset_n[6]),
    .in_data    (tile_data[6]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[6]),
    .cb_valid   (tile_cb_valid[6]),
    .cb_bank    (tile_cb[6][23]),
    .cb_slice   (tile_cb[6][22:19]),
    .cb_index   (tile_cb[6][18:16]),
    .cb_data    (tile_cb[6][15:0]),
    .slice_group(2'd2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .out_data   (tile_out_data[6]),
    .out_valid  (tile_out_valid[6])
  );

  tic_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_reset_n[7]),
    .in_data    (tile_data[7]),
    .in_valid   (tile_valid),
    .in_bank    (tile_bank[7]),
    .cb_valid   (tile_cb_valid[7]),
    .cb_bank    (tile_cb[7][23]),
    .cb_slice   (tile_cb[7][22:19]),
    .cb_index   (tile_cb[7][18:16]),
    .cb_data    (tile_cb[7][15:0]),
    .slice_group(2'd3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .out_data   (tile_out_data[7]),
    .out_valid  (tile_out_valid[7])
  );

  // top chains are stitched on the database
  assign scan_out[19:16] = '0;

  // output register
  always_ff @(posedge clk) begin
    jtx_data <= tile_out_data;
    jtx_valid <= tile_out_valid[0];
  end

  // snapshot
  logic        capture_request;
  logic        capture_now;
  logic        drain_first;
  logic        drain_last;
  logic        drain_block;
  logic [15:0] taken_count;
  logic [15:0] skipped_count;
  logic        snap_valid;
  logic        snap_first;
  logic [47:0] snap_data;

  // the timer leads the output register by its request register and the capture fanout
  tic_snapshot #(
    .ROWS(ROWS),
    .LEAD(ROWS + 1)
  ) u_snapshot (
    .clk            (clk),
    .rst_n          (reset_n),
    .capture_now    (capture_now),
    .next_valid     (tile_out_valid[ROWS-1]),
    .capture_request(capture_request),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_block    (drain_block),
    .taken_count    (taken_count),
    .skipped_count  (skipped_count)
  );

  tic_snapshot_capture #(
    .ROWS(ROWS)
  ) u_snapshot_capture (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .output_data    (jtx_data),
    .capture_request(capture_request),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_block    (drain_block),
    .capture_now    (capture_now),
    .snap_valid     (snap_valid),
    .snap_first     (snap_first),
    .snap_data      (snap_data)
  );

  // axi slave, CTRL and STEP
  logic        freeze;
  logic        cal_on;
  logic [3:0]  epoch_log2;
  logic [5:0]  step_offset;
  logic [5:0]  step_gain;
  logic [5:0]  step_skew;
  logic [5:0]  step_c2;
  logic        request;
  logic        request_write;
  logic        request_status;
  logic        request_region_status;
  logic        request_snap_count;
  logic        request_command;
  logic        request_coefficient;
  logic [3:0]  request_slice;
  logic [2:0]  request_index;
  logic [15:0] request_data;
  logic [1:0]  request_strobe;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;

  tic_axi_slave u_axi_slave (
    .s_axi_aclk           (s_axi_aclk),
    .s_axi_aresetn        (s_axi_aresetn),
    .rst_n                (rst_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .freeze               (freeze),
    .cal_on               (cal_on),
    .epoch_log2           (epoch_log2),
    .step_offset          (step_offset),
    .step_gain            (step_gain),
    .step_skew            (step_skew),
    .step_c2              (step_c2),
    .request              (request),
    .request_write        (request_write),
    .request_status       (request_status),
    .request_region_status(request_region_status),
    .request_snap_count   (request_snap_count),
    .request_command      (request_command),
    .request_coefficient  (request_coefficient),
    .request_slice        (request_slice),
    .request_index        (request_index),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .acknowledge          (acknowledge),
    .acknowledge_error    (acknowledge_error),
    .acknowledge_data     (acknowledge_data)
  );

  // request register on the clk side
  // The AXI slave sits at the north edge and the master copy in the always-on band at the
  // south, so the request is registered once beside the master copy before it is decoded.
  // The four-phase handshake holds every field while the request is high, so the fields
  // and the request may be taken on the same edge.
  logic        local_request;
  logic        local_write;
  logic        local_status;
  logic        local_region_status;
  logic        local_snap_count;
  logic        local_command;
  logic        local_coefficient;
  logic [3:0]  local_slice;
  logic [2:0]  local_index;
  logic [15:0] local_data;
  logic [1:0]  local_strobe;

  always_ff @(posedge clk) begin
    local_request <= request;
    local_write <= request_write;
    local_status <= request_status;
    local_region_status <= request_region_status;
    local_snap_count <= request_snap_count;
    local_command <= request_command;
    local_coefficient <= request_coefficient;
    local_slice <= request_slice;
    local_index <= request_index;
    local_data <= request_data;
    local_strobe <= request_strobe;
  end

  // power controller
  logic isolation;
  logic region_clock_enable;
  logic region_reset_n;
  logic pgood;
  logic cal_ready;
  logic cal_off;
  logic burst_allowed;
  logic burst_active;

  tic_power_control u_power_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .cal_pgood          (cal_pgood),
    .cal_on             (cal_on),
    .burst_active       (burst_active),
    .isolation          (isolation),
    .region_clock_enable(region_clock_enable),
    .region_reset_n     (region_reset_n),
    .pgood              (pgood),
    .cal_ready          (cal_ready),
    .cal_off            (cal_off),
    .burst_allowed      (burst_allowed)
  );

  // calibration region, behind its clock gate and clamps
  logic region_clock;
  logic isolation_pass;

  tic_clock_gate u_region_clock_gate (
    .clk      (clk),
    .enable   (region_clock_enable),
    .scan_en  (scan_en),
    .clk_gated(region_clock)
  );

  // the clamps stay open in shift, so the region's chain reaches its scan output
  assign isolation_pass = !isolation || scan_en;

  logic        mc_grant;
  logic [15:0] mc_rd_data;
  logic [3:0]  region_rd_slice;
  logic [1:0]  region_rd_index;
  logic        region_burst;
  logic        region_wr_en;
  logic [3:0]  region_wr_slice;
  logic [1:0]  region_wr_index;
  logic [15:0] region_wr_data;
  logic        region_upd_done;
  logic        region_upd_limit;
  logic [15:0] region_epoch_count;
  logic [15:0] region_update_count;

  tic_cal_region u_cal (
    .clk            (region_clock),
    .rst_n          (region_reset_n),
    .scan_en        (scan_en),
    .clk_free       (clk),
    .clock_enable   (region_clock_enable),
    .snap_valid     (snap_valid),
    .snap_first     (snap_first),
    .snap_data      (snap_data),
    .cfg_freeze     (freeze),
    .cfg_epoch_log2 (epoch_log2),
    .cfg_step_offset(step_offset),
    .cfg_step_gain  (step_gain),
    .cfg_step_skew  (step_skew),
    .cfg_step_c2    (step_c2),
    .mc_rd_slice    (region_rd_slice),
    .mc_rd_index    (region_rd_index),
    .mc_rd_data     (mc_rd_data),
    .mc_burst       (region_burst),
    .mc_grant       (mc_grant),
    .mc_wr_en       (region_wr_en),
    .mc_wr_slice    (region_wr_slice),
    .mc_wr_index    (region_wr_index),
    .mc_wr_data     (region_wr_data),
    .upd_done       (region_upd_done),
    .upd_limit      (region_upd_limit),
    .epoch_count    (region_epoch_count),
    .update_count   (region_update_count)
  );

  logic [3:0]  mc_rd_slice;
  logic [1:0]  mc_rd_index;
  logic        mc_burst;
  logic        mc_wr_en;
  logic [3:0]  mc_wr_slice;
  logic [1:0]  mc_wr_index;
  logic [15:0] mc_wr_data;
  logic        upd_done;
  logic        upd_limit;
  logic [15:0] epoch_count;
  logic [15:0] update_count;

  tic_iso_and #(
    .WIDTH(6)
  ) u_clamp_read (
    .data_in ({region_rd_slice, region_rd_index}),
    .pass    (isolation_pass),
    .data_out({mc_rd_slice, mc_rd_index})
  );

  tic_iso_and #(
    .WIDTH(24)
  ) u_clamp_write (
    .data_in ({region_burst, region_wr_en, region_wr_slice, region_wr_index, region_wr_data}),
    .pass    (isolation_pass),
    .data_out({mc_burst, mc_wr_en, mc_wr_slice, mc_wr_index, mc_wr_data})
  );

  tic_iso_and #(
    .WIDTH(34)
  ) u_clamp_status (
    .data_in ({region_upd_done, region_upd_limit, region_epoch_count, region_update_count}),
    .pass    (isolation_pass),
    .data_out({upd_done, upd_limit, epoch_count, update_count})
  );

  assign burst_active = mc_burst && mc_grant;

  // master copy and refresh
  logic        host_write_request;
  logic        host_write;
  logic        host_write_ready;
  logic        host_read_ready;
  logic [3:0]  read_slice;
  logic [2:0]  read_index;
  logic [15:0] read_data;
  logic        commit_request;
  logic        refresh_busy;
  logic [15:0] commit_count;

  tic_master_copy u_master_copy (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lms_write   (mc_wr_en && burst_active),
    .lms_slice   (mc_wr_slice),
    .lms_index   (mc_wr_index),
    .lms_data    (mc_wr_data),
    .host_write  (host_write),
    .host_slice  (local_slice),
    .host_index  (local_index),
    .host_strobe (local_strobe),
    .host_data   (local_data),
    .read_slice  (read_slice),
    .read_index  (read_index),
    .read_data   (read_data),
    .region_slice(mc_rd_slice),
    .region_index(mc_rd_index),
    .region_data (mc_rd_data)
  );

  tic_distributor u_distributor (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .commit_request    (commit_request),
    .update_done       (upd_done),
    .burst_request     (mc_burst),
    .burst_allowed     (burst_allowed),
    .burst_grant       (mc_grant),
    .host_write_request(host_write_request),
    .host_write_ready  (host_write_ready),
    .host_read_ready   (host_read_ready),
    .host_slice        (local_slice),
    .host_index        (local_index),
    .read_slice        (read_slice),
    .read_index        (read_index),
    .read_data         (read_data),
    .bank_select       (bank_select),
    .cb_valid          (cb_valid),
    .cb_bank           (cb_bank),
    .cb_slice          (cb_slice),
    .cb_index          (cb_index),
    .cb_data           (cb_data),
    .refresh_busy      (refresh_busy),
    .commit_count      (commit_count)
  );

  // clk side of the register file
  tic_register_file u_register_file (
    .clk                  (clk),
    .rst_n                (reset_n),
    .request              (local_request),
    .request_write        (local_write),
    .request_status       (local_status),
    .request_region_status(local_region_status),
    .request_snap_count   (local_snap_count),
    .request_command      (local_command),
    .request_coefficient  (local_coefficient),
    .request_data         (local_data),
    .request_strobe       (local_strobe),
    .acknowledge          (acknowledge),
    .acknowledge_error    (acknowledge_error),
    .acknowledge_data     (acknowledge_data),
    .cal_ready            (cal_ready),
    .cal_off              (cal_off),
    .pgood                (pgood),
    .refresh_busy         (refresh_busy),
    .commit_count         (commit_count),
    .update_limit         (upd_limit),
    .epoch_count          (epoch_count),
    .update_count         (update_count),
    .taken_count          (taken_count),
    .skipped_count        (skipped_count),
    .commit_request       (commit_request),
    .host_write_request   (host_write_request),
    .host_write           (host_write),
    .host_write_ready     (host_write_ready),
    .host_read_ready      (host_read_ready),
    .read_data            (read_data)
  );

endmodule
