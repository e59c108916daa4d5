package tic_ref_pkg;

  localparam int SLICES = 16;
  localparam int WORD = 32;
  localparam int MAX_COEF = 8;

  // one coefficient set, slice s index i at bits 16(8s+i)+15 to 16(8s+i)
  typedef logic [SLICES*MAX_COEF*16-1:0] coef_set_t;

  localparam int OFFSET = 0;
  localparam int GAIN = 1;
  localparam int SKEW = 2;
  localparam int C2 = 3;

  function automatic int coef_get(coef_set_t set, int s, int i);
    /*verilator no_inline_task*/
    logic signed [15:0] value;
    value = set[(s * MAX_COEF + i) * 16 +: 16];
    return int'(value);
  endfunction

  function automatic coef_set_t coef_put(coef_set_t set, int s, int i, int value);
    /*verilator no_inline_task*/
    coef_set_t result;
    result = set;
    result[(s * MAX_COEF + i) * 16 +: 16] = 16'(value);
    return result;
  endfunction

  function automatic coef_set_t identity_set(int order);
    /*verilator no_inline_task*/
    coef_set_t set;
    set = '0;
    for (int s = 0; s < SLICES; s++) begin
      set = coef_put(set, s, GAIN, 16384);
    end
    return set;
  endfunction

  // arithmetic

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint low;
    longint high;
    low = -(longint'(1) <<< (width - 1));
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // x holds positions p-2 to p+2
  function automatic int correct(int x[5], coef_set_t set, int s, int order);
    /*verilator no_inline_task*/
    longint e;
    longint d;
    longint v;
    longint h;
    longint h1;
    longint y;

    e = 64 * longint'(x[2]) - coef_get(set, s, OFFSET);
    d = longint'(x[0]) - 8 * x[1] + 8 * x[3] - x[4];
    v = sat(rnd(coef_get(set, s, GAIN) * e + 32 * coef_get(set, s, SKEW) * d, 15), 16);

    // coefficient cm sits at index m + 1
    if (order >= 3) begin
      h = sat(coef_get(set, s, order) + rnd(v * coef_get(set, s, order + 1), 15), 16);
      for (int m = order - 2; m >= 2; m--) begin
        h = sat(coef_get(set, s, m + 1) + rnd(v * h, 15), 16);
      end
    end else begin
      h = coef_get(set, s, C2);
    end

    h1 = 32768 + rnd(v * h, 15);
    y = rnd(v * h1, 18);
    return int'(sat(y, 12));
  endfunction

  // snapshot schedule

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    /*verilator no_inline_task*/
    logic low;
    low = state[0];
    state = state >> 1;
    if (low) state = state ^ 16'hB400;
    return state;
  endfunction

  // LMS update

  typedef longint stats_t [4][WORD];

  typedef struct {
    coef_set_t coef;
    bit written [4];
    bit limit;
    longint error [4][SLICES];
    int delta [4][SLICES];
  } lms_result_t;

  function automatic int statistic_of(int index);
    case (index)
      OFFSET: return 0;
      GAIN: return 1;
      SKEW: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int range_low(int index);
    case (index)
      OFFSET: return -4096;
      GAIN: return 8192;
      default: return -8192;
    endcase
  endfunction

  function automatic int range_high(int index);
    case (index)
      OFFSET: return 4095;
      GAIN: return 24575;
      default: return 8191;
    endcase
  endfunction

  function automatic lms_result_t lms_update(stats_t acc, coef_set_t coef, int epoch_log2,
                                             int step [4], int rotation);
    /*verilator no_inline_task*/
    lms_result_t result;
    longint sums [4][SLICES];
    longint total;
    longint delta;
    longint delta_sum;
    int shift;
    int proposed [SLICES];
    bit in_range;

    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < 3; j++) begin
        sums[j][s] = acc[j][s] + acc[j][s + 16];
      end
      sums[3][s] = acc[3][s] + acc[3][s + 16] - acc[3][(s + 31) % 32] - acc[3][(s + 15) % 32];
    end

    result.coef = coef;
    result.limit = 1'b0;
    for (int index = 0; index < 4; index++) begin
      total = 0;
      for (int s = 0; s < SLICES; s++) total += sums[statistic_of(index)][s];

      shift = epoch_log2 + 1 + step[index];
      delta_sum = 0;
      for (int s = 0; s < SLICES; s++) begin
        result.error[index][s] = 16 * sums[statistic_of(index)][s] - total;
        delta = shift >= 64 ? 0 : sat(rnd(result.error[index][s], shift), 21);
        result.delta[index][s] = int'(delta);
        delta_sum += delta;
      end
      result.delta[index][rotation] -= int'(delta_sum);

      in_range = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (index == OFFSET) begin
          proposed[s] = coef_get(coef, s, index) + result.delta[index][s];
        end else begin
          proposed[s] = coef_get(coef, s, index) - result.delta[index][s];
        end
        if (proposed[s] < range_low(index) || proposed[s] > range_high(index)) in_range = 1'b0;
      end

      result.written[index] = in_range;
      if (in_range) begin
        for (int s = 0; s < SLICES; s++) result.coef = coef_put(result.coef, s, index, proposed[s]);
      end else begin
        result.limit = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic longint coef_sum(coef_set_t set, int index);
    /*verilator no_inline_task*/
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++) total += coef_get(set, s, index);
    return total;
  endfunction

  function automatic bit word_matches(int observed [32], int expected [32], bit known [32]);
    /*verilator no_inline_task*/
    for (int p = 0; p < 32; p++) begin
      if (known[p] && observed[p] != expected[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    /*verilator no_inline_task*/
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) result[8 * b +: 8] = data[8 * b +: 8];
    end
    return result;
  endfunction

  function automatic bit same_column(coef_set_t a, coef_set_t b, int i);
    /*verilator no_inline_task*/
    for (int s = 0; s < 16; s++) begin
      if (coef_get(a, s, i) != coef_get(b, s, i)) return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
