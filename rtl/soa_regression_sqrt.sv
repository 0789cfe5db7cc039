module soa_regression_sqrt #(
  parameter int STEPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic [15:0] root
);

  // the root is padded to whole cycles with leading zero steps
  localparam int CYCLES = (16 + STEPS - 1) / STEPS;
  localparam int QP = CYCLES * STEPS;
  localparam int CW = $clog2(CYCLES + 1);

  // control
  logic          busy;
  logic [CW-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= CW'(CYCLES - 1);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == CW'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // restoring square root, two radicand bits per step
  logic [19:0]     remainder;
  logic [2*QP-1:0] rest;
  logic [QP-1:0]   root_wide;
  logic [19:0]     remainder_next;
  logic [2*QP-1:0] rest_next;
  logic [QP-1:0]   root_next;

  always_comb begin
    logic [19:0] trial;
    logic [20:0] difference;
    remainder_next = start ? '0 : remainder;
    rest_next      = start ? (2 * QP)'(radicand) : rest;
    root_next      = start ? '0 : root_wide;
    for (int s = 0; s < STEPS; s++) begin
      remainder_next = {remainder_next[17:0], rest_next[2*QP-1:2*QP-2]};
      rest_next      = rest_next << 2;
      trial          = {2'b0, root_next[15:0], 2'b01};
      difference     = {1'b0, remainder_next} - {1'b0, trial};
      root_next      = {root_next[QP-2:0], !difference[20]};
      remainder_next = difference[20] ? remainder_next : difference[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start || busy) begin
      remainder <= remainder_next;
      rest      <= rest_next;
      root_wide <= root_next;
    end
  end

  assign root = root_wide[15:0];

endmodule
