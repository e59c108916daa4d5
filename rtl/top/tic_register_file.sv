module tic_register_file (
  input  logic        clk,
  input  logic        rst_n,

  // request from the axi_clk side
  input  logic        request,
  input  logic        request_write,
  input  logic        request_status,
  input  logic        request_region_status,
  input  logic        request_snap_count,
  input  logic        request_command,
  input  logic        request_coefficient,
  input  logic [15:0] request_data,
  input  logic [1:0]  request_strobe,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_data,

  // status sources
  input  logic        cal_ready,
  input  logic        cal_off,
  input  logic        pgood,
  input  logic        refresh_busy,
  input  logic [15:0] commit_count,
  input  logic        update_limit,
  input  logic [15:0] epoch_count,
  input  logic [15:0] update_count,
  input  logic [15:0] taken_count,
  input  logic [15:0] skipped_count,

  // actions
  output logic        commit_request,
  output logic        host_write_request,
  output logic        host_write,
  input  logic        host_write_ready,
  input  logic        host_read_ready,
  input  logic [15:0] read_data
);

  // Four-phase handshake. The acknowledge follows the request down, so it needs no
  // reset and keeps answering while rst_n is low, with SLVERR and no effect.
  logic open;
  logic in_reset;
  logic ready;
  logic clear_limit;

  assign open = request && !acknowledge;
  assign in_reset = !rst_n;
  assign ready = in_reset || !request_coefficient || (request_write ? host_write_ready : host_read_ready);

  assign host_write_request = open && rst_n && request_coefficient && request_write;
  assign host_write = host_write_request && host_write_ready;
  assign commit_request = open && rst_n && request_command && request_strobe[0] && request_data[0];
  assign clear_limit = open && rst_n && request_status && request_write && request_strobe[0] && request_data[4];

  // STATUS.LIMIT, where a new event wins over a clear in the same cycle
  logic limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 1'b0;
    end else if (update_limit) begin
      limit <= 1'b1;
    end else if (clear_limit) begin
      limit <= 1'b0;
    end
  end

  // response
  logic        refused;
  logic [31:0] read_value;

  assign refused = in_reset || (request_region_status && !cal_ready);

  always_comb begin
    read_value = '0;
    if (request_status) begin
      read_value = {commit_count, 11'd0, limit, refresh_busy, pgood, cal_off, cal_ready};
    end
    if (request_region_status) begin
      read_value = {update_count, epoch_count};
    end
    if (request_snap_count) begin
      read_value = {skipped_count, taken_count};
    end
    if (request_coefficient) begin
      read_value = 32'($signed(read_data));
    end
  end

  always_ff @(posedge clk) begin
    if (!request) begin
      acknowledge <= 1'b0;
    end else if (open && ready) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open && ready) begin
      acknowledge_error <= refused;
    end
  end

  // loaded in every cycle of an open request
  always_ff @(posedge clk) begin
    if (open) begin
      acknowledge_data <= request_write || refused ? '0 : read_value;
    end
  end

endmodule
