module tic_snapshot_capture #(
  parameter int ROWS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // output register of every row
  input  logic [ROWS-1:0][47:0] output_data,

  // from the snapshot controller in the band
  input  logic                  capture_request,
  input  logic                  drain_first,
  input  logic                  drain_last,
  input  logic                  drain_block,
  output logic                  capture_now,

  // drain to the region
  output logic                  snap_valid,
  output logic                  snap_first,
  output logic [47:0]           snap_data
);

  // capture strobe, one register per row on the way north
  // Row k sees the request k cycles before row 0 and counts them off, so every row
  // captures the same word. It counts rather than delays, because a delay line would
  // copy the chain registers further north, and synthesis merges such copies.
  logic [ROWS:0]   strobe_chain;
  logic [ROWS-1:0] strobe;

  assign strobe_chain[ROWS] = capture_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_chain[ROWS-1:0] <= '0;
    end else begin
      strobe_chain[ROWS-1:0] <= strobe_chain[ROWS:1];
    end
  end

  assign strobe[0] = strobe_chain[0];

  for (genvar row = 1; row < ROWS; row++) begin : g_strobe
    logic [2:0] wait_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
      end else if (strobe_chain[row]) begin
        wait_count <= 3'(row);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 3'd1;
      end
    end

    assign strobe[row] = wait_count == 3'd1;
  end

  assign capture_now = strobe[ROWS-1];

  // capture registers beside each row
  logic [ROWS-1:0][47:0] captured;

  for (genvar row = 0; row < ROWS; row++) begin : g_capture
    logic        capture_clock;
    logic [47:0] value;

    tic_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (strobe[row]),
      .scan_en  (scan_en),
      .clk_gated(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      value <= output_data[row];
    end

    assign captured[row] = value;
  end

  // sample 32, position 0 of the next word
  logic        sample_strobe;
  logic        sample_clock;
  logic [11:0] sample_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= strobe[0];
    end
  end

  tic_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_strobe),
    .scan_en  (scan_en),
    .clk_gated(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_next <= output_data[0][11:0];
  end

  // drain commands, one register per row on the way north to row 0
  logic [ROWS:0] command_first;
  logic [ROWS:0] command_last;
  logic [ROWS:0] command_block;

  assign command_first[ROWS] = drain_first;
  assign command_last[ROWS] = drain_last;
  assign command_block[ROWS] = drain_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_first[ROWS-1:0] <= '0;
      command_last[ROWS-1:0] <= '0;
      command_block[ROWS-1:0] <= '0;
    end else begin
      command_first[ROWS-1:0] <= command_first[ROWS:1];
      command_last[ROWS-1:0] <= command_last[ROWS:1];
      command_block[ROWS-1:0] <= command_block[ROWS:1];
    end
  end

  // drain chain, one register per row on the way south
  // Row 0 sends beat 0 and, a column length later, beat 8. Row k sends beat k two
  // cycles after row k-1, into the gap that follows beat k-1 as it passes, so the
  // beats leave row ROWS-1 on consecutive cycles.
  logic [ROWS-1:0]       inject;
  logic [ROWS-1:0]       beat_valid;
  logic [ROWS-1:0]       beat_first;
  logic [ROWS-1:0][47:0] beat_data;

  assign inject[0] = command_first[0];

  for (genvar row = 1; row < ROWS; row++) begin : g_token
    logic [1:0] token;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token <= '0;
      end else begin
        token <= {token[0], inject[row - 1]};
      end
    end

    assign inject[row] = token[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_first <= '0;
    end else begin
      beat_valid[0] <= command_first[0] || command_last[0];
      beat_first[0] <= command_first[0];
      for (int row = 1; row < ROWS; row++) begin
        beat_valid[row] <= inject[row] || beat_valid[row - 1];
        beat_first[row] <= beat_first[row - 1];
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_beat
    logic        load;
    logic [47:0] next_data;
    logic        beat_clock;
    logic [47:0] value;

    if (row == 0) begin : g_source
      assign load = command_first[0] || command_last[0];
      assign next_data = command_first[0] ? captured[0] : {35'd0, command_block[0], sample_next};
    end else begin : g_pass
      assign load = inject[row] || beat_valid[row - 1];
      assign next_data = inject[row] ? captured[row] : beat_data[row - 1];
    end

    tic_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .clk_gated(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      value <= next_data;
    end

    assign beat_data[row] = value;
  end

  assign snap_valid = beat_valid[ROWS-1];
  assign snap_first = beat_first[ROWS-1];
  assign snap_data = beat_data[ROWS-1];

endmodule
