module tic_lms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_free,
  input  logic        clock_enable,

  input  logic        epoch_done,
  input  logic [3:0]  epoch_log2,

  input  logic        cfg_freeze,
  input  logic [5:0]  cfg_step_offset,
  input  logic [5:0]  cfg_step_gain,
  input  logic [5:0]  cfg_step_skew,
  input  logic [5:0]  cfg_step_c2,

  output logic        sram_enable,
  output logic [6:0]  sram_address,
  input  logic [63:0] sram_read_data,

  output logic [3:0]  mc_rd_slice,
  output logic [1:0]  mc_rd_index,
  input  logic [15:0] mc_rd_data,

  output logic        mc_burst,
  input  logic        mc_grant,
  output logic        mc_wr_en,
  output logic [3:0]  mc_wr_slice,
  output logic [1:0]  mc_wr_index,
  output logic [15:0] mc_wr_data,

  output logic        upd_done,
  output logic        upd_limit,
  output logic [15:0] update_count
);

  import tic_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    COMPUTE,
    DRAIN,
    NEXT,
    REQUEST,
    WRITE,
    CLOSE,
    RELEASE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    TOTAL,
    SLICE,
    REMAINDER
  } kind_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       negate;
    kind_t      kind;
    logic [1:0] coefficient;
    logic [3:0] slice;
  } operation_t;

  typedef struct packed {
    kind_t      kind;
    logic [1:0] coefficient;
    logic [3:0] slice;
  } item_t;

  state_t     state;
  logic [3:0] rotation;
  logic [3:0] update_log2;
  logic [5:0] step_offset;
  logic [5:0] step_gain;
  logic [5:0] step_skew;
  logic [5:0] step_c2;
  logic       freeze_seen;
  logic       freeze;
  logic       start;

  assign freeze = cfg_freeze | freeze_seen;
  assign start = (state == IDLE) & epoch_done & ~cfg_freeze;

  // read sequence
  kind_t      pass;
  logic [1:0] coefficient;
  logic       skew;
  logic [4:0] position;
  logic [1:0] word;
  logic [1:0] statistic;
  logic [1:0] last_word;
  logic [3:0] slice;
  logic [3:0] slice_before;
  logic       slice_is_zero;
  operation_t operation;
  logic [6:0] sram_address_next;

  assign skew = (coefficient == 2'(IDX_SKEW));
  assign statistic = {coefficient[1], coefficient[1] ^ coefficient[0]};
  assign last_word = skew ? 2'd3 : 2'd1;

  // slices run from r + 1 round to r, so that slice r comes last and takes the remainder
  assign slice = rotation + 4'd1 + position[3:0];
  assign slice_before = slice - 4'd1;
  assign slice_is_zero = (slice == 4'd0);

  always_comb begin
    operation.coefficient = coefficient;
    operation.kind = pass;
    operation.slice = slice;
    operation.negate = word[1];
    if (pass == TOTAL) begin
      operation.first = (position == 5'd0);
      operation.last = skew | (position == 5'd31);
    end else if (pass == SLICE) begin
      operation.first = (word == 2'd0);
      operation.last = (word == last_word);
    end else begin
      operation.first = 1'b1;
      operation.last = 1'b1;
    end
  end

  // words s and s + 16, and for skew also (s - 1) mod 32 and (s + 15) mod 32
  always_comb begin
    if (pass == TOTAL) begin
      sram_address_next = {statistic, position};
    end else begin
      case (word)
        2'd0: sram_address_next = {statistic, 1'b0, slice};
        2'd1: sram_address_next = {statistic, 1'b1, slice};
        2'd2: sram_address_next = {statistic, slice_is_zero, slice_before};
        default: sram_address_next = {statistic, ~slice_is_zero, slice_before};
      endcase
    end
  end

  logic       read_issue;
  logic       sequence_end;

  // the skew statistic sums to zero over the slices, so its total pass reads nothing
  assign read_issue = (state == COMPUTE) & (pass == SLICE | (pass == TOTAL & ~skew));
  assign sequence_end = (state == COMPUTE) & (pass == REMAINDER) & (coefficient == 2'd3);

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= TOTAL;
      coefficient <= '0;
      position <= '0;
      word <= '0;
    end else if (state == COMPUTE) begin
      case (pass)
        TOTAL: begin
          position <= operation.last ? 5'd0 : position + 5'd1;
          if (operation.last) begin
            pass <= SLICE;
          end
        end
        SLICE: begin
          word <= operation.last ? 2'd0 : word + 2'd1;
          if (operation.last) begin
            position <= position + 5'd1;
            if (position == 5'd14) begin
              pass <= REMAINDER;
            end
          end
        end
        default: begin
          pass <= TOTAL;
          position <= '0;
          coefficient <= coefficient + 2'd1;
        end
      endcase
    end
  end

  // sram read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      sram_address <= sram_address_next;
    end
  end

  // operation pipeline
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  operation_t stage1;
  operation_t stage2;
  operation_t stage3;
  operation_t stage4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= (state == COMPUTE);
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= operation;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // split accumulator, the high half one cycle behind the low half
  logic [63:0] word_data;
  logic [33:0] low_base;
  logic [33:0] high_base;
  logic [33:0] accumulator_low;
  logic        accumulator_carry;
  logic [33:0] word_high;
  logic [33:0] accumulator_high;
  logic [33:0] sum_low;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      word_data <= sram_read_data ^ {64{stage2.negate}};
    end
  end

  assign low_base = stage3.first ? '0 : accumulator_low;
  assign high_base = stage4.first ? '0 : accumulator_high;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      {accumulator_carry, accumulator_low} <= {1'b0, low_base} + {1'b0, word_data[33:0]} + 35'(stage3.negate);
      word_high <= {{4{word_data[63]}}, word_data[63:34]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      accumulator_high <= high_base + word_high + 34'(accumulator_carry);
      sum_low <= accumulator_low;
    end
  end

  // item pipeline
  logic  stage5_valid;
  logic  stage6_valid;
  logic  stage7_valid;
  logic  stage8_valid;
  logic  stage9_valid;
  logic  stage10_valid;
  logic  stage11_valid;
  logic  stage12_valid;
  item_t stage5;
  item_t stage6;
  item_t stage7;
  item_t stage8;
  item_t stage9;
  item_t stage10;
  item_t stage11;
  item_t stage12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
      stage12_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid & stage4.last;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      stage11_valid <= stage10_valid;
      stage12_valid <= stage11_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5.kind <= stage4.kind;
    stage5.coefficient <= stage4.coefficient;
    stage5.slice <= stage4.slice;
    stage6 <= stage5;
    stage7 <= stage6;
    stage8 <= stage7;
    stage9 <= stage8;
    stage10 <= stage9;
    stage11 <= stage10;
    stage12 <= stage11;
  end

  logic [67:0] sum;
  logic [67:0] total;
  logic [5:0]  step;
  logic [6:0]  shift_sum;
  logic [5:0]  shift_places;
  logic        shift_to_zero;

  assign sum = {accumulator_high, sum_low};

  always_comb begin
    case (stage5.coefficient)
      2'(IDX_OFFSET): step = step_offset;
      2'(IDX_GAIN): step = step_gain;
      2'(IDX_SKEW): step = step_skew;
      default: step = step_c2;
    endcase
  end

  // rnd(err, E + 1 + STEP) is taken as a shift by E + STEP and a round on the last bit out
  assign shift_sum = 7'(update_log2) + 7'(step);

  // Reset although each pass writes them first: the TOTAL item's own error is
  // computed from the previous value, and an unknown there reaches the clamps
  // through the pipeline's gates after every power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      shift_places <= '0;
      shift_to_zero <= 1'b0;
    end else if (stage5_valid & (stage5.kind == TOTAL)) begin
      total <= (stage5.coefficient == 2'(IDX_SKEW)) ? '0 : sum;
      shift_places <= shift_sum[5:0];
      shift_to_zero <= shift_sum >= 7'd63;
    end
  end

  // error in two halves
  logic [33:0]        error_low;
  logic               error_borrow;
  logic [33:0]        scaled_high;
  logic signed [67:0] error;

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      {error_borrow, error_low} <= {1'b0, sum[29:0], 4'b0} - {1'b0, total[33:0]};
      scaled_high <= sum[63:30];
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      error <= {scaled_high - total[67:34] - 34'(error_borrow), error_low};
    end
  end

  logic signed [67:0] shifted;

  always_ff @(posedge clk) begin
    if (stage7_valid) begin
      if (shift_to_zero) begin
        shifted <= '0;
      end else begin
        shifted <= error >>> shift_places;
      end
    end
  end

  // rounding and saturation, where only the low bits of q need the add because a larger q saturates anyway
  logic signed [20:0] quotient_low;
  logic               round_bit;
  logic               above_range;
  logic               below_range;
  logic signed [21:0] rounded;
  logic signed [20:0] delta;

  always_ff @(posedge clk) begin
    if (stage8_valid) begin
      quotient_low <= shifted[21:1];
      round_bit <= shifted[0];
      above_range <= ~shifted[67] & (|shifted[66:21]);
      below_range <= shifted[67] & ~(&shifted[66:21]);
    end
  end

  assign rounded = 22'(quotient_low) + 22'(round_bit);

  always_ff @(posedge clk) begin
    if (stage9_valid) begin
      if (above_range | (rounded > 22'sd1048575)) begin
        delta <= 21'sd1048575;
      end else if (below_range) begin
        delta <= -21'sd1048576;
      end else begin
        delta <= rounded[20:0];
      end
    end
  end

  // old values from the master copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_rd_slice <= '0;
      mc_rd_index <= '0;
    end else if (stage8_valid & (stage8.kind != TOTAL)) begin
      mc_rd_slice <= stage8.slice;
      mc_rd_index <= stage8.coefficient;
    end
  end

  logic signed [15:0] old_value;

  always_ff @(posedge clk) begin
    if (stage10_valid) begin
      old_value <= mc_rd_data;
    end
  end

  // new values, slice r with minus the sum of the other 15 deltas
  logic signed [24:0] delta_sum;
  logic signed [24:0] operand;
  logic               subtract;
  logic [26:0]        operand_term;
  logic               operand_carry;
  logic signed [26:0] new_value;

  assign operand = (stage10.kind == REMAINDER) ? delta_sum : 25'(delta);
  assign subtract = (stage10.coefficient != 2'(IDX_OFFSET)) ^ (stage10.kind == REMAINDER);

  always_ff @(posedge clk) begin
    if (stage10_valid) begin
      operand_term <= 27'(operand) ^ {27{subtract}};
      operand_carry <= subtract;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_sum <= '0;
    end else if (stage10_valid & (stage10.kind == TOTAL)) begin
      delta_sum <= '0;
    end else if (stage10_valid & (stage10.kind == SLICE)) begin
      delta_sum <= delta_sum + 25'(delta);
    end
  end

  always_ff @(posedge clk) begin
    if (stage11_valid) begin
      new_value <= 27'(old_value) + operand_term + 27'(operand_carry);
    end
  end

  // range check and store
  logic signed [26:0] lowest;
  logic signed [26:0] highest;
  logic               out_of_range;
  logic               store_shift;
  logic [3:0]         limit;
  logic [15:0]        store [4][16];
  logic [2:0]         write_coefficient;
  logic [3:0]         write_count;
  logic               write_issue;

  always_comb begin
    case (stage12.coefficient)
      2'(IDX_OFFSET): begin
        lowest = -27'sd4096;
        highest = 27'sd4095;
      end
      2'(IDX_GAIN): begin
        lowest = 27'sd8192;
        highest = 27'sd24575;
      end
      default: begin
        lowest = -27'sd8192;
        highest = 27'sd8191;
      end
    endcase
  end

  assign out_of_range = (new_value < lowest) | (new_value > highest);
  assign store_shift = stage12_valid & (stage12.kind != TOTAL);

  // each coefficient's store shifts on a clock of its own
  for (genvar c = 0; c < 4; c++) begin : g_store
    logic        shift;
    logic        store_clock;
    logic [15:0] value [16];

    assign shift = (store_shift & (stage12.coefficient == 2'(c))) | (write_issue & (write_coefficient[1:0] == 2'(c)));

    tic_clock_gate u_clock_gate (
      .clk      (clk_free),
      .enable   (clock_enable & shift),
      .scan_en  (scan_en),
      .clk_gated(store_clock)
    );

    always_ff @(posedge store_clock) begin
      for (int n = 0; n < 15; n++) begin
        value[n] <= value[n + 1];
      end
      value[15] <= new_value[15:0];
    end

    assign store[c] = value;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      limit <= '0;
    end else if (store_shift & out_of_range) begin
      limit[stage12.coefficient] <= 1'b1;
    end
  end

  // write bursts, one per coefficient in range
  state_t state_next;
  logic   grant;
  logic   written;
  logic   coefficient_skipped;

  // grant is registered before it fans out to the store, which is safe because it holds until the burst falls
  always_ff @(posedge clk) begin
    grant <= mc_grant;
  end

  assign coefficient_skipped = limit[write_coefficient[1:0]];
  assign write_issue = ((state == REQUEST) & grant) | (state == WRITE);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = COMPUTE;
        end
      end
      COMPUTE: begin
        if (sequence_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (store_shift & (stage12.kind == REMAINDER) & (stage12.coefficient == 2'd3)) begin
          state_next = NEXT;
        end
      end
      NEXT: begin
        if (write_coefficient[2] | freeze) begin
          state_next = FINISH;
        end else if (!coefficient_skipped) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (grant) begin
          state_next = WRITE;
        end else if (freeze) begin
          state_next = FINISH;
        end
      end
      WRITE: begin
        if (write_count == 4'd15) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (!grant) begin
          state_next = NEXT;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mc_burst <= 1'b0;
      mc_wr_en <= 1'b0;
    end else begin
      state <= state_next;
      mc_burst <= (state_next == REQUEST) | (state_next == WRITE) | (state_next == CLOSE);
      mc_wr_en <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      write_coefficient <= '0;
    end else if ((state == CLOSE) | ((state == NEXT) & coefficient_skipped)) begin
      write_coefficient <= write_coefficient + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == NEXT) begin
      write_count <= '0;
    end else if (write_issue) begin
      write_count <= write_count + 4'd1;
    end
  end

  // The write port leaves the region through the clamps, so it is cleared by
  // the reset rather than left unknown until the first write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_wr_slice <= '0;
      mc_wr_index <= '0;
      mc_wr_data <= '0;
    end else if (write_issue) begin
      mc_wr_slice <= rotation + 4'd1 + write_count;
      mc_wr_index <= write_coefficient[1:0];
      mc_wr_data <= store[write_coefficient[1:0]][0];
    end
  end

  // update bookkeeping: E is the one that the estimator took when the epoch started, and the
  // steps are taken when the epoch ends
  always_ff @(posedge clk) begin
    if (start) begin
      update_log2 <= epoch_log2;
      step_offset <= cfg_step_offset;
      step_gain <= cfg_step_gain;
      step_skew <= cfg_step_skew;
      step_c2 <= cfg_step_c2;
      written <= 1'b0;
    end else if (state == CLOSE) begin
      written <= 1'b1;
    end
  end

  // an update that FREEZE cut between bursts requests no refresh; the host commits it
  logic cut;

  always_ff @(posedge clk) begin
    if (start) begin
      cut <= 1'b0;
    end else if (((state == NEXT) & ~write_coefficient[2] & freeze) | ((state == REQUEST) & ~grant & freeze)) begin
      cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      freeze_seen <= 1'b0;
    end else if (state != IDLE) begin
      freeze_seen <= freeze_seen | cfg_freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
      update_count <= '0;
      upd_done <= 1'b0;
      upd_limit <= 1'b0;
    end else begin
      upd_done <= (state == FINISH) & written & ~cut;
      upd_limit <= store_shift & (stage12.kind == REMAINDER) & (limit[stage12.coefficient] | out_of_range);
      // an update that FREEZE stopped before its first burst leaves the rotation where it was
      if ((state == FINISH) & (written | write_coefficient[2])) begin
        rotation <= rotation + 4'd1;
      end
      if (state == FINISH) begin
        update_count <= update_count + 16'(written);
      end
    end
  end

endmodule
