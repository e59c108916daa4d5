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
  output logic        drain_block,
  output logic [15:0] taken_count,
  output logic [15:0] skipped_count
);

  localparam logic [15:0] LFSR_SEED = 16'hace1;
  localparam logic [15:0] LFSR_MASK = 16'hb400;
  localparam int INTERVAL_MIN = 448;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? LFSR_MASK : 16'h0000);
  endfunction

  // first residue at or after the draw's bits 12 to 9 that the block has not used
  function automatic logic [3:0] free_residue(input logic [15:0] used, input logic [3:0] start);
    logic [31:0] free;
    logic [15:0] rotated;
    logic [3:0]  pick;

    free = {~used, ~used};
    rotated = 16'(free >> start);
    pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (rotated[i]) begin
        pick = 4'(i);
      end
    end
    return start + pick;
  endfunction

  localparam logic [15:0] LFSR_FIRST = lfsr_step(LFSR_SEED);
  localparam logic [3:0]  RESIDUE_FIRST = LFSR_FIRST[12:9];

  // candidate timer
  // The first draw is taken at reset. The timer runs LEAD cycles ahead of the output
  // register, the time that a request needs to reach the capture registers. The next
  // residue and interval are registered between reloads, which keeps the search and its
  // add out of the reload path.
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [9:0]  countdown;
  logic [15:0] used;
  logic        block_full;
  logic [3:0]  residue;
  logic [3:0]  residue_next;
  logic [9:0]  interval_next;
  logic        opens_next;
  logic        opens_block;
  logic        candidate_opens;

  assign lfsr_next = lfsr_step(lfsr);
  assign block_full = used == '1;

  always_ff @(posedge clk) begin
    residue_next <= free_residue(block_full ? 16'h0000 : used, lfsr_next[12:9]);
    opens_next <= block_full;
    interval_next <= 10'(INTERVAL_MIN - 1) + 10'(4'(residue_next - residue)) + {1'b0, lfsr_next[8:4], 4'b0000};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_FIRST;
      used <= 16'(1) << RESIDUE_FIRST;
      residue <= RESIDUE_FIRST;
      opens_block <= 1'b1;
      candidate_opens <= 1'b0;
      countdown <= 10'(INTERVAL_MIN - LEAD) + 10'(RESIDUE_FIRST) + {1'b0, LFSR_FIRST[8:4], 4'b0000};
      capture_request <= 1'b0;
    end else begin
      capture_request <= countdown == '0;
      if (countdown == '0) begin
        lfsr <= lfsr_next;
        used <= (block_full ? 16'h0000 : used) | (16'(1) << residue_next);
        residue <= residue_next;
        opens_block <= opens_next;
        candidate_opens <= opens_block;
        countdown <= interval_next;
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
      drain_block <= 1'b0;
      drain_wait <= '0;
    end else begin
      drain_first <= taken;
      drain_last <= drain_wait == 4'd1;
      // candidate_opens holds until the next reload, at least 447 cycles after this one
      drain_block <= drain_wait == 4'd1 && candidate_opens;
      if (taken) begin
        drain_wait <= 4'(ROWS);
      end else if (drain_wait != '0) begin
        drain_wait <= drain_wait - 4'd1;
      end
    end
  end

endmodule
