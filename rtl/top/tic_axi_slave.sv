module tic_axi_slave #(
  parameter int POLY_ORDER = tic_pkg::POLY_ORDER
) (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CTRL and STEP
  output logic        freeze,
  output logic        cal_on,
  output logic [3:0]  epoch_log2,
  output logic [5:0]  step_offset,
  output logic [5:0]  step_gain,
  output logic [5:0]  step_skew,
  output logic [5:0]  step_c2,

  // request to the clk side, held until acknowledged
  output logic        request,
  output logic        request_write,
  output logic        request_status,
  output logic        request_region_status,
  output logic        request_snap_count,
  output logic        request_command,
  output logic        request_coefficient,
  output logic [3:0]  request_slice,
  output logic [2:0]  request_index,
  output logic [15:0] request_data,
  output logic [1:0]  request_strobe,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID = 32'h5449_4331;
  localparam logic [31:0] CONFIG = {20'd0, 4'(POLY_ORDER + 2), 4'd0, 4'(POLY_ORDER)};

  localparam logic [3:0] EPOCH_LOG2_RESET = 4'd4;
  localparam logic [5:0] STEP_OFFSET_RESET = 6'd4;
  localparam logic [5:0] STEP_GAIN_RESET = 6'd13;
  localparam logic [5:0] STEP_SKEW_RESET = 6'd16;
  localparam logic [5:0] STEP_C2_RESET = 6'd23;

  typedef struct packed {
    logic id;
    logic configuration;
    logic control;
    logic step;
    logic command;
    logic status;
    logic region_status;
    logic snap_count;
    logic coefficient;
    logic spare_coefficient;
  } target_t;

  function automatic target_t decode(input logic [11:0] address);
    target_t target;
    target.id = address[11:2] == 10'h000;
    target.configuration = address[11:2] == 10'h001;
    target.control = address[11:2] == 10'h002;
    target.step = address[11:2] == 10'h003;
    target.command = address[11:2] == 10'h004;
    target.status = address[11:2] == 10'h005;
    target.region_status = address[11:2] == 10'h006;
    target.snap_count = address[11:2] == 10'h007;
    target.coefficient = address[11:10] == 2'b00 && address[9] != address[8] && address[4:2] < 3'(POLY_ORDER + 2);
    target.spare_coefficient = address[11:10] == 2'b00 && address[9] != address[8] && address[4:2] >= 3'(POLY_ORDER + 2);
    return target;
  endfunction

  // write decode
  target_t write_target;
  logic    write_remote;
  logic    write_error;

  assign write_target = decode(s_axi_awaddr);
  assign write_remote = write_target.command || write_target.status || write_target.coefficient;
  assign write_error = write_target == '0 || (write_target.coefficient && !freeze);

  // read decode
  target_t     read_target;
  logic        read_remote;
  logic [31:0] read_local;

  assign read_target = decode(s_axi_araddr);
  assign read_remote = read_target.status || read_target.region_status || read_target.snap_count || read_target.coefficient;

  always_comb begin
    read_local = '0;
    if (read_target.id) begin
      read_local = ID;
    end
    if (read_target.configuration) begin
      read_local = CONFIG;
    end
    if (read_target.control) begin
      read_local = {20'd0, epoch_log2, 6'd0, cal_on, freeze};
    end
    if (read_target.step) begin
      read_local = {2'd0, step_c2, 2'd0, step_skew, 2'd0, step_gain, 2'd0, step_offset};
    end
  end

  // rst_n register
  // The pin comes from the clk side late in the cycle, so it steers nothing here before
  // it has passed a register of its own on s_axi_aclk.
  logic reset_n;

  always_ff @(posedge s_axi_aclk) begin
    reset_n <= rst_n;
  end

  // transfer sequence
  // The ready registers mark the accept cycle, so the handshake is always at the edge
  // that ends it. A ready raised at the first edge that samples rst_n low cannot be
  // withdrawn, so its transfer completes with SLVERR at the next edge and has no effect.
  typedef enum logic [1:0] {
    IDLE,
    REMOTE,
    RESPONSE
  } state_t;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   write_now;
  logic   read_now;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign write_now = write_ready && reset_n;
  assign read_now = read_ready && reset_n;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (write_ready) begin
            write_ready <= 1'b0;
            if (write_now && !write_error && write_remote) begin
              request <= 1'b1;
              state <= REMOTE;
            end else begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= write_now && !write_error ? OKAY : SLVERR;
              state <= RESPONSE;
            end
          end else if (read_ready) begin
            read_ready <= 1'b0;
            if (read_now && read_remote) begin
              request <= 1'b1;
              state <= REMOTE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= read_now && read_target != '0 ? OKAY : SLVERR;
              s_axi_rdata <= read_now ? read_local : '0;
              state <= RESPONSE;
            end
          end else if (reset_n && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
          end else if (reset_n && s_axi_arvalid) begin
            read_ready <= 1'b1;
          end
        end
        REMOTE: begin
          if (acknowledge) begin
            request <= 1'b0;
            state <= RESPONSE;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= acknowledge_error ? SLVERR : OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= acknowledge_error ? SLVERR : OKAY;
              s_axi_rdata <= acknowledge_data;
            end
          end
        end
        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request payload, loaded at the handshake
  always_ff @(posedge s_axi_aclk) begin
    if (write_ready) begin
      request_write <= 1'b1;
      request_status <= write_target.status;
      request_region_status <= 1'b0;
      request_snap_count <= 1'b0;
      request_command <= write_target.command;
      request_coefficient <= write_target.coefficient;
      request_slice <= {s_axi_awaddr[9], s_axi_awaddr[7:5]};
      request_index <= s_axi_awaddr[4:2];
      request_data <= s_axi_wdata[15:0];
      request_strobe <= s_axi_wstrb[1:0];
    end else if (read_ready) begin
      request_write <= 1'b0;
      request_status <= read_target.status;
      request_region_status <= read_target.region_status;
      request_snap_count <= read_target.snap_count;
      request_command <= 1'b0;
      request_coefficient <= read_target.coefficient;
      request_slice <= {s_axi_araddr[9], s_axi_araddr[7:5]};
      request_index <= s_axi_araddr[4:2];
    end
  end

  // CTRL and STEP
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      freeze <= 1'b1;
      cal_on <= 1'b0;
      epoch_log2 <= EPOCH_LOG2_RESET;
      step_offset <= STEP_OFFSET_RESET;
      step_gain <= STEP_GAIN_RESET;
      step_skew <= STEP_SKEW_RESET;
      step_c2 <= STEP_C2_RESET;
    end else if (write_now) begin
      if (write_target.control && s_axi_wstrb[0]) begin
        freeze <= s_axi_wdata[0];
        cal_on <= s_axi_wdata[1];
      end
      if (write_target.control && s_axi_wstrb[1]) begin
        epoch_log2 <= s_axi_wdata[11:8];
      end
      if (write_target.step && s_axi_wstrb[0]) begin
        step_offset <= s_axi_wdata[5:0];
      end
      if (write_target.step && s_axi_wstrb[1]) begin
        step_gain <= s_axi_wdata[13:8];
      end
      if (write_target.step && s_axi_wstrb[2]) begin
        step_skew <= s_axi_wdata[21:16];
      end
      if (write_target.step && s_axi_wstrb[3]) begin
        step_c2 <= s_axi_wdata[29:24];
      end
    end
  end

endmodule
