module tic_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_free,
  input  logic        clock_enable,

  input  logic        snap_valid,
  input  logic        snap_first,
  input  logic [47:0] snap_data,
  input  logic [3:0]  cfg_epoch_log2,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [6:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data,

  output logic        active_sram,
  output logic        epoch_done,
  output logic [3:0]  epoch_log2,
  output logic [15:0] epoch_count
);

  localparam int LAST_STEP = 260;

  // drain input register
  logic        drain_valid;
  logic        drain_first;
  logic [47:0] drain_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= snap_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_first <= snap_first;
    drain_data <= snap_data;
  end

  // beat framing
  logic       framing;
  logic [3:0] beat;
  logic       beat_zero;
  logic       beat_next;
  logic       snapshot_ready;
  logic       snapshot_start;
  logic [8:0] load_beat;

  assign beat_zero = drain_valid & drain_first;
  assign beat_next = drain_valid & ~drain_first & framing;
  assign snapshot_ready = beat_next & (beat == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
    end else if (beat_zero) begin
      framing <= 1'b1;
    end else if (snapshot_ready) begin
      framing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_zero) begin
      beat <= 4'd1;
    end else if (beat_next) begin
      beat <= beat + 4'd1;
    end
  end

  always_comb begin
    load_beat[0] = beat_zero;
    for (int b = 1; b < 9; b++) begin
      load_beat[b] = beat_next & (beat == 4'(b));
    end
  end

  // sample buffer
  logic        busy;
  logic [8:0]  step;
  logic        shift_samples;
  logic [11:0] sample [33];

  assign shift_samples = busy & (step[2:0] == 3'd4);

  // each beat's four samples load and shift on a clock of their own, and the
  // halo sample only loads
  for (genvar group = 0; group < 9; group++) begin : g_samples
    localparam int COUNT = group < 8 ? 4 : 1;

    logic        enable;
    logic        sample_clock;
    logic [11:0] value [COUNT];

    assign enable = load_beat[group] | (group < 8 & shift_samples);

    tic_clock_gate u_clock_gate (
      .clk      (clk_free),
      .enable   (clock_enable & enable),
      .scan_en  (scan_en),
      .clk_gated(sample_clock)
    );

    if (group < 8) begin : g_beat
      always_ff @(posedge sample_clock) begin
        for (int i = 0; i < COUNT; i++) begin
          value[i] <= load_beat[group] ? drain_data[12 * i +: 12] : sample[4 * group + i + 1];
        end
      end
    end else begin : g_halo
      always_ff @(posedge sample_clock) begin
        value[0] <= drain_data[11:0];
      end
    end

    for (genvar i = 0; i < COUNT; i++) begin : g_sample
      assign sample[4 * group + i] = value[i];
    end
  end

  // processing sequence
  logic snapshot_end;

  assign snapshot_end = busy & (step == 9'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (snapshot_start) begin
      busy <= 1'b1;
    end else if (snapshot_end) begin
      busy <= 1'b0;
    end
  end

  // step starts at -3 so that the statistics of position 0 are ready when its first read returns
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      step <= 9'h1fd;
    end else if (busy) begin
      step <= step + 9'd1;
    end
  end

  // position statistics, with every product split into 12 by 6 bit parts to fit the cycle
  logic signed [11:0] sample_now;
  logic signed [11:0] sample_next;
  logic signed [17:0] square_low;
  logic signed [17:0] square_high;
  logic signed [17:0] correlation_low;
  logic signed [17:0] correlation_high;
  logic signed [11:0] mean_1;
  logic signed [23:0] square_2;
  logic signed [23:0] correlation_2;
  logic signed [11:0] mean_2;
  logic signed [17:0] cube_upper_high;
  logic signed [17:0] cube_upper_low;
  logic signed [18:0] cube_lower_high;
  logic signed [18:0] cube_lower_low;
  logic signed [23:0] square_3;
  logic signed [23:0] correlation_3;
  logic signed [11:0] mean_3;
  logic signed [23:0] cube_upper;
  logic signed [23:0] cube_lower;
  logic signed [23:0] square_4;
  logic signed [23:0] correlation_4;
  logic signed [11:0] mean_4;
  logic signed [35:0] cube_stat;
  logic signed [23:0] square_stat;
  logic signed [23:0] correlation_stat;
  logic signed [11:0] mean_stat;

  assign sample_now = sample[0];
  assign sample_next = sample[1];

  always_ff @(posedge clk) begin
    square_low <= sample_now * $signed({1'b0, sample_now[5:0]});
    square_high <= sample_now * $signed(sample_now[11:6]);
    correlation_low <= sample_now * $signed({1'b0, sample_next[5:0]});
    correlation_high <= sample_now * $signed(sample_next[11:6]);
    mean_1 <= sample_now;
  end

  always_ff @(posedge clk) begin
    square_2 <= (24'(square_high) <<< 6) + 24'(square_low);
    correlation_2 <= (24'(correlation_high) <<< 6) + 24'(correlation_low);
    mean_2 <= mean_1;
  end

  // x^3 is taken as (4096 u + l) x, with u and l the halves of x^2
  always_ff @(posedge clk) begin
    cube_upper_high <= $signed({1'b0, square_2[23:12]}) * $signed(mean_2[11:6]);
    cube_upper_low <= $signed({1'b0, square_2[23:12]}) * $signed({1'b0, mean_2[5:0]});
    cube_lower_high <= $signed({1'b0, square_2[11:0]}) * $signed(mean_2[11:6]);
    cube_lower_low <= $signed({1'b0, square_2[11:0]}) * $signed({1'b0, mean_2[5:0]});
    square_3 <= square_2;
    correlation_3 <= correlation_2;
    mean_3 <= mean_2;
  end

  always_ff @(posedge clk) begin
    cube_upper <= (24'(cube_upper_high) <<< 6) + 24'(cube_upper_low);
    cube_lower <= (24'(cube_lower_high) <<< 6) + 24'(cube_lower_low);
    square_4 <= square_3;
    correlation_4 <= correlation_3;
    mean_4 <= mean_3;
  end

  always_ff @(posedge clk) begin
    cube_stat <= (36'(cube_upper) <<< 12) + 36'(cube_lower);
    square_stat <= square_4;
    correlation_stat <= correlation_4;
    mean_stat <= mean_4;
  end

  // read-modify-write, with reads on even steps and each write five cycles later
  logic       read_issue;
  logic [6:0] read_address;
  logic [4:0] access_valid;
  logic [6:0] access_address [5];

  assign read_issue = busy & ~step[0] & ~step[8];
  assign read_address = {step[2:1], step[7:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
    end else begin
      access_valid <= {access_valid[3:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    access_address[0] <= read_address;
    for (int i = 1; i < 5; i++) begin
      access_address[i] <= access_address[i - 1];
    end
  end

  logic               epoch_first;
  logic [63:0]        stored_value;
  logic signed [35:0] statistic;
  logic [35:0]        sum_low;
  logic               sum_carry;
  logic [27:0]        stored_high;
  logic               statistic_negative;

  // the first snapshot of an epoch adds to zero and skips its reads
  always_ff @(posedge clk) begin
    if (access_valid[1]) begin
      stored_value <= epoch_first ? '0 : sram_read_data;
      case (access_address[1][6:5])
        2'd0: statistic <= 36'(mean_stat);
        2'd1: statistic <= 36'(square_stat);
        2'd2: statistic <= cube_stat;
        default: statistic <= 36'(correlation_stat);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid[2]) begin
      {sum_carry, sum_low} <= {1'b0, stored_value[35:0]} + {1'b0, statistic};
      stored_high <= stored_value[63:36];
      statistic_negative <= statistic[35];
    end
  end

  // write data is loaded a cycle ahead of its request and holds until the sram has taken it
  always_ff @(posedge clk) begin
    if (access_valid[3]) begin
      sram_write_data <= {stored_high + {28{statistic_negative}} + 28'(sum_carry), sum_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= (read_issue & ~epoch_first) | access_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      sram_write <= 1'b0;
      sram_address <= read_address;
    end else if (access_valid[4]) begin
      sram_write <= 1'b1;
      sram_address <= access_address[4];
    end
  end

  // epochs
  logic [14:0] snapshot_count;
  logic [14:0] epoch_last_count;
  logic        epoch_end;

  assign epoch_last_count = 15'((16'd1 << epoch_log2) - 16'd1);
  assign epoch_end = snapshot_end & (snapshot_count == epoch_last_count);

  // an epoch of whole blocks waits for a snapshot that opens a block, flagged in lane 1 of beat 8
  assign snapshot_start = snapshot_ready & ~(epoch_first & (cfg_epoch_log2 >= 4'd4) & ~drain_data[12]);

  always_ff @(posedge clk) begin
    if (snapshot_start & epoch_first) begin
      epoch_log2 <= cfg_epoch_log2;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start & epoch_first) begin
      snapshot_count <= '0;
    end else if (snapshot_end) begin
      snapshot_count <= snapshot_count + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_first <= 1'b1;
      active_sram <= 1'b0;
      epoch_done <= 1'b0;
      epoch_count <= '0;
    end else begin
      epoch_done <= epoch_end;
      if (snapshot_end) begin
        epoch_first <= epoch_end;
      end
      if (epoch_end) begin
        active_sram <= ~active_sram;
        epoch_count <= epoch_count + 16'd1;
      end
    end
  end

endmodule
