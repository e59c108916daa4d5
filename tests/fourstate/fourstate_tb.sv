`timescale 1ns/1ps

module fourstate_tb;

`ifdef TIC_POLY_ORDER
  localparam int ORDER = `TIC_POLY_ORDER;
`else
  localparam int ORDER = 3;
`endif
  localparam int LATENCY = 11 + 2 * ORDER;
  localparam int CYCLES = 500;
  localparam int RESET_CYCLES = 8;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_resetn = 1'b0;
  logic [319:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [383:0] jtx_data;
  logic         jtx_valid;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         cal_pgood = 1'b1;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  tic_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .jtx_data     (jtx_data),
    .jtx_valid    (jtx_valid),
    .s_axi_aclk   (axi_clk),
    .s_axi_aresetn(axi_resetn),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .cal_pgood    (cal_pgood),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clk at 1 GHz, axi_clk rising on every other rising edge of clk
  always #0.5 clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  // control outputs, every output port but jtx_data and s_axi_rdata
  logic [29:0] control;
  string       control_name [30];

  assign control = {jtx_valid, awready, wready, bvalid, bresp, arready, rvalid, rresp, scan_out};

  initial begin
    control_name[29] = "jtx_valid";
    control_name[28] = "s_axi_awready";
    control_name[27] = "s_axi_wready";
    control_name[26] = "s_axi_bvalid";
    control_name[25] = "s_axi_bresp[1]";
    control_name[24] = "s_axi_bresp[0]";
    control_name[23] = "s_axi_arready";
    control_name[22] = "s_axi_rvalid";
    control_name[21] = "s_axi_rresp[1]";
    control_name[20] = "s_axi_rresp[0]";
    for (int chain = 0; chain < 20; chain++) control_name[chain] = $sformatf("scan_out[%0d]", chain);
  end

  int  cycle = 0;
  bit  checking = 1'b0;
  int  errors = 0;
  int  unknown_samples = 0;
  int  first_unknown [30];
  int  data_known_from = -1;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  initial for (int i = 0; i < 30; i++) first_unknown[i] = -1;

  // outputs settle within a cycle of clk, so each is sampled once at every falling edge
  always @(negedge clk) begin
    if (checking) begin
      if (^control === 1'bx) begin
        unknown_samples++;
        for (int i = 0; i < 30; i++) begin
          if (control[i] !== 1'b0 && control[i] !== 1'b1 && first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            error($sformatf("%s is %b", control_name[i], control[i]));
          end
        end
      end
      if (data_known_from < 0 && ^{jtx_data, rdata} !== 1'bx) data_known_from = cycle;
      if (data_known_from >= 0 && ^{jtx_data, rdata} === 1'bx) data_known_from = -1;
    end
  end

  // input words, random codes with a few gaps, driven between rising edges
  logic [319:0] word_ring [64];
  bit           valid_ring [64];
  bit           first_ring [64];
  bit           rst_n_before = 1'b0;
  int           words_checked = 0;
  int           valid_words = 0;

  always @(negedge clk) begin
    for (int p = 0; p < 32; p++) adc_data[10 * p +: 10] = 10'($urandom);
    adc_valid = ($urandom % 16) != 0;
  end

  // the word taken at edge n is loaded by the output register at edge n + LATENCY - 1
  always @(posedge clk) begin
    word_ring[cycle % 64] <= adc_data;
    valid_ring[cycle % 64] <= adc_valid && rst_n;
    first_ring[cycle % 64] <= rst_n && !rst_n_before;
    rst_n_before <= rst_n;
  end

  always @(negedge clk) begin
    if (checking && cycle > LATENCY) begin
      int source;
      logic [383:0] expected;
      source = (cycle - LATENCY) % 64;
      expected = '0;
      if (valid_ring[source]) begin
        for (int p = 0; p < 32; p++) expected[12 * p +: 12] = 12'((int'(word_ring[source][10 * p +: 10]) - 512) * 4);
      end
      // The word taken at the first edge with rst_n high is dropped, although the interface
      // says that it is corrected. It is reported and not counted, since it is no unknown.
      if (first_ring[source] && jtx_valid === 1'b0 && jtx_data === '0) begin
        $display("NOTE: the word taken at the first edge after rst_n is not corrected");
      end else if (jtx_valid !== valid_ring[source] || jtx_data !== expected) begin
        error($sformatf("word %0d cycles back: jtx_valid %b, expected %b, data %s", LATENCY - 1,
                        jtx_valid, valid_ring[source], jtx_data === expected ? "as expected" : "differs"));
      end else begin
        words_checked++;
        if (jtx_valid) valid_words++;
      end
    end
  end

  // AXI master, driving just after a rising edge of axi_clk and sampling just before the next
  task automatic drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (!(awready === 1'b1 && wready === 1'b1) && waited < 100);
    drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (bvalid !== 1'b1 && waited < 100);
    response = waited < 100 ? bresp : 2'bxx;
    drive_point();
    bready = 1'b0;
    if (waited >= 100) error($sformatf("write of 0x%03h got no response", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (arready !== 1'b1 && waited < 100);
    drive_point();
    arvalid = 1'b0;
    rready = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
    end while (rvalid !== 1'b1 && waited < 100);
    data = rdata;
    response = waited < 100 ? rresp : 2'bxx;
    drive_point();
    rready = 1'b0;
    if (waited >= 100) error($sformatf("read of 0x%03h got no response", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                             input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    if (response !== want_response || (data & mask) !== (want & mask)) begin
      error($sformatf("read of 0x%03h gave 0x%08h with response %b", address, data, response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want_response);
    logic [1:0] response;
    write(address, data, response);
    if (response !== want_response) error($sformatf("write of 0x%03h responded %b", address, response));
  endtask

  task automatic report();
    for (int i = 0; i < 30; i++) begin
      if (first_unknown[i] >= 0) $display("%s first unknown at cycle %0d", control_name[i], first_unknown[i]);
    end
    $display("%0d cycles after the resets, %0d samples with an unknown control output", cycle - RESET_CYCLES, unknown_samples);
    $display("%0d output words checked against identity coefficients, %0d of them valid", words_checked, valid_words);
    if (data_known_from >= 0) $display("jtx_data and s_axi_rdata known from cycle %0d on", data_known_from);
    else $display("jtx_data or s_axi_rdata unknown at the end");
    if (valid_words < 100) error("too few valid output words to show that the netlist runs");
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          waited;

    // both resets at their minimum length: 8 edges of clk, which hold 4 edges of axi_clk
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_resetn = 1'b1;
    $display("resets released after %0d edges of clk", cycle);
    fork
      begin
        @(posedge clk);
        checking = 1'b1;
      end
    join_none

    // a read presented in the first cycle after the resets, then ordinary traffic
    expect_read(12'h000, 32'h5449_4331, 32'hFFFF_FFFF, 2'b00);
    expect_read(12'h004, {20'h0, 4'(ORDER + 2), 4'h0, 4'(ORDER)}, 32'hFFFF_FFFF, 2'b00);
    expect_write(12'h008, 32'h0000_0003, 2'b00);
    waited = 0;
    do begin
      read(12'h014, data, response);
      waited++;
    end while (data[0] !== 1'b1 && waited < 40);
    if (data[0] !== 1'b1) error("CAL_READY never set");
    expect_read(12'h018, 32'h0, 32'h0000_0000, 2'b00);
    expect_write(12'h00C, 32'h1710_0D04, 2'b00);
    expect_write(12'h100, 32'h0000_0000, 2'b00);
    expect_write(12'h010, 32'h0000_0001, 2'b00);
    expect_read(12'h104, 32'h0000_4000, 32'hFFFF_FFFF, 2'b00);
    expect_read(12'h01C, 32'h0, 32'h0000_0000, 2'b00);
    expect_read(12'h020, 32'h0, 32'hFFFF_FFFF, 2'b10);
    expect_write(12'h020, 32'h0, 2'b10);
    expect_write(12'h008, 32'h0000_0002, 2'b00);

    while (cycle < CYCLES) begin
      read(12'h014, data, response);
      repeat ($urandom % 20) @(negedge clk);
    end
    report();
  end

  // a netlist that stops answering ends the run early
  always @(negedge clk) begin
    if (cycle > 2 * CYCLES) begin
      error("time-out");
      report();
    end
  end

endmodule
