module soa_regression_sqrt (
  input  logic        clk,
  input  logic        clear,
  input  logic        step,
  input  logic [1:0]  pair,
  output logic [15:0] root
);

  // restoring square root, one root bit per step from the next two radicand
  // bits, most significant first, so that it can follow a divider
  logic [17:0] remainder;
  logic [19:0] widened;
  logic [19:0] trial;
  // a kept difference is below 2^18
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign widened    = {remainder, pair};
  assign trial      = {2'b0, root, 2'b01};
  assign difference = {1'b0, widened} - {1'b0, trial};

  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
      root      <= '0;
    end else if (step) begin
      remainder <= difference[20] ? widened[17:0] : difference[17:0];
      root      <= {root[14:0], !difference[20]};
    end
  end

endmodule
