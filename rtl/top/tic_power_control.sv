module tic_power_control (
  input  logic clk,
  input  logic rst_n,
  input  logic cal_pgood,
  input  logic cal_on,
  input  logic burst_active,
  output logic isolation,
  output logic region_clock_enable,
  output logic region_reset_n,
  output logic pgood,
  output logic cal_ready,
  output logic cal_off,
  output logic burst_allowed
);

  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 4;

  typedef enum logic [2:0] {
    OFF,
    RESET,
    RELEASE,
    ON,
    STOP
  } state_t;

  tic_sync u_pgood_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(cal_pgood),
    .sync_out(pgood)
  );

  state_t     state;
  logic [3:0] count;

  // a rail that is not good isolates and resets the region at once, whatever the host asks
  always_ff @(posedge clk) begin
    if (!rst_n || !pgood) begin
      state <= OFF;
      isolation <= 1'b1;
      region_clock_enable <= 1'b0;
      region_reset_n <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (cal_on) begin
            state <= RESET;
            region_clock_enable <= 1'b1;
          end
        end
        RESET: begin
          if (!cal_on) begin
            state <= STOP;
          end else if (count == '0) begin
            state <= RELEASE;
            region_reset_n <= 1'b1;
          end
        end
        RELEASE: begin
          if (!cal_on) begin
            state <= STOP;
          end else if (count == '0) begin
            state <= ON;
            isolation <= 1'b0;
          end
        end
        ON: begin
          if (!cal_on && !burst_active) begin
            state <= STOP;
            isolation <= 1'b1;
          end
        end
        default: begin
          state <= OFF;
          region_clock_enable <= 1'b0;
          region_reset_n <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == OFF) begin
      count <= 4'(RESET_CYCLES - 1);
    end else if (state == RESET && count == '0) begin
      count <= 4'(RELEASE_CYCLES - 1);
    end else if (count != '0) begin
      count <= count - 4'd1;
    end
  end

  assign cal_ready = !isolation;
  assign cal_off = state == OFF;
  assign burst_allowed = state == ON && cal_on;

endmodule
