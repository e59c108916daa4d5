module tic_axi_monitor (
  input logic        rst_n,
  input logic        s_axi_aclk,
  input logic        s_axi_aresetn,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic        enable
);

  int errors = 0;

  task automatic flag(string message);
    errors++;
    if (errors <= 20) $display("BENCH ERROR axi: %s at %0t", message, $time);
  endtask

  // handshakes
  property ready_together;
    @(posedge s_axi_aclk) disable iff (!enable)
      s_axi_awready == s_axi_wready;
  endproperty
  assert property (ready_together) else flag("awready and wready differ");

  property write_ready_needs_both_valid;
    @(posedge s_axi_aclk) disable iff (!enable)
      s_axi_awready |-> s_axi_awvalid && s_axi_wvalid;
  endproperty
  assert property (write_ready_needs_both_valid) else flag("awready without awvalid and wvalid");

  property read_ready_needs_valid;
    @(posedge s_axi_aclk) disable iff (!enable)
      s_axi_arready |-> s_axi_arvalid;
  endproperty
  assert property (read_ready_needs_valid) else flag("arready without arvalid");

  property one_transfer_at_a_time;
    @(posedge s_axi_aclk) disable iff (!enable)
      !(s_axi_awready && s_axi_arready);
  endproperty
  assert property (one_transfer_at_a_time) else flag("write and read accepted together");

  // a ready raised before a reset was sampled may still meet the first edge that samples it
  property no_ready_in_reset;
    @(posedge s_axi_aclk) disable iff (!enable)
      !s_axi_aresetn |=> !s_axi_awready && !s_axi_wready && !s_axi_arready;
  endproperty
  assert property (no_ready_in_reset) else flag("ready raised while a reset is asserted");

  // the slave sees rst_n one edge late, so the ready may still rise at the first edge that samples it low
  property no_ready_in_rst_n;
    @(posedge s_axi_aclk) disable iff (!enable)
      !$past(rst_n) |=> !s_axi_awready && !s_axi_wready && !s_axi_arready;
  endproperty
  assert property (no_ready_in_rst_n) else flag("ready raised while rst_n is asserted");

  // responses
  property write_response_held;
    @(posedge s_axi_aclk) disable iff (!enable || !s_axi_aresetn)
      s_axi_bvalid && !s_axi_bready |=> !s_axi_aresetn || s_axi_bvalid && $stable(s_axi_bresp);
  endproperty
  assert property (write_response_held) else flag("write response changed before bready");

  property read_response_held;
    @(posedge s_axi_aclk) disable iff (!enable || !s_axi_aresetn)
      s_axi_rvalid && !s_axi_rready |=>
        !s_axi_aresetn || s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp);
  endproperty
  assert property (read_response_held) else flag("read response changed before rready");

  property error_reads_zero;
    @(posedge s_axi_aclk) disable iff (!enable)
      s_axi_rvalid && s_axi_rresp == 2'b10 |-> s_axi_rdata == '0;
  endproperty
  assert property (error_reads_zero) else flag("SLVERR read with nonzero data");

  property legal_write_code;
    @(posedge s_axi_aclk) disable iff (!enable)
      s_axi_bvalid |-> !s_axi_bresp[0];
  endproperty
  assert property (legal_write_code) else flag("write response neither OKAY nor SLVERR");

  property legal_read_code;
    @(posedge s_axi_aclk) disable iff (!enable)
      s_axi_rvalid |-> !s_axi_rresp[0];
  endproperty
  assert property (legal_read_code) else flag("read response neither OKAY nor SLVERR");

  // the outputs clear on the first edge that samples the reset
  property no_response_in_reset;
    @(posedge s_axi_aclk) disable iff (!enable)
      !s_axi_aresetn |=> !s_axi_bvalid && !s_axi_rvalid;
  endproperty
  assert property (no_response_in_reset) else flag("response while s_axi_aresetn is low");

  // every response answers exactly one accepted request
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge s_axi_aclk) begin
    if (enable) begin
      if (!s_axi_aresetn) begin
        writes_open = 0;
        reads_open = 0;
      end else begin
        if (s_axi_bvalid && s_axi_bready) begin
          if (writes_open == 0) flag("write response without a request");
          else writes_open--;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (reads_open == 0) flag("read response without a request");
          else reads_open--;
        end
        if (s_axi_awready && s_axi_awvalid && s_axi_wvalid) begin
          if (writes_open + reads_open != 0) flag("write accepted with a transfer open");
          writes_open++;
        end
        if (s_axi_arready && s_axi_arvalid) begin
          if (writes_open + reads_open != 0) flag("read accepted with a transfer open");
          reads_open++;
        end
      end
    end
  end

endmodule
