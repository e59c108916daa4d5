module tic_snapshot #(
  parameter int ROWS = 8,
  parameter int LEAD = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  // the candidate word is in the output register, and the valid of the word after it
  input  logic        capture_now,
  input  logic        next_valid,

  output logic        capture_request,
  output logic        drain_first,
  output logic        drain_last,
  output logic [15:0] taken_count,
  output logic [15:0] skipped_count
);

  localparam logic [15:0] LFSR_SEED = 16'hace1;
  localparam logic [15:0] LFSR_MASK = 16'hb400;
  localparam int INTERVAL_MIN = 448;
  localparam int DRAW_BITS = 9;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? LFSR_MASK : 16'h0000);
  endfunction

  localparam logic [15:0] LFSR_FIRST = lfsr_step(LFSR_SEED);

  // candidate timer
  // The first draw is taken at reset. The timer runs LEAD cycles ahead of the output
  // register, the time that a request needs to reach the capture registers.
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [9:0]  countdown;

  assign lfsr_next = lfsr_step(lfsr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_FIRST;
      countdown <= 10'(INTERVAL_MIN - LEAD) + 10'(LFSR_FIRST[DRAW_BITS-1:0]);
      capture_request <= 1'b0;
    end else begin
      capture_request <= countdown == '0;
      if (countdown == '0) begin
        lfsr <= lfsr_next;
        countdown <= 10'(INTERVAL_MIN - 1) + 10'(lfsr_next[DRAW_BITS-1:0]);
      end else begin
        countdown <= countdown - 10'd1;
      end
    end
  end

  // valid rule over the words before and after the candidate
  logic current_valid;
  logic previous_valid;
  logic taken;

  always_ff @(posedge clk) begin
    current_valid <= next_valid;
    previous_valid <= current_valid;
  end

  assign taken = capture_now && previous_valid && current_valid && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count <= '0;
      skipped_count <= '0;
    end else if (capture_now) begin
      if (taken) begin
        taken_count <= taken_count + 16'd1;
      end else begin
        skipped_count <= skipped_count + 16'd1;
      end
    end
  end

  // drain commands to row 0, the last beat a column length behind the first
  logic [3:0] drain_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_first <= 1'b0;
      drain_last <= 1'b0;
      drain_wait <= '0;
    end else begin
      drain_first <= taken;
      drain_last <= drain_wait == 4'd1;
      if (taken) begin
        drain_wait <= 4'(ROWS);
      end else if (drain_wait != '0) begin
        drain_wait <= drain_wait - 4'd1;
      end
    end
  end

endmodule
