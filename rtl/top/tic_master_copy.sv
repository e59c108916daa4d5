module tic_master_copy #(
  parameter int POLY_ORDER = tic_pkg::POLY_ORDER
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lms engine writes
  input  logic        lms_write,
  input  logic [3:0]  lms_slice,
  input  logic [1:0]  lms_index,
  input  logic [15:0] lms_data,

  // host writes, byte by byte
  input  logic        host_write,
  input  logic [3:0]  host_slice,
  input  logic [2:0]  host_index,
  input  logic [1:0]  host_strobe,
  input  logic [15:0] host_data,

  // read port of the refresh stream and the host
  input  logic [3:0]  read_slice,
  input  logic [2:0]  read_index,
  output logic [15:0] read_data,

  // region read port, registered
  input  logic [3:0]  region_slice,
  input  logic [1:0]  region_index,
  output logic [15:0] region_data
);

  // write register
  // The LMS write comes through the clamps from the isolation register, and the byte clock
  // gates take an early clock, so the gate enables are decoded from this register instead.
  // A write lands one cycle after it is presented. The two sources never write in one cycle.
  logic        write_valid;
  logic [3:0]  write_slice;
  logic [2:0]  write_index;
  logic [1:0]  write_strobe;
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lms_write || host_write;
    end
  end

  always_ff @(posedge clk) begin
    write_slice <= lms_write ? lms_slice : host_slice;
    write_index <= lms_write ? {1'b0, lms_index} : host_index;
    write_strobe <= lms_write ? 2'b11 : host_strobe;
    write_data <= lms_write ? lms_data : host_data;
  end

  // eight words per slice as in the register map, those past the last coefficient tied to zero
  logic [127:0][15:0] coefficient;

  for (genvar slice = 0; slice < 16; slice++) begin : g_slice
    for (genvar index = 0; index < 8; index++) begin : g_index
      if (index < POLY_ORDER + 2) begin : g_word
        localparam logic [15:0] IDENTITY = index == tic_pkg::IDX_GAIN ? 16'd16384 : 16'd0;

        logic hit;

        assign hit = write_valid && write_slice == slice && write_index == index;

        // a gate per byte, so that a host write with one strobe needs no read-modify-write
        for (genvar half = 0; half < 2; half++) begin : g_byte
          logic       enable;
          logic       byte_clock;
          logic [7:0] value;

          assign enable = !rst_n || (hit && write_strobe[half]);

          tic_clock_gate u_clock_gate (
            .clk      (clk),
            .enable   (enable),
            .scan_en  (scan_en),
            .clk_gated(byte_clock)
          );

          always_ff @(posedge byte_clock) begin
            value <= rst_n ? write_data[8 * half +: 8] : IDENTITY[8 * half +: 8];
          end

          assign coefficient[8 * slice + index][8 * half +: 8] = value;
        end
      end else begin : g_unused
        assign coefficient[8 * slice + index] = '0;
      end
    end
  end

  assign read_data = coefficient[{read_slice, read_index}];

  always_ff @(posedge clk) begin
    region_data <= coefficient[{region_slice, 1'b0, region_index}];
  end

endmodule
