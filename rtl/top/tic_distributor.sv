module tic_distributor #(
  parameter int POLY_ORDER = tic_pkg::POLY_ORDER
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // refresh requests
  input  logic        commit_request,
  input  logic        update_done,

  // lms write bursts
  input  logic        burst_request,
  input  logic        burst_allowed,
  output logic        burst_grant,

  // host access to the master copy
  input  logic        host_write_request,
  output logic        host_write_ready,
  output logic        host_read_ready,
  input  logic [3:0]  host_slice,
  input  logic [2:0]  host_index,

  // master copy read port
  output logic [3:0]  read_slice,
  output logic [2:0]  read_index,
  input  logic [15:0] read_data,

  // coefficient bus source and active bank
  output logic        bank_select,
  output logic        cb_valid,
  output logic        cb_bank,
  output logic [3:0]  cb_slice,
  output logic [2:0]  cb_index,
  output logic [15:0] cb_data,

  // status
  output logic        refresh_busy,
  output logic [15:0] commit_count
);

  localparam int LAST_INDEX = POLY_ORDER + 1;

  // The bus and the bank select share one pipeline, so these counts hold at every tile.
  // The bank flips two cycles after the last write, and the next stream starts no
  // earlier than a tile latency later, once the old bank has no word left in a tile.
  localparam int COMMIT_WAIT = 2;
  localparam int SETTLE_CYCLES = tic_pkg::TILE_LATENCY;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    COMMIT,
    SETTLE
  } state_t;

  state_t     state;
  logic       pending;
  logic [4:0] wait_count;
  logic [3:0] stream_slice;
  logic [2:0] stream_index;

  logic streaming;
  logic burst_active;
  logic start;
  logic last_word;

  assign streaming = state == STREAM;
  assign burst_active = burst_request && burst_grant;
  assign start = pending && state == IDLE && !burst_active && !host_write_request;
  assign last_word = stream_slice == 4'd15 && stream_index == 3'(LAST_INDEX);

  // arbitration: host write, then refresh, then a new lms burst
  assign host_write_ready = !streaming && !burst_active;
  assign host_read_ready = !streaming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_grant <= 1'b0;
    end else begin
      burst_grant <= burst_request && (burst_grant || (burst_allowed && !streaming && !start && !host_write_request));
    end
  end

  // refresh sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      bank_select <= 1'b0;
      commit_count <= '0;
    end else begin
      pending <= (pending || commit_request || update_done) && !start;

      case (state)
        IDLE: begin
          if (start) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (last_word) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          if (wait_count == '0) begin
            state <= SETTLE;
            bank_select <= !bank_select;
            commit_count <= commit_count + 16'd1;
          end
        end
        SETTLE: begin
          if (wait_count == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stream_slice <= '0;
      stream_index <= '0;
    end else if (streaming) begin
      stream_index <= stream_index == 3'(LAST_INDEX) ? '0 : stream_index + 3'd1;
      stream_slice <= stream_index == 3'(LAST_INDEX) ? stream_slice + 4'd1 : stream_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (streaming && last_word) begin
      wait_count <= 5'(COMMIT_WAIT - 1);
    end else if (state == COMMIT && wait_count == '0) begin
      wait_count <= 5'(SETTLE_CYCLES - 1);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  assign refresh_busy = pending || state != IDLE;

  // coefficient bus source
  assign read_slice = streaming ? stream_slice : host_slice;
  assign read_index = streaming ? stream_index : host_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 1'b0;
    end else begin
      cb_valid <= streaming;
    end
  end

  logic source_clock;

  tic_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (streaming),
    .scan_en  (scan_en),
    .clk_gated(source_clock)
  );

  always_ff @(posedge source_clock) begin
    cb_bank <= !bank_select;
    cb_slice <= stream_slice;
    cb_index <= stream_index;
    cb_data <= read_data;
  end

endmodule
