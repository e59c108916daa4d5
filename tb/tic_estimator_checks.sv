module tic_estimator_checks (
  input logic clk,
  input logic rst_n,
  input logic busy,
  input logic drain_valid
);

  // A drain during the processing of the last snapshot would overwrite its sample
  // buffer. Captures at least 448 cycles apart keep it clear.
  always_ff @(posedge clk) begin
    if (rst_n && busy) begin
      no_drain_while_busy: assert (!drain_valid)
        else $error("a snapshot drain arrived while the estimator was busy");
    end
  end

endmodule

bind tic_estimator tic_estimator_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .busy       (busy),
  .drain_valid(drain_valid)
);
